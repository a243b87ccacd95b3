===============================
Niwot-AGC integration notes
===============================

1 Views
=======

The block is handed over as two hardened levels, the partition ``agc_port``
and the top ``niwot_agc``, which contains four instances of the partition.
``make handoff`` builds the views of both levels from their routed databases
into ``build/handoff/agc_port`` and ``build/handoff/niwot_agc``, with the
files in the following table for each level.

.. list-table::
   :header-rows: 1
   :widths: 14 28 30 28

   * - View
     - File
     - Contents
     - Estimate
   * - GDS
     - ``<design>.gds``
     - Routed layout for assembly, DRC and LVS; the top's holds the
       partition's layout
     - no
   * - LEF
     - ``<design>.lef``
     - Abstract with signal and supply pins, every occupied layer obstructed
     - no
   * - Netlist
     - ``<design>.v``, ``<design>_pg.v``
     - Gate-level Verilog after the last ECO, without and with supply pins
     - no
   * - Liberty
     - ``<design>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model of the ``func`` mode, one corner each
     - top only
   * - Liberty, ``shift``
     - ``agc_port_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model of the partition in the ``shift`` mode, one corner each
     - no
   * - SPEF
     - ``<design>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Extracted parasitics of the routed level, one corner each
     - top only
   * - SDC
     - ``<design>.func.sdc``, ``<design>.shift.sdc``
     - Constraints of each timing mode, standing alone (section 1.2)
     - clock arrivals of the top

The corners are those of the kit's cell libraries: slow 1.08 V and 125 C,
typical 1.20 V and 25 C, fast 1.32 V and −40 C. Every SRAM macro of the
block has a model of its own at each corner (the fast one at −55 C). The
outline is 1,630.08 × 714.42 µm for the partition and 6,650.32 × 1,164.42 µm
for the top, whose strip was 150 µm taller up to release 1.1
(1,314.42 µm, release run R20) and is now 400 µm (record R24).

The top's rows hold fill cells only in 10 µm windows in which a cell lies,
taken over both rows that share an n-well, and the empty stretches of the
strip east and west of the centre carry none. Each fill cell contains tie
and filler diffusion and poly, and the DRC decks' time follows that filled
area. The chip's own fill must cover those stretches, since the density
rules were not checked at block level. With the trimmed fill the top's
drc took 1,183 s in the release run R20, its slowest deck 870 s, where the
fully filled layout of release 1.0 had two decks still running after
4,978 s (trial T1, record R20). On the 400 µm strip, filled whole, two
decks were still running after 5,700 s (record R24), so the trim stays.
The top's sign-off configuration sets a
patience of 2, so that each deck may take 360 minutes: a machine at half
this speed needs about 30 minutes for the slowest deck, and the time-out
leaves room beyond that for the load of a release run.

1.1 Timing views
----------------

Each corner's Liberty view and SPEF come from one OpenROAD session of their
own, because with several corners loaded the fast view takes the slow
clock-to-output. The flow platform's extraction rules are nominal, so the
wire capacitance, coupling and ground alike, is scaled by 1.12 at the slow
corner, 1.0 at the typical and 0.88 at the fast, as sign-off reads the
corners. The Liberty views are written with the level's ``func`` SDC less
its input drivers and derates, which the chip applies itself. The
partition's ``shift`` views are written in the same way from its ``shift``
SDC, each in a session of its own that reads the SPEF of the ``func``
view's session at that corner. They time every partition input against
``scan_clk`` (171 setup and hold pairs) and carry a clock-to-output arc on
``scan_clk`` for each output. No ``shift`` view of the top is delivered.

The chip's derates reach a view's delay arcs (clock to output) but not its
setup and hold values, which are checks, and ``write_timing_model`` writes
the same view with the derates set or unset. Each setup and hold value of a
view therefore takes what the derates cost its input's worst path to that
clock in the writing session (``flow/model_derates.tcl``), from 0.025 to
0.258 ns of setup and 0.037 to 0.188 ns of hold on the partition. The views
of the release run R17 were written before this: there the partition's setup
value at ``core_rst_n`` was 1.828 ns against the 2.086 ns that its derated
paths need, and flat timing read the core reset into ``u_port3`` 0.2 ns
worse than the top did through the view. The views have carried the
derates' cost since release 1.0; on the top of the release run R20, flat
timing and sign-off both pass (setup +0.040 ns flat and at sign-off).

The top's Liberty view is written with the partitions' own abstract and
timing views loaded, those that the top was built on. Its Liberty, its SPEF
and the clock arrivals in its SDC are therefore estimates: the top is
extracted over the partition abstracts and timed through the partitions'
timing views. On R10 and R12 those views read three partition-to-top paths
within 0.02 ns (from a partition output) and 0.05 ns (into a partition
input) of flat timing with both levels' parasitics stitched together
(design review, C13). Each such file
carries a comment line beginning with ``Estimate:`` at its top. The
partition's views rest on its own full extraction and on the SRAM models of
each corner, so none of them is an estimate.

1.2 Hand-off SDC
----------------

The hand-off SDC of each level and mode is generated by
``flow/handoff_sdc.tcl`` from the flow's SDC of that level and mode, and says
so in its heading. It holds the same clocks, budgets and exceptions with their
reasons, and the shared derates, drivers and loads are written in line, so it
reads no file at all. Where the flow's SDC counts a ``core_clk`` or
``scan_clk`` budget from a reference register chosen by the sign-off
command's procedure, the hand-off SDC counts it from the clock edge at the
pin plus the mean register arrival of the routed level. An input delay adds
the arrival and an output delay subtracts it. The flow's reference register
is read at its late arrival for ``-max`` budgets and at its early arrival for
``-min`` budgets, so the mean arrival is written with the SDC's late and early
derates (1.05 and 0.95). Each is a number for each corner, measured on the
routed database with the hand-off SPEF, and the corner is chosen by the Tcl
variable ``handoff_corner`` (slow, typ or fast, slow when unset) before the
file is read. The hand-off SDC also sets every clock propagated, since the
trees are built.

On the partition of record R13 at the slow corner, the slacks of the
partition's ``core_clk`` inputs and outputs read with the hand-off SDC came
within 4 ps of those read with the flow's SDC, the difference between the
mean and the register nearest it.
Lane and AXI4-Lite budgets count from the pin in both files and read alike.
A change to a budget is made in the flow's SDC, and the hand-off SDC is
generated again.

2 Clocks
========

The chip delivers the block's clocks as the following table lists. Insertion
is counted from the block pin to the register clock pins, as the latest late
arrival at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 16 30 26 28

   * - Clock
     - Chip provides
     - Insertion limit (ns)
     - Measured (ns)
   * - ``core_clk``
     - 140 MHz, neighbouring registers clocked at the block's mean arrival
     - 5.1
     - 4.072 at the top's registers, 4.075 to 4.124 through each partition
       (clock targets check on R20)
   * - ``cfg_clk``
     - 70 MHz from the same PLL, rising edges aligned with ``core_clk`` at
       the pins
     - short tree, not matched
     -
   * - ``rx_clk_N``
     - each lane's clock from its deserializer, beside its data pins
     - 1.5
     - 1.250 to 1.305 from the block pin (clock targets check on R20)
   * - ``scan_clk``
     - 25 MHz from the tester, ``shift`` mode only
     -
     -

The ``core_clk`` budgets of the block count from the clock at its registers,
so the chip must clock the registers that face the block's ``core_clk``
ports (``frame_sync`` and the beams) at the block's own insertion. The mean
register arrival is the value to match, and the hand-off SDC gives it for
each corner. The skew of ``core_clk`` across the block is 0.556 ns against a
limit of 0.8 ns (clock targets check on R20). One top register, the core
reset synchronizer's last stage, is clocked 0.3 ns ahead of the others on
purpose, for the reset's path across the strip; it lies within that
spread. ``cfg_clk`` is not matched to ``core_clk``, because the
configuration crossing is a handshake timed as asynchronous. The AXI4-Lite
budgets and the lane budgets count from the clock edge at the pin.

3 Port budgets
==============

The port budgets of the block are those of the interface, with every input
driven by ``sg13g2_buf_4`` and every output loading 15 fF. They count from
the points in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - Ports
     - Clock
     - Counted from
     - Budget (ns)
   * - ``frame_sync``
     - ``core_clk``
     - mean register arrival
     - input 0.0 to 3.6
   * - ``beam_data_B``, ``beam_valid_B``, ``beam_frame_B``
     - ``core_clk``
     - mean register arrival
     - output max 3.2, hold 0.3
   * - ``rx_data_N``, ``rx_marker_N``
     - ``rx_clk_N``
     - clock edge at the pin
     - input 1.0 to 4.4
   * - AXI4-Lite
     - ``cfg_clk``
     - clock edge at the pin
     - input and output 0.0 to 7.1
   * - Every timed port in ``shift``
     - ``scan_clk``
     - mean register arrival
     - input and output 10.0
   * - Resets
     - none
     - asynchronous
     - not timed

A ``core_clk`` output budget is the time the chip's path may take from the
block pin to a register clocked at the block's mean arrival, and an input
budget the time from such a register to the block pin. The partition budgets
lie inside the block and need no action from the integrator.

4 Pin order
===========

Every signal pin is on the south or the north edge, on Metal2, 0.2 × 1.0 µm,
at 2.88 µm within a group. The edges hold the pins in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Level
     - Edge
     - Pins
     - Contents, west to east
   * - ``niwot_agc``
     - south
     - 440
     - Lanes 0 to 15 in deserializer order, each ``rx_clk_N`` and
       ``rx_rst_n_N`` among its own lane's data and marker pins; beam B in the
       middle of partition B's span, in the synthesis channelizer's order
       (``beam_frame_B``, ``beam_valid_B``, ``beam_data_B[0:47]``)
   * - ``niwot_agc``
     - north
     - 138
     - AXI4-Lite write and read channels, ``cfg_rst_n``, ``cfg_clk``,
       ``core_clk``, ``core_rst_n``, ``frame_sync``, ``test_mode``,
       ``scan_clk``, ``scan_en``, ``scan_in``, ``scan_out``
   * - ``agc_port``
     - south
     - 110
     - Lanes 0 and 1, the beam output, lanes 2 and 3
   * - ``agc_port``
     - north
     - 249
     - Every pin that meets the top

The order of each edge is kept in the pin tables of the flow, one file per
level and edge. The top's south pins are not tabled: each stands straight
above the partition pin on its net, and ``u_port0`` to ``u_port3`` stand west
to east, so partition p carries lanes 4p to 4p+3 and beam p. A change of
order on either side of the block is made in the tables.

``make pin-order`` reads the routed layout of each level and writes the order
of every edge to ``build/checks/pin_order.rpt``. It fails when a pin is not on
the edge that the tables give it, when a tabled pin is missing, and when the
order of an edge differs from the tables, the top's south edge from the
partitions' south table repeated for lanes 0 to 15 and beams 0 to 3. It passes
on the layouts of R10, R12, R14 and R16. It was shown to fail on copies of R10 and R12 with two
pins of lane 1 swapped and with ``beam_valid_2`` moved to the north edge.

5 Power
=======

Each level has one supply pin per net, in the straps of the following table
(layouts of R14 and R16). The chip grid connects to the block on TopMetal2.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Level
     - Layer
     - Direction
     - Width (µm)
     - Pitch (µm)
     - Straps, VDD and VSS
   * - ``niwot_agc``
     - TopMetal2
     - horizontal
     - 6.0
     - 75.6
     - 18 and 17
   * - ``agc_port``
     - TopMetal1
     - vertical
     - 4.0
     - 75.6
     - 21 and 22

The top carries power on TopMetal2 only and reaches the supply pins of the
partitions on TopMetal1. One more VDD strap of the top crosses the rows of
the port buffers along the south edge. The static IR drop of the two levels
adds, and the block's limit of 3% is shared as the following table shows
(specification, section 12.7). The chip grid adds its own drop outside the block's share.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Level
     - Share of the 3% (per rail)
     - Measured
     - Run
   * - ``niwot_agc``
     - 1.5%
     - 0.242% VDD, 0.226% VSS
     - R20, sign-off
   * - ``agc_port``
     - 1.5%
     - 0.31%
     - R20, sign-off

6 Scan and test mode
====================

Each level has 8 scan chains. Block chain i runs from ``scan_in[i]`` through
chain i of ``u_port0`` to ``u_port3`` in order and then through the top's own
chain i to ``scan_out[i]`` (design review, C7). A chain that crosses from one
clock tree to another passes a lock-up latch. A scan pattern shifts through
every chain of both levels' routed netlists, 16 of 16 (R20).

``test_mode`` selects ``scan_clk`` at every clock multiplexer, and the chip
holds it static in each mode. In ``func`` both ``test_mode`` and ``scan_en``
are low. While shifting, the chip must keep to the following rules, which the
``shift`` constraints assume.

- ``test_mode`` and ``scan_en`` are high, so every clock tree runs on
  ``scan_clk`` at 25 MHz and every clock gate is open.
- ``core_clk``, ``cfg_clk`` and ``rx_clk_0`` to ``rx_clk_15`` are held low.
  They reach no register in this mode.
- ``core_rst_n``, ``cfg_rst_n`` and every ``rx_rst_n_N`` are held inactive,
  because the reset synchronizers pass their inputs straight through.
- ``scan_in`` and every other timed input change within the 10.0 ns budget
  against ``scan_clk`` of section 3.

``scan_clk`` is built at both levels as a balanced tree to every clock
multiplexer's test input and, at the top, to each partition's pin, which is
set early by the partition's own insertion, less the 0.44 ns by which the
partition's registers see ``scan_clk`` after its ``core_clk``. The tree stage
estimates a spread of 0.066 ns over the top's groups and 0.546 ns over the
partition's registers; the core reset synchronizer's last stage leads the
top's other registers by about 0.35 ns in this mode too. Flat timing in
``shift`` passes at both corners, with +0.021 ns of hold at the fast corner
(R20). In ``shift`` the top times its inputs from its mean ``scan_clk``
arrival while the partitions' lane registers are clocked up to 0.25 ns
later. The partition's ``shift`` views carry those checks and the paths out
of a partition, and the top's shift-mode hold repair reads them after the
clock tree and again after global route. A lane data input passes one port
buffer to its partition pin and must keep to the lane budget of section 3,
so it is padded only for an outright miss. The other inputs, the lane
resets among them, are repaired with 0.2 ns of margin. The top's sign-off
reads one view of the partition for each corner, the ``func`` one, in both
modes, and holds the partitions' functional clock pins low in ``shift``.
The paths between the top and the partitions are therefore timed in
``shift`` by the flow's repairs and by flat timing (design review, C30).
On the trial top of commit 16fb1ac flat timing in ``shift`` reads +0.113 ns
of hold at the slow corner and +0.009 ns at the fast one, the latter at
the lane data inputs.

7 Resets
========

``core_rst_n``, ``cfg_rst_n`` and the 16 ``rx_rst_n_N`` are independent and
may be asserted at any time without a clock. Each is released through a
two-stage synchronizer of its own domain. No sequencing between the resets is
required, and no reset has a minimum width in cycles: a pulse shorter than a
cycle of any clock, or one given while the clocks are stopped, takes full
effect. A lane reset is asserted at once, also while its ``rx_clk_N`` is
stopped, and released on the second ``rx_clk_N`` edge after the pin. After a
core reset the block initializes its gains in 512 core cycles before any port
joins the lockstep (specification, section 3.1). The behaviour of each reset
alone and of the ports during reset is given in the specification, section 3.

8 Known limits
==============

The block has the limits in the following list.

- The ports must be frequency-locked on average, as they are when one
  channelizer feeds them. Ports may differ by up to 400 ppm, but a lasting
  offset between two ports fills an elastic buffer in the end.
  That port then overflows, sends zero samples and rejoins at a frame start
  only once its lead over the running ports has shrunk (specification,
  section 5.4). After a core reset every enabled port restarts when the
  data of all lanes is spread over at most 6 words, and a port that lags
  the others by more than the 10 words of the join window stays out
  (specification, section 5.6).
- The elastic buffers hold 24 words, the largest depth accepted. In the exit
  run of 30,000 core cycles with ports 400 ppm apart, the write side's view
  of the fill peaked at 23 words on 12 seeds, so the depth keeps one word
  beyond the measured peak, about 2,800 cycles of drift at 400 ppm. A depth
  of 23 lost a word (R01). The sum of every contribution at its maximum is
  24.7 words, and no run has excluded that alignment of the synchronizer
  phases (specification, section 12.1).
- A lane whose clock stops without a reset makes its port hold the common
  read at every frame start. The port's bit of ``CONTROL.port_enable`` must
  then be cleared, or the lane held in reset.
- A host read of an accumulator word that meets a window start can return
  the word of the new page. ``WINDOW_COUNT`` read before and after detects it.
- No timing view of the top in the ``shift`` mode is delivered. A chip
  that times the block in ``shift`` through the top's ``func`` views does
  not see the paths between the top and its partitions. Flat timing of the
  release run R20 passes them (section 6).
- Both levels are signed off on the release run R20 (release 1.1).

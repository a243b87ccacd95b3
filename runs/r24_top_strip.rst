========================================
R24 The top's strip from its data flow
========================================

Release 1.1's top is 6,650.32 × 1,314.42 µm (8.74 mm²). Its 550 µm strip
held the logic in the middle third, under the histogram banks and the map
memory, which stood on the centre line (record R20's picture). The strip
was planned again from its data flow (specification, section 11.3), and
its height was taken from the trials below. Every trial was built from the
floorplan on, at four threads, on the 15-core build machine, from the
synthesized top and the partition of commit 0c2b9b5 (flow of that commit),
and then routed globally with the route stage's layers and reserves but
without its repairs (``make congestion_place.png``, ``flow/congestion.tcl``).
Trials s350 to v300 ran on the flow of commits 1dcb09c to c5b20d9; the
route-stage builds of 350, 375 and 400 µm on that of c5b20d9 with the
trim of the top's fill taken out.

Trials
======

Each trial changed one thing against the one before it, as the following
table gives. Setup is at placement, at the slow corner with the extracted
RC estimates; release 1.1's 550 µm strip reads -0.098 ns there on the same
flow (record R22, trial T2), and the clock tree stage's repair closes it.

.. list-table::
   :header-rows: 1
   :widths: 9 9 26 11 11 12 11 11

   * - Trial
     - Strip (µm)
     - Change
     - Density
     - Setup (ns)
     - Overflow
     - Wire (m)
     - Cell area (µm²)
   * - s350
     - 350
     - Histogram banks at the east end, map on the centre line, density
       from the cell area over 75% of the rows
     - 0.23
     - -2.907
     - 28,330
     - 6.70
     - 585,966
   * - t350
     - 350
     - As s350, at release 1.1's density; second repair pass at placement
     - 0.60
     - -0.002
     - 41
     - 4.92
     - 497,675
   * - t300
     - 300
     - As t350
     - 0.60
     - -0.150
     - 8,430
     - 5.71
     - 505,962
   * - v350
     - 350
     - Map memory beside the banks at the east end
     - 0.45
     - -0.038
     - 0
     - 4.20
     - 512,044
   * - v325
     - 325
     - As v350
     - 0.45
     - -0.406
     - 0
     - 4.50
     - 518,165
   * - v300
     - 300
     - As v350
     - 0.45
     - -0.268
     - 1,026
     - 5.13
     - 520,326
   * - x375
     - 375
     - As v350
     - 0.45
     - -0.121
     - 0
     - 4.10
     - 509,473
   * - w400
     - 400
     - As v350
     - 0.45
     - +0.194
     - 0
     - 4.04
     - 508,292

Spread thin (s350), the logic filled the rows south of the partitions and
the channels, and its nets then crossed the partitions north and south on
TopMetal1, the only layer over them: most of the overflow is vertical, over
the partitions. The engine's control fanned out across the strip and
missed by 2.9 ns (``u_engine.state[0]`` to ``u_engine.job_issued[7]``).
Packed at 0.60 (t350), the centre's own wiring left no horizontal track in
two columns of gcells west of the centre, and the map memory took the
tracks of a third, below it:

.. code-block:: text

   overflow_h 2772.0000 828.0000 2779.2000 835.2000
   overflow_h 3247.2000 784.8000 3254.4000 792.0000
   Metal3 ... 1 /  0 / 15     Metal5 ... 1 /  0 / 26

With the map beside the banks and the logic at 0.45 (v350), global route
after placement has no overflow. At 300 µm (v300) it overflows by 1,026, in
columns over ``u_port1`` just west of the centre, where the buses of both
western partitions meet the shared logic, so the horizontal tracks set the
limit there. At 325 µm the logic spreads wider at the same density and the
read multiplexer of the control and status registers misses by 0.406 ns
(``u_csr.command_we`` to ``u_csr.xfer_rdata[13]``).

Global route after placement does not see the clock trees or the route
stage's repeaters, so the 350, 375 and 400 µm trials were taken through
the route stage. The following table gives their stage figures.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Strip
     - Setup after the tree (ns)
     - Route stage global route
     - Route stage setup / hold (ns)
     - Route stage time (s)
   * - 350 µm
     - -0.018
     - 0 overflow after 23 rip-up rounds; 3 gcells over after the repairs
     - stopped
     - 2,851
   * - 375 µm
     - -0.043
     - 0 after 4 rounds, and after the repairs
     - +0.097 / +0.100
     - 642
   * - 400 µm
     - +0.105
     - 0 after 7 rounds, and after the repairs
     - -0.047 / +0.099
     - 519

At 350 µm the route stage's repair found 1,473 long wires and put 1,664
repeaters in, each followed by an incremental global route in a nearly
full grid, which took 45 minutes, and the closing incremental route left
three gcells one track over, just west of the centre:

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:20 usage:21 overflow:1
   bbox = (2692.8000, 828.0000) - (2700.0000, 835.2000) on Layer -
   [ERROR GRT-0116] Global routing finished with congestion.

At 375 µm the route stage passes, but placement misses setup by 0.121 ns,
so 400 µm is the smallest height that meets both conditions, and 375 µm
shows where the limit lies. The die is 6,650.32 × 1,164.42 µm, 7.74 mm²,
11.4% less than release 1.1's 8.74 mm².

Every register that a partition's pins reach directly stands above that
partition in each trial at 0.45 (``make port_placement.txt``): 282 of 282
at 400 µm, and 1,266 of the other 1,296 such cells, mostly port buffers,
whose rest stand 134 µm from their partition on average.

The pictures show the placed cells (flops orange, other cells blue) and
the overflowed gcells (red horizontal, blue vertical):
``r24_strip_400.png``, ``r24_strip_375.png``, ``r24_strip_350.png``,
``r24_strip_325.png``, ``r24_strip_300.png``, ``r24_strip_350_packed.png``
and ``r24_strip_350_spread.png``.

.. image:: r24_strip_400.png

.. image:: r24_strip_300.png

The 400 µm build
================

The 400 µm strip was then built on the flow of commit 7d3e010, which also
holds the shift-mode views (R26) and the smaller leaf clock buffers (R25),
with the top's fill whole, at six threads, from the placement of trial
w400 and on the partition of the trials (its shift views written in the
same build). Sign-off ran in two parts side by side, ``--only drc`` and
every other check but ``record``, each at four threads, with the
partition's whole run (SIGNOFF PASS) beside it. The following table gives
the stage figures at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup / hold (ns)
     - Time (s)
   * - Placement
     - +0.194 / not repaired
     - 234
   * - Clock tree
     - +0.104 / +0.046
     - 198
   * - Route stage (overflow 0)
     - +0.077 / +0.099
     - 495, and 36 for the shift session
   * - Detailed route (0 violations)
     - not timed
     - 2,144
   * - ECO, first reading
     - +0.027 / +0.045
     - 434
   * - Final
     - +0.071 / +0.045
     - 95

The ECO's first reading lies 0.050 ns below global route's, and the ECO
resized 2 cells and routed 6 nets again. Sign-off passed every check it
ran but ``clocks``: setup +0.071 ns and hold +0.045 ns over both modes and
three corners, power 262.07 mW, IR drop 0.32%, and mutants, bench and
coverage as before. ``clocks`` failed on the slew at 32 clock pins:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 1168 s
         fail slew/func/typ_1p20V_25C: 192.56 ps (at most 150),
         u_beam_switch.sample[147]$_DFF_PN0_/CLK; 32 of 3694 pins over

The 32 pins hang on four ``sg13g2_buf_4`` leaves whose nets reach 412 to
561 µm in half-perimeter, since the tree builder's clusters pass their
100 µm diameter in the spread logic. The tree stage now gives a leaf whose
net reaches over 300 µm the larger leaf buffer; on this placement it
resized 20 leaves. The build was taken again from the tree stage on the
flow with that rule (commit f30762d's ``cts.tcl``), at eight threads: the
tree read +0.104 / +0.051 ns, the route stage +0.048 / +0.099 ns with no
overflow, the ECO first -0.219 / +0.050 ns and final +0.035 / +0.050 ns,
after 3 resized cells and 13 nets routed again. Sign-off's ``clocks``,
``slack`` and ``electrical`` checks, run alone on that build, passed: clock
slew 124.2 ps, skew 0.451 ns, setup +0.035 ns and hold +0.050 ns. The
ECO's first reading lay 0.267 ns below global route's on this build, over
the 0.15 ns aimed at, and the path behind it was not read.

The build's rows were filled whole, as a hard block is normally delivered,
to measure the drc again. Sign-off's drc on it finished the front, back,
wells and four of the extra-rules decks 47 minutes after its start, but
two extra-rules decks (``extra0`` and ``extra4``) were still running after
5,700 s when this record was written, where the whole drc of R23's trimmed
fill took 1,723 s. The fill trim of design review C25 therefore stays in
the flow, and the drc of the whole fill was not seen to its end.

The project's own checks all passed on this build: Gray skew 17 of 17 at
each corner, four-state simulation 21 of 21, flat timing 80 of 80 (func
setup +0.053 ns, shift hold +0.084 ns slow and +0.007 ns fast at
``u_beam_switch.sample[88]``), clock targets 48 of 48 (block ``core_clk``
skew 0.726 ns, ``scan_clk`` 0.762, 0.596 and 1.271 ns), floorplan targets
19 of 19, scan links 30 of 30 and 91 of 91, scan shift through 16 of 16
chains and the pin order 6 of 6.

The following table compares the build with release 1.1 and with R23.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (R20, R21)
     - R23 (550 µm)
     - 400 µm build
   * - Die area (mm²)
     - 8.74
     - 8.74
     - 7.74
   * - Top standard-cell area (µm²)
     - 505,147
     - 556,640
     - 561,003
   * - Top wire length (m)
     - not read
     - not read
     - 3.62
   * - Top's own power; block power (mW)
     - 56.6; 262.79
     - 59.8; 267.04
     - 54.8; 262.07
   * - Top clock tree; top repeaters (mW)
     - 22.2; not split
     - not split
     - 17.1; 13.1

The die is 11.4% smaller. The cells are not: the route stage's repair
found 1,021 long wires in the spread logic and put 1,041 repeaters in (1,664
at 350 µm), and the top's repeaters draw 13.1 mW. With the leaf buffers of R25 the
top's clock tree draws 17.1 mW, against 13.4 mW on the 550 µm strip,
because the inner tree spans the wider logic (236 inner ``sg13g2_buf_16``
against 186).

Not checked
===========

One placement was made at each height, so a second seed could move the
limit between 375 and 400 µm (design review F5). Trial s350 ran before the
second repair pass at placement, and its figure includes 17 slew misses
that the pass removes. The partition of these trials was built on the flow
of commit 0c2b9b5, without the second repair pass at placement.

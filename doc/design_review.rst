=========================
Niwot-AGC design review
=========================

1 Review of the plan
====================

The plan was reviewed against the requirements before design work. Each fault
was shown on a worked case, and the plan was fixed before the RTL was written.
The following table lists the faults, with the run or check that covers each
one.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Port 0 at +200 ppm and port 3 at −200 ppm, early lanes 6 words ahead.
       Port 0's early lane passes 16 words near cycle 11,000 and loses samples.
     - high
     - Depth derived from skew, readiness loop and drift, set to 24 with 48
       Gray states. Overflow is flagged and the port re-aligns. Sustained
       operation needs ports locked on average. The measured peak leaves one
       word, and the worst phase alignment is not excluded (Specification,
       section 12.1).
     - 30,000-cycle run with ports at +200 and −200 ppm at once, no lost
       sample. Run with a lasting offset, showing the overflow flag and the
       re-alignment.
   * - DR2
     - A lane reset clears the write pointer while the read side runs. The
       read side can capture a mixed pointer, read 6 to 25 stale words, and
       stall all 16 lanes.
     - high
     - A lane or core reset clears both pointers together, and the lane
       returns to marker search. The port leaves the lockstep, sends zero
       samples and rejoins at a frame start.
     - Lane reset in mid-traffic with the other ports checked bit-exact and
       the rejoin at a frame start. Core reset in mid-traffic. A lane word and
       an AXI4-Lite access in the first cycle after each reset.
   * - DR3
     - A read waits for a free accumulator cycle when a core reset clears it,
       and RVALID never rises. A cfg reset leaves the core holding an old
       request, so later reads return the previous data.
     - high
     - A core reset makes the cfg side end accepted transactions with SLVERR
       and accept nothing. A cfg reset makes the core side drop its pending
       request and response.
     - Each reset asserted with reads and writes outstanding, then an access
       in the first cycle after release, with every response checked.
   * - DR4
     - A one-cfg-cycle request is taken by two core edges, and a
       one-core-cycle response is missed by the cfg edges. A balanced
       ``cfg_clk`` tree misses the AXI4-Lite input hold by about 3.3 ns.
     - high
     - Short ``cfg_clk`` tree with AXI4-Lite budgets from the pin. Requests
       and responses cross by a four-phase handshake (see S1).
     - Back-to-back AXI4-Lite reads at every response latency the arbiter can
       give. Sign-off timing of ``s_axi_*`` against the pin.
   * - DR5
     - At +200 ppm a window leaves 981 free cycles. One 32-bit read per free
       cycle gets 981 of the 1,024 sums.
     - high
     - One memory-access bus per partition. Each free cycle reads one address
       of all eight accumulators, so a window needs 128 free cycles.
     - Run at +200 ppm checking every gain and histogram count of several
       windows against the model, with 1,024 updates per window.
   * - DR6
     - The engine writes address 41 while port A reads 41 two edges later, so
       a sample is scaled by an undefined gain.
     - medium
     - The partition compares against port A's address at the same edge and
       holds a port B write while they match (specification, section 7.6).
     - Assertion that the two gain memory ports never meet on one address in
       one cycle. Directed run writing the gain of the slot being read.
   * - DR7
     - After a core reset the engine reads a page that was never written,
       cuts about 512 gains and adds 1,024 false counts.
     - medium
     - A valid flag per page, set only after a complete window since the
       port joined. The engine and the histogram skip a page that is not
       valid.
     - Run checking that gains and histogram are unchanged through the first
       window after a core reset and after a re-alignment.
   * - DR8
     - A swap in frame 20 leaves about 307 of 1,024 results in the readable
       bank. A bulk clear of 256 bins loses the results that arrive meanwhile.
     - medium
     - Swap only between two engine passes. A first-touch flag per bin
       replaces the bulk clear.
     - Swaps requested at several ``frame_sync`` times, with each readable
       bank holding exactly 1,024 counts per window.
   * - DR9
     - Two results for bin n on consecutive cycles both read the old count and
       both write count + 1.
     - medium
     - The read-modify-write forwards a pending count to a following update
       of the same bin.
     - A window in which every sub-channel falls in one bin counts 1,024.
   * - DR10
     - SRAM clock to output of 5.61 ns with derate leaves 0.43 ns of setup
       slack if the capture register is clocked 0.6 ns early. Macro inputs
       miss hold by about 0.77 ns at zero skew.
     - medium
     - Each macro is clocked 0.3 to 0.5 ns before the registers at its pins,
       unused bit masks are tied, and delay cells are budgeted for the
       remaining input hold.
     - Placed and routed timing at the slow and fast corners, with the worst
       memory read path and memory input hold in the run record.
   * - DR11
     - The beam output register at the pin has 0.20 ns clock to output at the
       fast corner against 0.35 ns needed, a slack of −0.15 ns.
     - medium
     - The beam output registers are clocked at or after the mean arrival,
       with delay cells budgeted between them and the pins.
     - Sign-off output hold of ``beam_*`` at the fast corner in both timing
       runs of the first full pass.

2 Second reading
================

A second reading of the fixed plan found the four faults in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The core domain takes the cfg phase from a toggle register. In silicon
       the ``core_clk`` tree is about 4 ns later than the ``cfg_clk`` tree,
       so the phase is detected one core cycle early and requests are taken
       on a cfg-aligned edge. The moved hold check hides this in timing.
     - high
     - Four-phase handshake with two-stage synchronizers on request and
       acknowledge, and no phase capture. The crossing is timed as
       asynchronous with a maximum delay.
     - AXI4-Lite runs at every response latency, with assertions in the RTL
       that the request fields hold while the request is up and the
       response while the acknowledge is up (both seen to fail on a copy
       that changes them). Sign-off timing of the crossing as asynchronous
       with a maximum delay on its own registers (C14).
   * - S2
     - After a lane reset, the port with the latest data waits for its
       markers while the running ports keep reading. They drain their skew
       margin, so the late port is never joinable.
     - high
     - While an enabled port waits and is not joinable, the common read is
       held at each frame start, until the port can join or a running port
       reaches ``EB_DEPTH`` − 10 words. Start-up follows the same rule.
     - Run resetting a lane of the port with the latest data, checking its
       rejoin and the other ports bit-exact.
   * - S3
     - A host gain write lands between the engine's read and its write-back.
       The host sees OKAY, and the engine then overwrites the value.
     - medium
     - The engine's read, update and write of a pair are atomic against host
       writes to that partition's gains and hold-off counts.
     - Run writing the gain of a sub-channel while the engine updates it, with
       the final gain equal to the host value.
   * - S4
     - A lane reset drives the asynchronous reset of ``core_clk`` registers
       that feed the lockstep, so its release can corrupt the other ports.
     - high
     - Lane and cfg resets reach the core domain only through two synchronous
       stages and clear core state synchronously.
     - Lane reset run checking the other ports bit-exact.

3 Changes after the reviews
===========================

Later changes alter the architecture, the floorplan, the flow or
the project's checks. Each was forced by the failing case in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The first global route of the partition with the plan's 80 µm corridor
       overflowed on Metal2 to Metal5, every overflow over the two macro rows
       and most of it vertical. The SRAM abstracts block Metal1 to Metal4, so
       north-south wires cross row A only through the corridor, about 200
       tracks wide.
     - high
     - Corridor widened to 200 µm at the same 52% utilization. The partition
       becomes wider and lower, and the block 480 µm wider (Specification,
       sections 11.2 and 11.3).
     - Global route of the partition with the 200 µm corridor, without
       overflow. Placement of the top on the new outline is still to be run.
   * - C2
     - After the clock tree the top missed ``core_clk`` by 0.667 ns from
       ``u_port3/eb_run`` through ``read_next`` and the free-cycle decision to
       the engine's grant and its pair index, because the grant depended on
       whether the cycle was free of samples.
     - high
     - Engine requests pass through a holding register per bus, the grant
       comes from registers, and ``read_next`` only gates the launch. To keep
       case S3, a waiting host request claims its bus ahead of the engine's
       next request, and a host write waits once the engine's read, update
       and write of that partition has begun.
     - Testbench run with host gain writes aimed at the pair being updated,
       every host value standing, the writes landing in 22 to 36 cycles.
       Timing of the top after the clock tree is still to be rerun.
   * - C3
     - With the core side sampling the lane reset pin, a pulse shorter than a
       core cycle clears the write side but can fall between two
       ``core_clk`` edges. The read side then keeps its pointer and reads
       stale words, as in case DR2.
     - high
     - The core side samples the write side's synchronized reset, which lasts
       until two ``rx_clk`` edges after release, so both sides are cleared
       and the read side leaves its clear last.
     - Testbench lane reset run with a 2.5 ns pulse on one lane: the port
       leaves and rejoins, and the other ports stay bit-exact.
   * - C4
     - With the engine's grant made from registers, the top still missed
       ``core_clk`` by 1.150 ns from ``u_port3/eb_wait`` through 1.4 ns of
       wire, ``read_next`` and the free-cycle decision into the arbiter's
       host response register.
     - high
     - Accumulator reads are launched in the cycle after the lockstep
       launched a free slot, from the registered ``lock_read``. The
       partition takes them to port A straight from its input register, so
       they keep the free slot's E1, and holds their data one cycle longer
       to keep the bus latency.
     - Testbench runs reading every accumulator of several windows against
       the model (DR5), and the assertion that a bus read never meets an
       estimator read on port A.
   * - C5
     - The routed top missed ``core_clk`` by 1.111 ns from
       ``u_port0/smp_data`` through 2.4 ns of wire to the beam switch at the
       centre of the strip.
     - high
     - A repeater register for each port's samples ahead of the switch,
       using one of the two spare latency cycles. The latency becomes 9
       cycles, equal on all ports, and the map is read one cycle later so
       page swaps keep their timing.
     - Testbench latency figure of 9 cycles on all four beams, and the map
       swap checks of the AXI4-Lite run.
   * - C6
     - The top's global route with the plan's 350 µm strip kept about 19,400
       congested cells: the strip's horizontal buses spilled over the
       partitions, whose abstracts leave no horizontal layer, and port
       buffers placed north of the partitions made each lane and beam net
       cross its partition twice.
     - high
     - Strip raised to 550 µm (die 6,650 x 1,281 µm; 1,314.4 µm after C8). The top's lane and beam
       ports keep no buffer of their own: each runs 20 µm straight to a
       partition pin that the partition buffers.
     - Global route of the top without overflow. Sign-off's electrical check
       did not accept the partition's buffer for these 424 ports (record
       R09); C8 gives them buffers of their own.
   * - C7
     - Sign-off's equivalence and RTL checks of the top compared
       ``u_port0``'s ``scan_in`` pins with the RTL, where ``scan_in`` drives
       them, while stitching had put the top's own chains ahead of them. Its
       list of inserted scan ports names top-level ports only.
     - medium
     - Top-level chain i now runs from ``scan_in[i]`` through chain i of
       ``u_port0`` to ``u_port3`` and then through the top's own chain i to
       ``scan_out[i]``. Every partition pin keeps its RTL driver; only the
       top's ``scan_out`` ports are rewired, as listed. The plan had the
       top's chain first.
     - Scan shift simulation through every chain of the stitched top, and
       the equivalence and RTL checks of the next whole top run.
   * - C8
     - The lane and beam ports of the top had no buffer of their own (C6),
       which sign-off's electrical check fails; and the partitions' ground
       was an island (R09: VSS in two pieces, PSM-0069 in the flow's own grid
       check): the TopMetal2 straps over the partitions met no TopMetal1
       strap of the top, since the 30 µm channels held one strap of either
       net or none.
     - high
     - Rows 30 µm deep between the south edge and the partitions hold the
       ports' buffers straight under the pins they feed (die height
       1,314.4 µm). The top's TopMetal1 pitch is the partition pitch over 24
       (69.17 µm), with each VSS and VDD pair 6 µm apart and centred in every
       channel, and a VDD strap on TopMetal2 crosses the buffer rows under
       the first VSS strap. The flow's power-grid stage now stops when either
       net is not in one piece.
     - The grid check of the flow and sign-off's grid, LVS, IR and electrical
       checks of the next whole top run.
   * - C9
     - The partition's sign-off missed setup by 0.174 ns on a gain-multiply
       stage whose cells sat in the strips west of the even and east of the
       odd gain memory, under the accumulators, which run from the core's
       edges to the corridor. Those strips open only to the south, so each
       wire to the north band went round the accumulator: about 4 ns of
       buffered wire on one path.
     - high
     - No rows in those two dead-end strips. Route-stage repair keeps 35%
       slew and capacitance margin, 0.15 ns of setup margin and 0.1 ns of
       hold margin, since sign-off's maximum RC read the partition 0.3 ns
       slower and 7% over two memory pin limits where the flow's extraction
       passed.
     - Global route of the partition at +0.044 ns (it was -0.275 ns), and
       the partition's next whole sign-off run.
   * - C10
     - The top missed setup at sign-off by 0.056 ns on a partition's read
       word, which crossed about 2.4 mm of the strip and the arbiter's read
       multiplexer in one cycle, and by 0.030 ns on the histogram's 32-bit
       increment (record R12 and its trial).
     - high
     - Each partition's read word is registered at the arbiter input, so a
       host read of a partition memory takes one more ``core_clk`` cycle.
       The histogram's increment takes two cycles, the high half chosen by
       the low half's carry, with a third forwarding stage. The trial top on
       these changes (R15) then missed by 1.06 ns before its ECO on the
       combinational read of the partitions' ``eb_wait`` flags into
       ``STATUS``, which now reads them from registers a cycle late.
     - Bench, coverage and mutants at the top, and the top's next whole
       sign-off run.
   * - C11
     - The flow extracted at the kit's nominal wire capacitance, while
       sign-off reads the slow corner at 1.12 times and the fast corner at
       0.88 times that. On the routed top, sign-off read setup 0.22 ns worse
       than the flow's final report, and a fixed ECO margin of 0.3 ns stood
       in for the difference.
     - medium
     - The ECO stage, the final report and the partition's timing views
       read each corner's extraction at its own wire capacitance. The ECO's
       setup margin is 0.03 ns.
     - The flow's slack against sign-off's on the routed databases of R10
       and R12 (+0.203 ns against +0.216 ns; -0.056 ns against -0.056 ns).
   * - C12
     - In shift mode the partitions saw ``scan_clk`` about 2.7 ns after the
       top's registers, since the top fed their pins through repeaters, and
       flat timing missed removal at the lane reset synchronizers by
       1.0 ns.
     - high
     - The top builds ``scan_clk`` as a balanced tree to its clock
       multiplexers and the partitions' pins, each pin set early by the
       partition's own insertion.
     - Flat timing in shift mode on the next routed top.
   * - C13
     - The project's flat timing read each level's parasitics separately,
       and nets that cross a partition's edge were then timed with pin
       loads only. Its fast-corner hold of -0.072 ns at
       ``u_beam_switch.sample[72]`` came from this, and not from the
       partition's timing view.
     - medium
     - Flat timing stitches the two levels' parasitics into one SPEF a
       corner and fails on any driver left unannotated.
     - Flat timing on R10 and R12 (+0.110 ns on that path, against +0.128 ns
       with the partition's timing view), and its run on a SPEF with a
       partition port net removed, which fails.
   * - C14
     - The crossing exceptions were set from clock to clock, at both levels,
       so any new path between ``rx_clk_N`` and ``core_clk`` or between
       ``cfg_clk`` and ``core_clk`` would have lost its hold check unseen.
     - medium
     - Each exception names the crossing's launch and capture registers:
       the synchronizers' first stages, the elastic buffer's word reads and
       the host handshake's held fields.
     - The same bounded paths before and after on R10 and R12, and
       sign-off's constrained and exceptions checks at both levels.
   * - C15
     - The lane 0 tree of the partition had 0.501 ns of skew against
       0.5 ns (R10): its capture registers came out about 0.05 ns earlier
       after routing than the tree's estimate.
     - low
     - Capture registers aim 0.4 ns under the latest register of their
       lane, at most 0.95 ns.
     - Clock targets on the partition of record R13 (at most 0.430 ns).
   * - C16
     - Between the lane capture insertion of 0.9 ns and the lane skew of
       0.5 ns the capture registers had about 0.06 ns (R14: lanes 0 and 1
       at 0.938 and 0.918 ns; a trial 0.04 ns earlier missed skew on three
       lanes at 0.502 to 0.515 ns). The lane trees put their gated
       registers 1.2 to 1.35 ns behind the pin, with single-load buffers
       ahead of the entry gates, and the taps lie 0.11 ns apart.
     - medium
     - The clock tree stage takes out the lane trees' idle inner levels and
       the delay chain's surplus links, and sizes each capture group's leaf
       buffers for the nearest arrival (specification, section 11.5).
     - Clock targets on the partition of the release run.
   * - C17
     - A memory read data pin allows 64 fF, the tightest load limit of the
       design, and a far register can pass it at sign-off's maximum RC while
       the route stage's estimate reads the net well under it (R16:
       64.17 fF at the top over 300 um; a trial partition: 69.45 fF over
       240 um).
     - low
     - At both levels the route stage buffers every read data net that
       reaches more than 150 um, beside the memory pin.
     - Sign-off's electrical check at both levels in the release run.
   * - C18
     - Shift-mode hold is repaired once, at the tree stage's estimates. In
       shift the ports count from the register nearest the mean
       ``scan_clk`` arrival, and routing moved that register's tree against
       the configuration tree: on a trial top (the release run's first
       attempt, on the partition of R14) the port-fed synchronizer stage
       ``u_core_rst_cfg_sync.stage1`` went from +0.166 ns at the hold stage
       to -0.022 ns at the final extraction, and sign-off read -0.036 ns at
       the fast corner.
     - medium
     - The top's shift-mode repair counts the ports against a minimum input
       delay lowered by 0.2 ns (flow only; 11 more cells at the hold stage).
       The lane data ports are left out (C30).
     - Sign-off's hold in shift mode at the top in the release run.
   * - C19
     - A partition timing view's setup and hold values leave out the
       partition's derates. ``write_timing_model`` writes the same Liberty
       with the derates set or unset, and the top's derates reach only the
       view's delay arcs, not its checks. On the release run R17 the view
       asks 1.828 ns of setup at ``core_rst_n`` where the derated paths
       inside need 2.086 ns, and flat timing read the core reset into
       ``u_port3`` at -0.356 ns against -0.151 ns through the view.
     - high
     - The views' setup and hold values take, for each input and clock,
       what the derates cost that input's worst path in the writing session.
       On a trial top built on such views, flat timing read the reset path
       at -0.028 ns and sign-off at -0.056 ns; with the fix of C20 the
       release run R18 reads +0.048 ns flat and +0.109 ns at sign-off.
     - Flat timing against the top's sign-off in the release run R18.
   * - C20
     - The core reset reaches the partitions from the top's synchronizer
       through its test-mode bypass multiplexer, which drove the strip's
       reset net itself (153 fF at a 0.49 ns slew, 0.57 ns), and the ECO,
       which only resizes cells, cannot reach it: setup -0.151 ns at
       ``u_port3/core_rst_n`` at sign-off (R17).
     - high
     - The route stage puts a ``sg13g2_buf_16`` beside the driver of the
       partitions' reset pins, taking all its loads: on a trial top the
       multiplexer took 0.22 ns, but the path still missed by 0.056 ns on
       views that carry their derates. The clock tree stage therefore
       clocks the synchronizer's last stage 0.3 ns ahead of the top's
       registers (the reset's removal checks had 0.31 ns at the fast
       corner; a lead of 0.4 ns left them under the route stage's hold
       margin, and its repair put 0.64 ns on the reset's trunk). Release
       run R18: sign-off setup +0.109 ns, flat timing +0.048 ns, block core
       skew 0.535 ns.
     - Sign-off's setup at the top and flat timing in the release run R18.
   * - C21
     - In shift mode the partitions' timing views, written in the
       functional mode, time no path out of a partition, so neither the
       top's repairs nor its sign-off see those paths there; flat timing
       read the partitions' output registers earlier against the top's in
       shift than in the functional mode (trial v2: hold into
       ``u_beam_switch.sample[53]/D`` -0.055 ns in shift against +0.278 ns
       functional at the slow corner, -0.036 against +0.066 ns at the fast
       one). The same paths carry capture-mode hold.
     - medium
     - The top's route-stage hold repair reads the partitions' delay arcs at
       an early derate of 0.80 in place of 0.95 (flow only; 53 cells at
       the route stage; in the release run R18 flat shift-mode hold reads
       +0.228 ns slow and +0.047 ns fast). Replaced by the partition's
       shift-mode views (C30).
     - Flat timing in shift mode in the release run R18.
   * - C22
     - Three more core resets late in the ``core_reset`` run, with ports
       held at +100 and −100 ppm for the whole run (a probe outside the
       bench, R18): port 2 did not restart, ``STATUS`` showed it waiting
       for 3,000 cycles, and its lanes went between marker search and
       marker hold.
     - none
     - Cause in the probe. Reproduced with core resets about 7,000 cycles
       apart: from the reset near core cycle 30,800 on, the lasting offsets
       had moved port 2's data 5 words behind port 0's, on top of the 6
       words of lane skew. A spread of 11 words at the reset lies beyond
       the 6 of the requirements and the 10 that the join window takes
       (Specification, section 5.6). At a spread of 10 every port
       restarted. The design is unchanged.
     - ``core_reset_repeat`` at ±100 and ±200 ppm, whose offsets reverse
       so that the spread stays within 6 words at every reset, with the
       restart bound of 830 core cycles checked after each reset.
   * - C23
     - Lane 8 reset while its read pointer is about to wrap
       (``reset_repeat``, seed 3, ±200 ppm, reset at core cycle 9,754): at
       cycle 9,764 port 2 sends slot pair 38 with its even I zero
       (``001050 e93000`` for ``001050 e939db``), then leaves the lockstep.
       While the write side is in reset its count stays at 0 and entry 0
       is clocked with the cleared capture word; the read side, cleared two
       core cycles later, pops that entry. 6 of 12 seeds of the run hit it.
     - high
     - The entry clock gates are enabled only while the write side is out
       of reset (``elastic_buffer``). The start-up, join and leave rules
       and the lane reset's behaviour at the ports are unchanged; the
       specification (section 3.3) and the interface (access ordering)
       now state that the write side writes nothing in reset.
     - ``reset_repeat`` at both levels, with every lane reset on its own;
       15 seeds pass after the fix.
   * - C24
     - The top's func SDC dropped the hold check through
       ``u_port*/scan_out[*]`` as a static output. The pin is the output of
       the partition's last lock-up latch and toggles in functional
       operation, so the exception stood on no proof.
     - medium
     - The scan link check traces every load behind each hold false path
       inside one clock, at both levels, and fails on any load other than
       a scan-data input whose scan enable comes from ``scan_en`` (held low
       in this mode), a lock-up latch feeding only such inputs, a
       partition's ``scan_in`` or a ``scan_out`` port. It failed on four
       altered databases. The SDC comments give that reason.
     - Own check ``scan-links`` on the routed levels of R19.
   * - C25
     - A clean rebuild of release 1.0 on a machine at about half the speed
       did not sign the top off: one of its extra-rules DRC decks passed
       the 180-minute time-out. The top's rows were filled over the whole
       strip, and the decks' time follows the filled area; rule Act.c
       (an enclosure of poly by diffusion) was the longest statement.
     - high
     - Fill stays only in 10 µm windows of a row pair that hold a cell
       (``fill_trim.tcl``), and the top's sign-off runs with a patience of
       2. On release 1.0's routed top the slowest deck fell from over
       4,978 s to 964 s (trial T1, record R19).
     - Top drc in the release run R19, with each deck's time.
   * - C26
     - The stages before routing estimated wires at the platform's layer
       values, and the top's ECO first read -0.942 ns where global route
       read +0.054 ns. The strip's long nets lie mostly on Metal5, which
       extracts at 0.21 fF/µm at the top against the platform's
       0.086 fF/µm, so the route stage's repair chose repeaters for half
       the load. Scaling the platform's values by 1.12 alone left the
       partition's ECO 0.43 ns below its global route (trial T1, R22).
     - high
     - The estimates take each level's extracted RC by layer
       (``make correlate-rc``), scaled to each corner as sign-off reads it,
       and placement repairs wires over 400 µm.
     - Stage figures before and after in record R22 (trial T2: ECO first
       reading +0.03 ns from global route at the partition, -0.19 ns at
       the top).
   * - C27
     - The partition's timing views give scalar checks and arcs, written
       without a driver, and no slew limit at their inputs, so the top
       reached partition inputs at up to 1.12 ns (``u_port0/scan_en``) that
       only the ECO's own bound at block inputs repaired.
     - medium
     - Each view limits its data inputs to 0.6 ns, the tightest pin limit
       of the block, which every repair and sign-off then read.
     - Sign-off's slew check at the top on the integrated trial (R23).
   * - C28
     - The SDCs' lock-up latch exceptions used ``get_cells scan_lockup_*``,
       which also matched the tie cells that the tie-off repair names after
       the latches (12 and 12 in the partition, 9 and 9 at the top).
     - low
     - The query matches ``sg13g2_dllrq_1`` cells alone, in both levels'
       func SDCs and the flat crossings SDC.
     - The matched objects before and after, on release 1.1's build.
   * - C29
     - No check read the ``scan_clk`` spread in shift mode, at either
       level or across the block.
     - low
     - The clock targets check reads it at each level's registers and
       across the block, against limits now in the specification
       (section 2). Release 1.1's build reads 0.709 ns (partition),
       0.498 ns (top, tree stage) and 1.072 ns (block).
     - Clock targets check in the release run.
   * - C30
     - The top's shift-mode repairs read the partitions through their
       ``func`` views, which time no partition pin in shift mode. The flow
       made up for it with the early derate of C21 and a delay cell at each
       of the 16 lane reset pins, for a removal miss that only flat timing
       read (R19: -0.011 ns). Once views time the pins, the 0.2 ns port
       margin of C18 pads all 208 lane data inputs (300 cells at the hold
       stage against 76), and the route stage's 0.1 ns margin pads 20 of
       them after global route with a delay cell each, which cut
       ``rx_clk_0`` setup from 3.397 to 2.840 ns. The partition's lane
       budget leaves the top 0.2 ns on these inputs.
     - medium
     - The partition has ``shift`` views at each corner. The top's
       shift-mode hold repair reads them after the clock tree and again
       after global route, in a session of its own, and the derate and
       the fixed delay cells are gone. The lane data inputs, at +0.109 ns
       of shift hold at the fast corner before repair, take no hold margin
       and are padded only for an outright miss. The lane resets, at
       +0.066 ns, keep the margin, and the repair gives each a delay cell.
       The hold stage adds 92 cells and the session after global route 1.
       On the trial top of commit 16fb1ac flat shift-mode hold reads
       +0.113 ns slow and +0.009 ns fast, the fast one from ``rx_data_1``
       into ``u_port0``'s lane capture registers, which the views read at
       +0.038 ns on the same extraction (open, see README).
     - Flat timing in shift mode and the lanes' functional setup on the
       trial top of commit 16fb1ac.
   * - C31
     - The 550 µm strip of release 1.1 (8.74 mm²) held the top's logic in
       its middle third, under the histogram banks and the map memory,
       which stood on the centre line. The memories block Metal1 to Metal4,
       so they took their height out of the horizontal tracks where both
       halves' buses meet. A control at 250 µm overflowed by 184,285 at
       global route.
     - medium
     - The strip is planned from its data flow (specification, section
       11.3): the memories stand at the east end, where only one
       partition's buses pass, the logic is placed at a density of 0.45,
       and the height is the smallest at which placement meets setup and
       global routing has no overflow, after placement and in the route
       stage. The strip is 400 µm and the die 7.74 mm².
     - Trials at 300 to 400 µm, with the congestion maps, in record R24,
       and the top's sign-off of the 400 µm build there.
   * - C32
     - On the 400 µm strip the top's sign-off read a clock slew of 193 ps
       against 150 ps at 32 clock pins (``clocks``, typical corner). They
       hang on four ``sg13g2_buf_4`` leaves whose nets reach 412 to
       561 µm, since the tree builder's clusters pass their 100 µm
       diameter in the spread logic.
     - high
     - A leaf whose net reaches over 300 µm takes ``sg13g2_buf_8`` at the
       tree stage (20 leaves on that placement).
     - Sign-off's ``clocks`` check on the build taken again from the tree
       stage: 124.2 ps, 13 of 13 items (R24).
   * - C33
     - All 16 lane resets for 4 cycles, 300 cycles into an engine pass,
       with every window sum at 8,320,000 (P = 183, D = 0). The restarted
       window took the other page parity, which is the finished page that
       the pass was still reading, so the gains that the pass updated after
       the restart read 9096 or 8192 where 4096 stays.
     - high
     - A restarted window writes the page of the cut window
       (specification, section 5.5).
     - Bench run ``agc_host``, checks ``restart_in_pass_*`` (R28).
   * - C34
     - ``rx_clk_7`` stops and ``rx_clk_13`` 1.4 ns later, without reset.
       With the stopped lanes empty and no read in flight, each port's
       ready output was high one cycle in three, out of phase, so the
       common read stopped, ports 0 and 2 overflowed and ``EVENTS`` read
       0xF00F.
     - high
     - After three cycles without a common read every running port counts
       as ready, and a partition counts the two reads it cannot see yet,
       so the read finds the stopped lanes empty and their ports leave
       (specification, sections 5.2 and 5.4).
     - Bench run ``lane_reset``, checks ``two_lane_stops_*`` and
       ``one_lane_stop_*`` (R28).
   * - C35
     - A core reset of 2, 4 or 5 ns, 0 to 5 core cycles after a write of
       ``AGC_TARGET`` was accepted. The cfg side sampled the reset pin on
       ``cfg_clk`` and missed short pulses, and the core took the still
       raised request again after its release, so writes ended OKAY or
       landed behind SLVERR.
     - high
     - The cfg side catches the core reset in a reset synchronizer of its
       own, and after a core reset the register block takes no request
       until it has seen the cfg side's view of the reset fall and rise
       with no request up (specification, section 3.1).
     - Bench run ``core_reset``, checks ``core_pulse_*`` (R28).
   * - C36
     - A cfg reset while a gain write waits for ``init_done``. The core
       held its request until the done pulse, so the write landed after
       the host had lost it.
     - medium
     - A withdrawn request that its resource has not granted is dropped
       (specification, section 3.2).
     - Bench run ``cfg_reset``, checks ``cfg_reset_waiting_write_*``
       (R28).
   * - C37
     - A cfg reset between the core edge that first shows a request and
       the next one. The slave cleared the request fields at once, and
       the core could take some bits cleared and others not, turning a
       gain write into a write of ``CONTROL``.
     - high
     - The fields have no reset and change only when a request is raised,
       so the core takes a cut request whole or not at all. The
       acknowledge synchronizer resets high, so that no acknowledge still
       up answers a new request.
     - Assertion ``a_request_fields_held`` and bench run ``cfg_reset``,
       check ``cfg_reset_cut_request_changes_no_other_register`` (R28).
   * - C38
     - A write of ``AGC_TARGET`` held while 120 reads follow each other.
       The slave always took a waiting read first, and the write waited
       2,411 core cycles.
     - medium
     - A waiting read and a waiting write take turns (interface, sections
       5 and 6).
     - Bench run ``axi``, checks ``write_waits_at_most_one_read`` and
       ``read_stream_and_write_answered`` (R28).
   * - C39
     - A lane clock that stops without reset, and a core reset of 1 to 4
       cycles that cuts a gain read in flight. The assertions
       ``a_run_read_not_empty`` and ``read_latency`` fired on these legal
       inputs.
     - low
     - A read that finds a lane empty must take its port out
       (``a_empty_read_leaves``), and every read answer must have its
       request (``read_latency``).
     - Bench runs ``lane_reset`` and ``core_reset``, checks
       ``one_lane_stop_*`` and ``short_core_reset_cuts_gain_read`` (R28).
   * - C40
     - The partition's grid had Metal5 straps only over the memories,
       against the requirements' grid on Metal5 and TopMetal1, and no
       check held the grid layers.
     - low
     - Metal5 straps over the logic, in pairs every 75.6 µm inside the
       rows (specification, section 11.4), and the floorplan targets check
       counts the straps of both layers.
     - R27: static IR drop 0.318% (VSS), and the check seen to fail with
       the straps removed.
   * - C41
     - Shift-mode hold is repaired at the tree stage and again at global
       route, both on estimated wires. On the routed partition of R29 one
       path (``g_lane[3].u_eb.wr_drop`` into its drop synchronizer) missed
       by 0.025 ns at the fast corner. Global route's estimate read it at
       +0.153 ns: the capture register's ``core_clk`` arrival came out
       0.22 ns later once routed and extracted, the launch side's lane
       clock only 0.10 ns later.
     - medium
     - A stage on the routed database at both levels (``eco_hold``) times
       shift mode at the fast corner alone with the flow's own extraction,
       which read that path at -0.0253 ns as sign-off did, and pads every
       endpoint under 0.03 ns with hold buffers (the top's lane data ports
       only for an outright miss, C30); it then extracts the result again
       and fails on any miss.
     - The stage's check fails on R29's partition database and passes after
       its repair (+0.0626 ns, one delay cell); full rebuild R30.
   * - C42
     - A host write of gain word 0 meets a read of slot 0 and, in the next
       cycle, a restart that reads slot 0 again with a joining port. The
       partition held the write for one read only, so it went to port B at
       the same edge as the restart's port A read of word 0
       (``gain_port_collision`` on both halves), and the joining port's
       first sample was scaled by an undefined gain.
     - medium
     - The write waits while port A reads its word, two cycles at most,
       since only a restart reads a slot twice in a row. The arbiter
       leaves two idle cycles after every write, so the held write never
       meets the next request (specification, section 7.6).
     - Assertions ``held_two_cycles_at_most`` and ``write_gap_second``,
       and the partition testbench's restart cases (R31, R32).
   * - C43
     - On the rebuild with C42's RTL the partition's ``rx_clk_1`` skew read
       0.512 ns against 0.5 ns. Lane 1's gated registers came out at up to
       1.258 ns after routing (1.212 ns before the change, from more wire
       on the entry gates' nets), while its capture target was already at
       the tree stage's 0.82 ns cap and one capture leaf arrived at
       0.746 ns.
     - low
     - The ECO on the routed database sizes the earliest capture leaf
       buffer down while the lane skew is over 0.47 ns and the capture
       insertion stays under 0.87 ns (specification, section 11.5).
     - Clock targets check on the full rebuild R32.


4 Review of the strip plan
==========================

The changed floorplan (specification, sections 11.3 and 11.4) was read
against the requirements by a reviewer who had no part in it and got only
the requirements and the plan. The reviewer found no fault of high
severity. The following table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The rows between the partitions and the south edge form a band
       40 µm tall inside the core, against the requirements' limit of
       30 µm for the top's channels.
     - medium
     - None. The band is not a channel between blocks: it holds the lane
       and beam ports' own buffers under the pins they feed (C8), and the
       channels between partitions stay at 30 µm.
     - Floorplan targets check (channel widths) on every build.
   * - F2
     - The ports' buffers in that band lie on the lane clock and data
       paths, which the budgets of sections 12.4 and 12.5 take from the
       partition pin. One unmatched buffer on ``rx_clk`` would take the
       capture insertion from 0.811 to about 0.92 ns, over its 0.9 ns
       bound.
     - medium
     - None in this change, which leaves the band as it was. The
       insertion and capture window are measured from the block pin.
     - Clock targets check (block part, ``rx_clk`` from the block pin) and
       flat timing in the release run.
   * - F3
     - The track budget counted the centre line alone and the strip's
       full height. Just east of the centre the memories' links add 96
       signals, and only 340 µm of the 350 µm is core.
     - low
     - Section 11.3.2 counts the busiest column, 552 signals in 172 µm of
       the core above the partitions.
     - Global route without overflow at the route stage (R24).
   * - F4
     - Section 11.3.3 named only the histogram's ten links to the engine.
       The host's 32-bit reads of the histogram cross the strip too.
     - low
     - Section 11.3.1 lists the histogram's 45 links to the control and
       status registers and the map's 41 to the beam switch.
     - Setup of these links at every corner in the top's sign-off (R24).
   * - F5
     - The 350 µm strip, as first chosen, passed its setup criterion by
       0.060 ns on one placement, and the trials are not monotonic
       (325 µm -0.406 ns, 300 µm -0.268 ns).
     - low
     - The 350 µm build then stopped in the route stage with three
       gcells over capacity, and the height was raised to 400 µm, where
       placement reads +0.194 ns. One placement was made at each height,
       so a second seed could still move the limit between 375 and
       400 µm.
     - Stage figures of the 350, 375 and 400 µm builds in R24.
   * - F6
     - Outside the change, section 11.1 gave the block as 79,842 cells,
       where its own table gives 4 × 15,055 + 19,546 = 79,766, and the
       partition's bands in section 11.2 add up to 680.5 µm of its
       684.18 µm core.
     - low
     - The total is corrected to 79,766. The bands' figures were not
       rechecked in this change and stand as they were.
     - None.

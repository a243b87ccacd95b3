======================================
R17 Release run of both levels
======================================

``make signoff NUM_THREADS=6`` was run on a clean clone of commit 7e57fc7,
with ``build/`` empty, from 11:38 to 14:57 UTC (3 hours 19 minutes). It
built both levels from synthesis, ran a whole ``signoff run --record`` of each, the own
checks, the scan check and shift simulation on the routed netlists, the pin
order and every hand-off view. Each figure below comes from this run unless
a trial is named.

Verdicts
========

.. code-block:: text

   agc_port   SIGNOFF PASS, 29 checks passed (not applicable: frozen, rebuilt, levels, faults, record)
   niwot_agc  SIGNOFF FAIL, 29 checks passed, slack failed (not applicable: frozen, rebuilt, faults, record)

- Partition: setup +0.047 ns, hold +0.033 ns (func, fast), IR drop 0.33%,
  51.6 mW on the workload, die 1,164,562 um2, 15,074 cells at synthesis and
  20,314 placed, 366,572 um2 of cells. The partition is the one that the
  trial p16 below built from the same placement, figure for figure.
- Top: setup -0.151 ns at one endpoint, ``u_core_rst_sync.stage2`` to
  ``u_port3/core_rst_n`` (func, slow; 1 of 8,300 endpoints); every other
  slack item passes, hold and the shift mode among them. Electrical passes:
  the memory read data buffers at the route stage removed R16's 64.17 fF.
  Drc (7,352 s), lvs, levels (which reads the partition's run), goals,
  ir (0.22% on each rail), bench, coverage (98.9% of lines, 98.3% of
  branches) and mutants (26 of 30, 17 of 20 control) pass. Hold +0.013 ns
  at the fast corner, 262.9 mW on the workload, 19,546 cells at synthesis,
  31,489 placed, 506,091 um2 of cells.

The top's miss is the core reset's path across the strip. The reset leaves
the top's synchronizer through its test-mode bypass multiplexer
(``sg13g2_mux2_2``), which drove 153 fF at a 0.49 ns slew (0.57 ns), and then
eleven repeaters over about 2.4 mm to the partition pin; the partition's
view asks for it 1.83 ns before its ``core_clk`` pin. The detailed route read
this build's top at -1.554 ns before the ECO (R16: -1.152 ns), and the ECO,
which only resizes cells, could not reach the multiplexer.

Flow figures
============

.. code-block:: text

   partition (slow)       setup WNS   hold / notes
   tree                   lane trees: 12 idle buffers out; gated registers up to 1.170 .. 1.240 ns
                          capture groups: leaf buf_16, buf_4, buf_16, buf_8; arrival 0.752 .. 0.825 ns
   hold (shift)           -0.040 -> +0.193 (slow), +0.100 (fast)
   route                  16 memory read data nets buffered at the pin
   ECO                    -0.446 -> 2 cells sized
   final (scaled RC)      +0.047      +0.033 (fast)

   top (slow)
   tree                   register tree root: latest partition pin 0.508 ns late, 3 delay buffers
                          scan clock groups 3.909 .. 4.090 ns, spread 0.181 ns
   hold (shift)           -0.174 -> +0.187 (slow), +0.101 (fast), ports against 0.2 ns of extra margin
   route                  +0.132, overflow 0; 34 memory read data nets buffered at the pin
   ECO                    -1.554 before; 73 repeaters to buf_8, 87 cells sized, 5 for memory slew,
                          313 nets rerouted, 0 violations
   final (scaled RC)      -0.151 (u_port3/core_rst_n)   +0.013 (fast)

Stage times of the top at six threads: placement 112 s, tree 149 s, route
922 s, detailed route 1,687 s, ECO 362 s.

Own checks
==========

.. code-block:: text

   Gray skew, slow and fast       17 of 17 and 17 of 17
   four-state simulation          21 of 21
   flat timing                    78 of 80
       FAIL func slow setup (recovery) -0.356 ns, 269 endpoints, worst u_port3/u_mem_port.mem_rdata[63] RESET_B
       FAIL func fast hold -0.007 ns, 3 endpoints, worst u_beam_switch.sample[53]/D
       shift mode, both corners: pass (hold +0.129 slow, +0.036 fast)
   clock targets                  45 of 45 (capture insertion 0.787 .. 0.832 ns, rx skew 0.410 .. 0.469 ns,
                                  block core_clk skew 0.514 ns)
   floorplan targets              19 of 19
   scan check                     8 chains at each level, 2,757 and 3,685 scan flops
   scan shift simulation          16 of 16 chains, routed netlists
   pin order                      6 of 6
   hand-off views                 every view of both levels built (GDS, LEF, Liberty and SPEF at three corners, netlists, func and shift SDC)

The flat recovery miss is the same reset path seen through the partition:
flat timing reads it 0.2 ns worse than the top does through the view. The
partition's view is written by ``write_timing_model``, which writes the same
Liberty with the derates set or unset (checked on the trial p16: every value
equal). The top derates the view's delay arcs, but a setup or hold value of
the view is a check, which no derate reaches, so the late data and early
clock inside the partition are lost: on R17's reset path the view's setup
value is 1.828 ns, and the derated paths inside the partition need 2.086 ns.

Trials before the run
=====================

- Run A, a clean clone of commit 1700fa8 (before the lane tree and the
  hold change): the partition came out equal to R14 in every figure
  (setup +0.10291 ns, hold +0.038146 ns), so the flow repeats exactly at a
  pinned thread count. Its sign-off failed the record check alone
  (``bench_s3_host_write_cycles_min`` 21 against 23 in ``runs/signoff.csv``,
  from a bench check added after R14's record), and the pair of runs then
  stopped the top's flow half way; ``make signoff`` now keeps going and
  records each level. Its top's sign-off, stopped before drc, failed hold in
  shift mode at ``core_rst_n`` to ``u_core_rst_cfg_sync.stage1`` (-0.036 ns,
  fast): the path had +0.166 ns at the hold stage and -0.022 ns in the
  flow's final. The top's shift-mode repair now counts the ports against
  0.2 ns of extra margin, and R17 passes there.
- p16 (trial, from the partition's placement): the lane trees' idle inner
  levels taken out and the capture groups' leaf buffers sized. A first
  version that also took out the clock gates' root buffers made the gated
  registers later (the gate's slew took back the level), and one without the
  leaf sizing left lane 3 at 0.510 ns of skew, with the capture target 0.035 ns
  under its tap. The partition's sign-off of that version failed electrical
  at 69.45 fF on ``g_parity[0].u_gain_ram`` ``B_DOUT[9]`` (240 um to its
  register), so the partition's route stage buffers far read data nets as
  the top's does; the buffer insertion stopped on SIGFPE until the detailed
  placer was set up in the session.

Trials after the run
====================

Both trials below are built from the release run's partition and are not
builds of record.

- v1: the partition's timing views written again with the derates' cost in
  their setup and hold values (``flow/model_derates.tcl``: 658 values,
  +0.025 to +0.258 ns of setup and +0.037 to +0.188 ns of hold; 1.828 to
  2.086 ns at ``core_rst_n``), and the top built on them from synthesis.
  Flat timing then passed in func mode at both corners; in shift mode it
  read -0.056 ns (slow) and -0.042 ns (fast) of hold at three and six
  ``u_beam_switch.sample`` registers, paths from the partitions' outputs that
  the top's sign-off holds untimed in that mode. The top's flow read
  -0.001 ns at ``u_port3/core_rst_n``.
- v2: v1's top again from its hold stage, with a ``sg13g2_buf_16`` beside the
  core reset's driver at the route stage. The multiplexer then took 0.222 ns
  (0.573 ns in R17). Sign-off's slack check (``--only slack``) read
  -0.056 ns at ``u_port3/core_rst_n``, one of 8,304 endpoints, and flat
  timing -0.028 ns at 13 of ``u_port3``'s registers, so the views and flat
  timing now agree within 0.03 ns on this path. The reset path still
  misses: 14 repeaters take 2.4 ns across the strip. Clocking the reset
  synchronizer earlier than the top's registers, or a faster trunk for the
  reset, is the next attempt.

Both flow changes are committed for the next build (commit 87ecf42).

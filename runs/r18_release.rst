======================================
R18 Release run of both levels
======================================

``make signoff NUM_THREADS=6`` was run on a clean clone of commit b2b8f6c,
with ``build/`` empty, from 17:22 to 20:11 UTC (2 hours 49 minutes). It built both
levels from synthesis, ran a whole ``signoff run --record`` of each, the own
checks, the scan check and shift simulation on the routed netlists, the pin
order and every hand-off view. Each figure below comes from this run unless
a trial is named.

Verdicts
========

.. code-block:: text

   agc_port   SIGNOFF PASS, 29 checks passed (not applicable: frozen, rebuilt, levels, faults, record)
   niwot_agc  SIGNOFF PASS, 30 checks passed (not applicable: frozen, rebuilt, faults, record)

- Partition: equal to R17 figure for figure, as its inputs did not change:
  setup +0.047 ns, hold +0.033 ns (func, fast), IR drop 0.33%, 51.6 mW on
  the workload, die 1,164,562 um2, 15,074 cells at synthesis and 20,314
  placed, 366,572 um2 of cells, coverage 99.4% of lines and 98.9% of
  branches, mutants 27 of 30 and 16 of 20 in control logic.
- Top: setup +0.109 ns (func, slow) and hold +0.066 ns (func, fast); the
  core reset's path to ``u_port3/core_rst_n``, R17's miss, is no longer
  among the worst. Drc (6,383 s), lvs, levels, electrical, ir (0.246% VDD,
  0.252% VSS), power (263.2 mW on the workload), bench, coverage (98.9% of
  lines, 98.3% of branches) and mutants (26 of 30, 17 of 20 in control
  logic) pass. 19,546 cells at synthesis, 31,589 placed, 507,794 um2 of
  cells.

The top's flow differs from R17's in four points, each shown by a trial
before this run (below): the partition's timing views carry the derates'
cost in their setup and hold values (commit 87ecf42), the route stage
buffers the core reset's driver (87ecf42), the clock tree stage clocks the
core reset synchronizer's last stage 0.3 ns ahead of the top's registers,
and the route stage's hold repair reads the partitions' delay arcs at an
early derate of 0.80 (be97c23). Commit b2b8f6c emptied ``signoff/pending``:
a pending row with nothing failing under it fails sign-off.

Flow figures
============

.. code-block:: text

   partition (slow)       as R17 (setup +0.047, hold +0.033 at sign-off)

   top (slow)
   tree                   register tree root: latest partition pin 0.633 ns late, 4 delay buffers
                          u_core_rst_sync.stage2: target 2.797 ns, arrival 2.750 ns (tree estimate;
                          the top's registers' mean less 0.3 ns)
                          scan clock groups 3.938 .. 4.004 ns; registers 3.588 .. 4.070 ns
                          (the reset stage leads in shift too)
   hold (shift)           -0.196 -> +0.228 (slow), +0.100 (fast), ports against 0.2 ns of extra margin
   route                  +0.135, overflow 0; 27 memory read data nets buffered at the pin;
                          reset driver buffer beside _21801_ (5 loads); partition arcs at 0.80 early
                          for the hold repair; 31,562 cells
   ECO                    -0.942 before; 78 repeaters and 99 cells resized, 13 for slew,
                          2 cells added, 325 nets rerouted, 0 violations
   final (scaled RC)      +0.109 (u_port3/eb_wait to u_lockstep.page_count)   +0.066 (fast)

Stage times of the top at six threads: placement 94 s, tree 118 s, route
640 s, detailed route 1,210 s, ECO 449 s.

Own checks
==========

.. code-block:: text

   Gray skew, slow and fast       17 of 17 and 17 of 17 (skew 0.412 ns and latest bit 2.607 ns slow,
                                  0.151 ns and 1.076 ns fast)
   four-state simulation          21 of 21
   flat timing                    80 of 80
       func slow core_clk setup +0.048 ns, hold +0.228 ns; func fast hold +0.056 ns
       shift hold +0.228 ns (slow), +0.047 ns (fast)
   clock targets                  45 of 45 (capture insertion 0.787 .. 0.832 ns, rx skew 0.410 .. 0.469 ns,
                                  core_clk insertion 4.257 ns at the top's registers and 4.130 .. 4.325 ns
                                  through the partitions, block core_clk skew 0.535 ns)
   floorplan targets              19 of 19
   scan check                     8 chains at each level, 2,757 and 3,685 scan flops
   scan shift simulation          16 of 16 chains, routed netlists
   pin order                      6 of 6
   hand-off views                 every view of both levels built (GDS, LEF, Liberty and SPEF at three corners, netlists, func and shift SDC)

Before and after, by class
==========================

.. code-block:: text

   class                          R17 (7e57fc7)                        R18 (b2b8f6c)
   top setup, sign-off            -0.151 ns, 1 endpoint                +0.109 ns
   top hold, sign-off             +0.013 ns (fast)                     +0.066 ns (fast)
   flat recovery, func slow       -0.356 ns, 269 endpoints             +0.048 ns (core_clk setup, all checks)
   flat hold, func fast           -0.007 ns, 3 endpoints               +0.056 ns
   flat hold, shift               +0.129 ns slow, +0.036 ns fast       +0.228 ns slow, +0.047 ns fast
   clock targets                  45 of 45, block skew 0.514 ns        45 of 45, block skew 0.535 ns
   electrical (both levels)       pass                                 pass
   IR drop, top                   0.22% / 0.22%                        0.246% / 0.252%
   top cells placed               31,489                               31,589

Trials before the run
=====================

Trial v3 is the top of R17's trial v2 (views with the derates' cost,
reset driver buffer) built again from v2's placement with the two changes
of commit be97c23, at eight threads from the route stage. It is not a
build of record.

- A first version led the reset stage by 0.4 ns and gave the registers
  behind the partitions' outputs 0.2 ns of hold uncertainty in the route
  stage's repair. The route stage read -0.476 ns at ``u_port3/core_rst_n``:
  the reset's removal checks at those registers fell under the repair's
  margin, and the repair put a 0.64 ns delay cell on the reset's trunk, and
  1,140 more cells elsewhere. The uncertainty reaches every check at a
  register, removal included, so the margin moved to the partitions' delay
  arcs (an early derate), and the lead to 0.3 ns, inside the removal
  checks' 0.31 ns at the fast corner (R17's trial v2).
- The second version is the flow of commit be97c23. Route stage +0.135 ns
  with 53 cells more than v2; sign-off's slack check (``--only slack``)
  read setup +0.109 ns and hold +0.066 ns, 42 of 42 items; flat timing
  passed 80 of 80; block core skew 0.535 ns. The release run's top came out
  equal to it in every stage report and in its netlist.
- Release run attempt C, a clean clone of be97c23, built the same top. Its
  sign-off failed the slack check alone, on the pending row of R17's setup
  miss, under which nothing failed any more; every other check of both
  levels passed, the own checks too. Commit b2b8f6c emptied the pending list,
  and this run started on it.

Known weaknesses
================

- Mutants that survive the bench: at the top 5 (``u_engine.x2_valid`` never
  reset), 10 (``u_beam_switch.access_busy`` stuck at 0), 15 (a lane clock
  multiplexer's test input inverted) and 32 (``gain_full`` stuck at 1), and
  in control logic 100, 107 and 108; in the partition 11, 13, 28, and in
  control logic 96, 99, 100 and 108 (``mutants`` notes of each level's
  sign-off log). The bars pass, but none of them has a test that answers it
  yet.
- In shift mode the partitions' views time no path out of a partition, so
  only flat timing times those paths there; the route stage's derate on the
  partitions' arcs is a margin for them, not a shift-mode view.
- A probe bench outside the repository, with three more core resets
  during traffic under the ``core_reset`` run's lane skews (up to 6 words)
  and ports at +/-100 ppm, saw port 2 fail to restart in nearly every case
  (``STATUS`` waiting for 3,000 cycles, its lanes between searching and
  holding the marker); ports 0, 1 and 3 ran. Whether the design or that
  bench is at fault is not known, and no test in the repository covers it.

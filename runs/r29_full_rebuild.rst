===============================================
R29 Full rebuild with the functional repairs
===============================================

Both levels were rebuilt with the functional repairs (R28), the Metal5
straps of the partition (R27) and release 1.2's flow so far, by
``make signoff`` on a clean clone, build folder empty, and signed off whole.

First attempt
=============

The first run, on commit 3a45171 at six threads, built both levels. The
partition's sign-off failed two checks:

.. code-block:: text

   SIGNOFF FAIL agc_port (not signed off): 27 passed; failed: lvs, slack
   hold/shift/fast_1p32V_m40C fail -0.020881 ns (at least 0),
     g_lane[3].u_eb.wr_drop$_DFFE_PN0P_/Q to g_lane[3].u_eb.u_drop_sync.stage1$_DFF_PN0_/D
   run error magic exited with -11: Switching to BOX tool.

The partition repaired shift-mode hold only at its hold stage, after the
clock tree, where the fast corner read +0.101 ns; routing took 0.12 ns of
it on this path. The top already repairs shift-mode hold again at global
route (``route_shift.tcl``), and the partition now does the same (commit
c8e3321). Magic stopped with a segmentation fault because the run was
started with ``HOME`` unset, which Magic does not survive; the second run
had ``HOME`` set to an empty folder. The top's sign-off was stopped with
the run.

Second run
==========

The clone was brought to commit c8e3321, the partition's databases from its
route stage on were removed, and ``make signoff`` was run again at seven
threads with ``HOME`` set to an empty folder. The partition was built again
from its route stage, and the top, whose stages read the partition's views,
from synthesis. The shift-mode repair at global route added 31 cells to the
partition and read its fast corner at +0.087 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - agc_port
     - niwot_agc
   * - Verdict
     - FAIL, 28 checks pass, ``slack`` fails
     - OPEN, 29 checks pass, ``levels`` open
   * - Setup, both modes, three corners (ns)
     - +0.051
     - +0.050
   * - Hold (ns)
     - -0.025 (shift, fast), func +0.051
     - +0.049
   * - Static IR drop, VDD / VSS
     - 0.259% / 0.274%
     - 0.324% / 0.258%
   * - Power, workload, typical corner (mW)
     - 51.6
     - 261.4 (block)
   * - Cell area (um2)
     - 369,323
     - 561,684
   * - Cells, synthesis / placed
     - 15,046 / 20,335
     - 19,793 / 32,756 (74,851 in all levels)
   * - Coverage, lines / branches
     - 99.43% / 98.86%
     - 99.38% / 98.94%
   * - Mutants, all / control
     - 29 of 30 / 16 of 20
     - 26 of 30 / 18 of 20
   * - Clock slew at typical (ps)
     - 49.6
     - 110.9
   * - drc, lvs
     - pass, pass
     - pass (1,318 s), pass

The partition's one miss is the same path as in the first attempt:

.. code-block:: text

   hold/shift/fast_1p32V_m40C fail -0.025305 ns (at least 0),
     g_lane[3].u_eb.wr_drop$_DFFE_PN0P_/Q to g_lane[3].u_eb.u_drop_sync.stage1$_DFF_PN0_/D

The repair at global route estimates wires from the routes saved in the
database and read this path 0.11 ns better than sign-off, so it left the
path alone. The top's ``levels`` check reads the partition's report, which
says FAIL, and stands open with the partition's row in ``signoff/pending``.

The project's own checks, run after both levels: Gray buses 17 of 17 at
each corner, four-state simulation 21 of 21, clock targets 48 of 48,
floorplan targets 21 of 21 (with the grid layers), scan links 30 of 30 and
91 of 91, scan shift through 16 of 16 chains, pin order 6 of 6. Flat timing
passed 79 of 80 and failed on the same miss across the block:

.. code-block:: text

   FAIL shift fast scan_clk hold: WNS -0.025 ns, TNS -0.101 ns, 4 failing endpoints,
     worst from scan_clk to u_port2/g_lane[3].u_eb.u_drop_sync.stage1$_DFF_PN0_/D

Stage times of the partition at seven threads: placement 32 s, tree 60 s,
global route 85 s, detailed route 237 s, ECO 66 s. Of the top: placement
113 s, tree 81 s, global route 169 s, detailed route 792 s, ECO 117 s. The
hand-off views were being written when this record was made.

Next
====

A hold pad on this path by an ECO on the routed partition, or a shift-mode
margin at global route for the lane write side's synchronizer inputs, which
the estimate reads too well. Either changes the partition, and the top must
then be built again on its views.

=========================================
R07 First whole sign-off of the partition
=========================================

The first whole ``signoff run`` of the partition was made on a routed
database of the partition RTL of commit 02aafb6, built by the flow scripts
before they were committed in 34b3d26 (setup WNS -0.038 ns and hold
+0.012 ns in the flow's own extraction). It passed lock, design, size, placement, antenna, grid,
electrical, parasitics, corners, routing, bench, exceptions, constrained,
power, coverage, ir, macros and gatesim, and failed as the following table
lists.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and fix
   * - drc, lvs
     - M1.b 422, NW.b1 32, pSD.c 32 and others at x 583..715, y 475..484;
       184 wires touching the accumulator's inner Metal1
     - cut_rows left five rows under the west accumulator's lower edge and
       fill cells went over its array; rows are now cut again against
       every halo (commit 34e8562)
   * - slack
     - setup -0.349 ns (u_gain_mul e3 -> e4); recovery -0.481 ns
       (core_rst_n -> u_rx_rst_sync); output hold -0.026 ns (beam_data);
       shift-mode hold -0.471 ns (rd_gray -> first synchronizer stage)
     - sign-off's maximum RC is the extraction rules' capacitance times
       1.12, which the flow did not use; shift-mode hold was not repaired
   * - equiv, rtl
     - scan_out and 2,665 registers differ
     - scan inserted after synthesis; [[inserted]] now says so
   * - crossings
     - 7,560 unlisted
     - [[crossing]] entries added; passes on its own since
   * - clocks
     - rx_clk_3 port skew 0.571 ns
     - lane capture registers clocked apart, now listed under
       [[timing.offset]]
   * - structure, sdc
     - lock-up latches not allowed; no partition port budgets
     - both added; pass on their own since

crossings, structure, clocks and sdc pass in a later run of those checks
alone (commit 13f5ad9 and after). The database is being rebuilt with the
row fix.

========================================
R08 Partition sign-off after the row fix
========================================

The partition was rebuilt on the RTL of commit d6df4b9 with the rows cut
again against every macro halo, and run through the whole ``signoff run``
(flow run 17; sign-off run of 19:52 to 20:15). 26 checks passed, among them
drc and lvs, which had failed in R07, and equiv, rtl, crossings, clocks,
sdc, gatesim, coverage and mutants. Three failed:

.. code-block:: text

   FAIL  slack        34 of 42 items passed
     recovery/func/slow  -0.353 ns  core_rst_n to g_lane[1].u_rx_rst_sync.stage2/RESET_B, 22 endpoints
     hold/func/fast      -0.004 ns  u_power.acc_b_wdata[16] to u_acc_ram B_DIN[16], 1 endpoint
     hold/shift/slow     -0.456 ns  g_lane[3].u_eb.rd_gray[1] to its first synchronizer stage, 25 endpoints
     removal/shift/slow  -0.153 ns  rx_rst_n_1 to g_lane[1].u_rx_rst_sync.stage1, 2 endpoints
   FAIL  electrical   18 of 19 items passed
     port_buffers: scan_out[7] has no buffer or pad
   ERROR record       runs/signoff.csv has no row for agc_port

The figures of the run are in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells, cell area
     - 20,156, 363,787 um2
   * - utilization
     - 61.1%
   * - wire length
     - 1,075,841 um
   * - power (workload, typical corner)
     - 51.5 mW, of which 17.5 mW in the SRAMs
   * - static IR drop
     - 0.32% (limit 1.5%)
   * - setup slack, func, slow / typical / fast
     - recovery -0.353 / +0.503 / +0.983 ns

The recovery path starts at the mean core_clk arrival (1.554 ns), adds the
4.0 ns input budget and 0.62 ns from the pin to the synchronizer, against
the 6.0 ns crossing bound less 0.211 ns of recovery. The budget was too
generous for a crossing into rx_clk: the top's own share, measured on its
placed database, is 3.3 ns from a reset synchronizer at the centre of the
strip to the farthest partition pin, so the partition's budget is to be cut
to 3.5 ns and the top's synchronizer placed at the centre. Shift-mode hold
and removal are not repaired by the flow, which repairs only the func mode.
These stand in ``signoff/pending`` with their figures.

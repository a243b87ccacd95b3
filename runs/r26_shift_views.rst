==============================================
R26 Shift-mode timing views of the partition
==============================================

Up to release 1.1 the partition's timing views were written in the
functional mode, with the partition's functional clocks, and timed none of
its pins in scan shift. The top's shift-mode hold repair read them with an
early derate of 0.80 on the partitions' arcs (design review C21), and 16
delay cells at the lane reset pins closed a removal miss that only flat
timing saw (R19). The partition now writes views of the shift mode at each
corner, one corner a session, from the shift SDC on the functional view's
SPEF of that corner (``agc_port_shift_{slow,typ,fast}.lib``). Each view has
171 input checks and 180 clock-to-output arcs on ``scan_clk``. The top's
hold stage and a second session after global route (``route_shift.tcl``)
repair shift-mode hold through them, and the derate and the fixed delay
cells are gone.

Runs
====

The trial top was built from commit 16fb1ac on main's partition build of
commit 0c2b9b5, at six threads. "Main flow" below is main's ``hold.tcl``
and ``route.tcl`` run on the trial's own tree-stage database.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Main flow
     - Trial (16fb1ac)
   * - Hold buffers at the hold stage
     - 76
     - 92
   * - Cells added for hold in the route stage
     - 16 delay cells and 20 hold buffers
     - 9, and 1 in the shift session
   * - Setup at global route, same tree-stage database (ns)
     - +0.052
     - +0.096
   * - Flat timing, func setup at the slow corner (ns)
     - +0.109 (R23)
     - +0.040
   * - Flat timing, shift hold slow / fast (ns)
     - fast +0.009 (R23)
     - +0.113 / +0.009
   * - ``rx_clk`` functional setup in the final report (ns)
     - about 3.4
     - 3.194 to 3.406
   * - Sign-off ``timing`` only, setup / hold (ns)
     - +0.073 / +0.082 (R23)
     - +0.056 / +0.080

Flat timing passed 80 of 80 on the trial.

Lane inputs
===========

A first version padded the lane data inputs (``rx_data_*``,
``rx_marker_*``) with 208 hold buffers, since the 0.2 ns port margin of the
shift-mode repair put all of them under the repair's own 0.1 ns margin.
Each of those inputs passes one port buffer to a partition pin and reads
+0.109 ns of shift hold at the fast corner before any repair. With the
port margin taken off but the route stage's 0.1 ns margin kept, the session
after global route put a delay cell (0.65 ns at the slow corner) on 20 of
them, which cut ``rx_clk_0`` and ``rx_clk_1`` functional setup at global
route from 3.397 and 3.182 ns to 2.840 and 2.815 ns. The lane data inputs
now take neither margin and are padded only for an outright miss. The lane
resets keep the 0.2 ns margin: the views read their removal at +0.066 ns
at the fast corner before repair, and the repair puts a delay cell on each
of the 16, now for the reason that the views give.

Not checked
===========

Flat shift hold at the fast corner stays +0.009 ns, now from ``rx_data_1``
into ``u_port0``'s lane 1 capture registers, which the views read at
+0.038 ns on the same extraction. The drop of flat functional setup from
+0.109 to +0.040 ns was not isolated, since main's top was not built
through final on the same partition. Sign-off still times the partitions
in shift mode through the functional views, since its configuration takes
one view a corner. Only the fast shift view went through ``make handoff``,
where it came out equal to the flow's view. The trial was not a clean
rebuild, and no own check but flat timing was run on it.

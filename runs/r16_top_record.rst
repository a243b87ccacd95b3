==============================
R16 Top of record on R14's views
==============================

The top was built from synthesis on R14's partition views, with the RTL of
commit f5c99fa (the three changes after the freeze), the flow of commit
238f94d and its ``scan_clk`` tree, at six threads (eight for the ECO).

.. code-block:: text

   stage (flow, slow)   setup WNS   hold WNS
   place                +0.642      (ideal clocks)
   tree and repair      +0.578      register tree root: 4 delay buffers (latest pin 0.599 ns late)
                                    scan clock groups 3.404 .. 3.469 ns, spread 0.197 ns
   global route         +0.087      +0.105, overflow 0, 31,295 cells
   detailed route       0 violations after two antenna rounds
   ECO, before          -1.152      +0.053   (detailed-route extraction, slow x1.12)
   ECO                  78 repeaters to buf_8, 95 cells sized, 9 memory-slew drivers,
                        337 nets rerouted, 3 antenna diodes, 0 violations
   final (scaled RC)    +0.115      +0.053 (fast), +0.323 (slow)

The first whole sign-off run on this build failed routing and parasitics:
two nets of the ``scan_clk`` chain ahead of ``u_port1`` were open and shorted
near (2,370, 781) um. The ECO's legalization had moved the buffer
``u_port1_scan_delay_216262`` by 4.3 um, and the stage rerouted only the
signal nets of moved cells, so the clock nets kept their old wires. The ECO
stage was run again from the same detailed route with clock nets included.
The trial top R15 had lost a net of the same chain in its ECO, which is now
explained by the same fault.

The whole ``signoff run`` (``--record``) on the rerouted database gave
SIGNOFF OPEN: 29 checks passed, among them slack (setup +0.115 ns, hold
+0.014 ns at the fast corner in shift mode), routing, parasitics, lvs, ir
(0.24% on VDD, 0.23% on VSS), levels, goals and drc, which took 135
minutes. Electrical is open on its pending row alone: 64.17 fF at
``u_histogram.g_bank[0].u_sram.u_macro/A_DOUT[12]`` against 64 fF. Bench,
coverage (98.9% of lines, 98.3% of branches) and mutants (26 of 30, 17 of 20
control) pass on the RTL of commit f5c99fa with the testbench's new checks.
Figures: 19,546 cells at synthesis, 31,332 placed, 503,901 um2 of cells,
264.0 mW on the workload.

Own checks on this database and R14's: flat timing 79 of 80 (the removal of
-0.022 ns at the fast corner in shift mode, 13 endpoints at ``u_port0``'s lane
reset synchronizers), clock targets 43 of 45 (capture insertion of lanes 0
and 1 of the partition at 0.938 and 0.918 ns against 0.9 ns), Gray skew 17
and 17 of 17, four-state simulation 21 of 21, floorplan targets 19 of 19,
scan check and scan shift simulation 16 of 16 chains on the routed netlists,
pin order 6 of 6, and ``make handoff`` built every view of both levels.

.. code-block:: text

   class           R12 (before)                      R14 and R16 (after)
   setup, top      -0.056 ns, 2 endpoints            +0.115 ns
   hold, top       +0.091 ns                          +0.014 ns (shift, fast)
   flat hold       -0.072 ns (func, fast)             +0.038 ns (func, fast)
   flat removal    -1.004 ns (shift, slow)            -0.022 ns (shift, fast), +0.084 ns hold (shift, slow)
   clock targets   44 of 45 (rx_clk_0 skew 0.501 ns)  43 of 45 (capture insertion, lanes 0 and 1)
   exceptions      by clock pair                      by launch and capture registers
   electrical      passes                             64.17 fF at one memory read data pin (pending)

Trial from R16's hold stage: memory read data buffers
======================================================

The one electrical miss is a histogram memory's read data net, 61.5 fF of
wire to its only register 300 um away, which global route estimated 27%
light. On a copy of R16's hold-stage database the route stage now puts a
``sg13g2_buf_4`` beside the pin of every memory read data net that reaches
further than 150 um (28 nets). After detailed route, ECO (-1.116 ns before,
77 repeaters to buf_8, 95 cells sized) and the final stage, the flow read
setup +0.065 ns and hold +0.052 ns, and the largest load on a memory read
data pin was under 30 fF against 64 fF. The change is in the flow of the
next build; this trial was not signed off.

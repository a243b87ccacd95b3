=====================================================
R30 Full rebuild with the shift-mode hold ECO stage
=====================================================

Both levels were rebuilt from a clean clone of commit 9ab9075, build folder
empty, by ``HOME=<empty folder> make signoff NUM_THREADS=7`` on the 15-core
build machine. The commit adds the ``eco_hold`` stage to R29's flow
(design review C41): on the routed database of each level it extracts
parasitics with the flow's own extraction, times shift mode at the fast
corner alone, pads every endpoint under 0.03 ns with hold buffers (the
top's lane data ports only for an outright miss), routes the change, and
extracts and times the result again, failing on any miss. The RTL,
constraints and the rest of the flow are R29's. The run took 1 hour
21 minutes; ``.ci/run`` on a second clean clone ran beside it for its
first 14 minutes.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - agc_port
     - niwot_agc
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (``levels`` reads the partition's PASS)
   * - Setup, both modes, three corners (ns)
     - +0.051
     - +0.050
   * - Hold, both modes, three corners (ns)
     - +0.051
     - +0.049
   * - Static IR drop, VDD / VSS
     - 0.259% / 0.274%
     - 0.324% / 0.258%
   * - Power, workload, typical corner (mW)
     - 51.6
     - 261.4 (block)
   * - Cell area (um2)
     - 369,339
     - 561,684
   * - Cells, synthesis / placed
     - 15,046 / 20,336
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
     - pass (734 s), pass
     - pass (1,263 s), pass

The partition's databases up to its ECO stage are those of R29: its route
report gives the same 20,300 cells and +0.133 ns, and the ECO stage read
the same path as R29's sign-off. The ``eco_hold`` stage's report:

.. code-block:: text

   design                           agc_port
   corner                           fast
   shift_hold_before_ns             -0.0253
   margin_ns                        0.03
   endpoints_under_margin           1
   added_cells                      1
   route_violations                 0

One ``sg13g2_dlygate4sd3_1`` went onto ``g_lane[3].u_eb.wr_drop``'s path
into its drop synchronizer, and the stage's check after a new extraction
read +0.0626 ns. That path crosses from the lane clock to ``core_clk``
under a ``set_max_delay`` of 6.0 ns, which the delay cell leaves met
(sign-off ``crossings`` and ``exceptions`` pass). The top's stage found no
endpoint under its margin (worst +0.0222 ns, on the exempt lane data
ports) and added nothing. Beside hold, the one cell moved the
partition's cell area by 16 um2 and its setup by 0.000006 ns; the top's
figures are R29's.

Own checks
==========

Run by ``make signoff`` after both levels, on the routed databases:

- Gray buses 17 of 17 at each corner: latest bit 2.321 ns and skew
  0.326 ns at the slow corner, 0.963 ns and 0.155 ns at the fast.
- Four-state simulation 21 of 21.
- Flat timing 80 of 80, both modes, slow and fast. Its worst setup is
  +0.026 ns (func, slow, ``core_clk``) and its worst hold +0.029 ns (shift,
  fast, into ``u_beam_switch.sample[77]``).
- Clock targets 48 of 48: ``core_clk`` insertion 4.096 ns at the top's
  registers and 4.092 to 4.266 ns through the partitions, skew 0.326 ns in
  the partition and 0.607 ns across the block; ``rx_clk`` insertion 1.269
  to 1.333 ns from the block pin and skew 0.416 to 0.433 ns; lane capture
  insertion 0.776 to 0.829 ns; ``scan_clk`` spread 0.873 ns (partition),
  0.483 ns (top) and 1.254 ns (block).
- Floorplan targets 21 of 21, scan links 30 of 30 and 91 of 91, scan shift
  through 16 of 16 chains, pin order 6 of 6. Every hand-off view was built.

Stage times
===========

At seven threads, in seconds. Partition: placement 32, tree 71, global
route 99, detailed route 346, ECO 96, ``eco_hold`` 108 with its two
extractions and check 18, final 20, timing views 70 to 87 a corner. Top:
placement 107, tree 78, global route 191, detailed route 788, ECO 124,
``eco_hold`` 10 with its extractions and check 32, final 35. The
partition's ``eco_hold`` time is mostly its incremental detailed route;
the top's, with nothing to add, is timing alone. Sign-off's longest checks
were the top's drc (1,263 s) and mutants (1,057 s).

The layout pictures ``agc_port_routed.png`` and ``niwot_agc_routed.png``
were made from this run's final databases (``flow/picture.tcl``,
``flow/picture.py``).

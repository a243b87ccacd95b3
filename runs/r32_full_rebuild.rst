================================================================
R32 Full rebuild with the restart gain write and the lane ECO
================================================================

Both levels were rebuilt from a clean clone of commit cee3389, build folder
empty, by ``HOME=<empty folder> make signoff NUM_THREADS=7`` on the 15-core
build machine. The commit holds R31's RTL (76eebd8, design review C42) and
the ECO step on each lane's capture window (68b524d, C43). The partition's
sign-off passed in that run. The top's sign-off was stopped there, because
the bench of cee3389 still let mutant 24 survive (record R31).

Commit 87ad85a changes only the top-level testbench: the run ``agc_host``
now starts each host gain write of its second pass at a set cycle, so that
it reaches its bus ahead of the engine's write of its pair by a lead that
steps through the whole pair period, from each port's engine pace fitted in
the first pass. On the mutated design of mutant 24 it fails
``s3_host_gain_write_wins`` with 12 of 72 host writes overwritten; on the
design it passes, with 67 of 67 host writes read back. Both levels' sign-off
was then run whole on 87ad85a against R32's build, each with ``--record``.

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
     - +0.058
     - +0.191
   * - Hold, both modes, three corners (ns)
     - +0.064
     - +0.030
   * - Static IR drop, VDD / VSS
     - 0.234% / 0.314%
     - 0.271% / 0.262%
   * - Power, workload, typical corner (mW)
     - 51.7
     - 262.7 (block)
   * - Cell area (um2)
     - 369,448
     - 565,073
   * - Cells, synthesis / placed
     - 15,061 / 20,354
     - 19,864 / 32,996 (74,922 in all levels)
   * - Coverage, lines / branches
     - 99.43% / 98.86%
     - 99.38% / 98.95%
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - Clock slew at typical (ps)
     - 71.7
     - 111.6
   * - drc, lvs
     - pass (884 s), pass
     - pass (1,359 s), pass

The partition's coverage and mutants also ran the partition testbench,
whose three restart cases pass. The bench's host write figures moved from
21 to 36 cycles (R30) to 22 to 44 cycles, since the timed writes now wait
for the engine's update of their pair.

The partition's ECO took ``lane_1_leaf_buffer_0`` from ``sg13g2_buf_8`` to
``sg13g2_buf_4``, exactly as on R31's routed database:

.. code-block:: text

   ECO lane rx_clk_1: skew 0.512 ns, capture insertion 0.830 ns
   ECO lane rx_clk_1: lane_1_leaf_buffer_0 sg13g2_buf_8 -> sg13g2_buf_4
   ECO lane rx_clk_1: skew 0.475 ns, capture insertion 0.827 ns

Its ``eco_hold`` stage found shift hold at +0.0772 ns and added nothing.
The top's ``eco_hold`` stage added 27 delay cells (shift hold -0.0289 ns
before), and its check read +0.0076 ns after, on the exempt lane data
ports (``rx_data_2`` into ``u_port0``).

Own checks
==========

Run by ``make signoff`` after both levels, on the routed databases:

- Gray buses 17 of 17 at each corner: latest bit 2.499 ns and skew
  0.809 ns at the slow corner, 1.045 ns and 0.336 ns at the fast.
- Four-state simulation 21 of 21.
- Flat timing 80 of 80, both modes, slow and fast. Its worst setup is
  +0.173 ns (func, slow, ``core_clk``) and its worst hold +0.011 ns (func,
  fast, into ``u_arbiter.port_rdata[125]``).
- Clock targets 48 of 48: ``core_clk`` insertion 4.740 ns at the top's
  registers and 4.634 to 4.735 ns through the partitions, skew 0.301 ns in
  the partition and 0.516 ns across the block; ``rx_clk`` insertion 1.259
  to 1.385 ns from the block pin and skew 0.406 to 0.474 ns; lane capture
  insertion 0.772 to 0.848 ns; ``scan_clk`` spread 0.761 ns (partition),
  0.545 ns (top) and 1.232 ns (block).
- Floorplan targets 21 of 21, scan links 30 of 30 and 91 of 91, scan shift
  through 16 of 16 chains, pin order 6 of 6. Every hand-off view was built.

Stage times
===========

At seven threads, in seconds. Partition: placement 35, tree 79, global
route 136, detailed route 326, ECO 115, ``eco_hold`` 6 with its
extractions and check 22, final 19, timing views 69 to 73 a corner. Top:
placement 122, tree 86, global route 237, detailed route 974, ECO 124,
``eco_hold`` 127 with its extractions and check 32, final 48. Sign-off's
longest checks were the top's drc (1,359 s) and mutants (1,116 s).

The layout pictures ``agc_port_routed.png`` and ``niwot_agc_routed.png``
were made from this run's final databases (``flow/picture.tcl``,
``flow/picture.py``).

Not covered
===========

- The top's sign-off of R32's own ``make signoff`` run was stopped, and
  its partition report was replaced by the run on 87ad85a; both levels'
  verdicts above are from 87ad85a, whose RTL, constraints and flow equal
  cee3389's.
- Flat timing's worst hold fell from R30's +0.029 ns (shift, fast) to
  +0.011 ns (func, fast), at a partition read word into the top's arbiter
  input. No repair reads flat timing.

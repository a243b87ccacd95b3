==========================================
R25 Leaf clock buffers of the top's tree
==========================================

Record R21 found all 476 leaf buffers of the top's clock tree to be
``sg13g2_buf_16``, 13.7 mW of the top's 22.2 mW of clock tree power. The
tree builder chose them itself: with no sink buffer given, it takes each
leaf to drive a wire across the whole core (about 5.8 mm here), accepts a
buffer only if 1% of its load limit covers that wire, and falls back to the
largest when none does.

.. code-block:: text

   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.

Sizing
======

The 452 leaf nets of the tree builder's clusters at the tree stage of
commit 0c2b9b5 each carry 8 clock pins of 3.0 fF and their wire: 45 fF at
the median, 56 fF at the 90th percentile and 79 fF at most (typical
corner). The nets reach past the 100 µm cluster diameter, 101 µm at the
median and up to 293 µm, so the load was taken as measured. At 80 fF,
``sg13g2_buf_2`` gives a slew of 171 ps and ``sg13g2_buf_4`` 96 ps, against
the 150 ps limit at clock pins, so the flow now gives the tree builder
``sg13g2_buf_4`` as its sink buffer (``cts_sink_buffer``, top only).

The smaller leaves moved the tree's taps, and two fixes in ``cts.tcl``
followed. The core reset synchronizer's last stage swung between taps
0.2 ns apart and landed 0.165 ns early, and hold repair then put a 0.62 ns
delay cell on the reset trunk (setup -0.449 ns after the tree, at
``u_port2/core_rst_n``). The early registers now get a leaf buffer of their
own, and a group still outside the 0.04 ns tolerance after the correction
rounds goes back to the taps of its closest round.

Results
=======

Both tree-stage builds started from the same placement (byte-identical
databases) and used the default activity for the tree's power. The final
build is commit 6c55ccb, at four threads, on a copy of main's partition
build. The following table compares them.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before (0c2b9b5)
     - After (6c55ccb)
   * - Cluster leaves
     - 452 × ``sg13g2_buf_16``
     - 452 × ``sg13g2_buf_4``
   * - Tree power at the tree stage, typical (mW)
     - 11.96
     - 7.51
   * - Leaf clock-pin slew at the tree stage, median / max (ps)
     - 26 / 42
     - 60 / 93
   * - ``core_clk`` skew at the tree stage, slow / fast (ns)
     - 0.530 / 0.250
     - 0.477 / 0.201
   * - Setup / hold after the tree (ns)
     - +0.084 / +0.044
     - +0.052 / +0.047
   * - Sign-off clocks: worst clock-pin slew, typical (ps)
     - not run
     - 111.6 (limit 150)
   * - Sign-off setup / hold (ns)
     - +0.073 / +0.082 (R23)
     - +0.086 / +0.071
   * - Top clock tree power, workload (mW)
     - 22.2 (R21)
     - 13.4
   * - Top's own power, workload (mW)
     - 59.8 (R23)
     - 51.4
   * - Block power, workload (mW)
     - 267.04 (R23); 262.79 (R21)
     - 258.685

Sign-off's ``power``, ``clocks`` and ``slack`` checks passed on the final
build (20, 13 and 42 items), and the clock targets check passed 48 of 48
(block ``core_clk`` skew 0.588 ns, top ``scan_clk`` 0.528 ns, block
``scan_clk`` 1.291 ns). ``make power-breakdown`` passed at both levels.
The saving is 8.8 mW of the top's clock tree against R21, and 8.4 mW of
the block against R23.

Not checked
===========

The full sign-off of the top, flat timing and the project's other checks
were not run on this build; the integrated build of record R24 runs them.
The ``buf_4`` leaves reach 152 ps at the slow corner, where sign-off
limits no clock slew. Two of the top's groups end outside the 0.04 ns
tolerance (the reset synchronizer at 0.047 ns, histogram bank 0 at
0.072 ns). The partition's 415 leaves are still ``sg13g2_buf_16``, 6.24 mW
a partition, which needs a partition rebuild and its sign-off.

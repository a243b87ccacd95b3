===================================
R04 Partition clock trees
===================================

The first clock tree of the partition (TritonCTS with clusters of 8, a
60 um cluster diameter and buffers every 100 um) gave core_clk 1.540 to
2.129 ns at the slow corner, a skew of 0.589 ns against 0.6 ns, and put the
lane capture registers at 1.20 to 1.44 ns, against a target below about
0.9 ns for the 1.0 ns hold window of the lane data.

.. code-block:: text

   core_clk at slow 1.540 .. 2.129 ns, skew 0.589
   lane capture registers 1.20 .. 1.44 ns (target below about 0.9)
   capture hold at slow -0.177 ns before repair

Two causes were found. The obstruction-aware H-tree detoured round the
two macro rows, and the tree builder balanced each lane's ungated capture
branch against the entry registers behind the clock gates by adding three
or four delay buffers on it. Options were judged on core_clk skew, about
20 s a run:

.. list-table::
   :header-rows: 1

   * - Options
     - core_clk latency (ns)
     - Skew (ns)
   * - clusters of 8, diameter 60, buffers every 100 um
     - 1.504 .. 2.095
     - 0.591
   * - without obstruction awareness
     - 1.546 .. 1.792
     - 0.246
   * - diameter 100
     - 1.487 .. 1.775
     - 0.288
   * - buffers every 200 um
     - 1.226 .. 1.637
     - 0.411
   * - all three
     - 1.105 .. 1.314
     - 0.210

The last row was taken. flow/cts.tcl then moves three groups off their leaf
nets onto the tree buffer whose arrival is nearest their target: the SRAM
clock pins 0.3 to 0.5 ns ahead of the registers at their pins, the lane
capture registers early, and the beam output registers at or after the
mean. After the repair session (slow and fast corners, 0.05 ns hold
margin):

.. code-block:: text

   memory leads            0.441 .. 0.454 ns (fast 0.21 .. 0.23)
   lane capture            0.811 .. 0.873 ns
   beam output registers   1.299 .. 1.397 ns against a mean of 1.268
   core_clk                1.105 .. 1.397 ns, skew 0.292
   rx_clk skew             0.480 / 0.570 / 0.476 / 0.576 ns
   setup WNS +0.178, hold WNS +0.041, 238 hold buffers

The rx_clk skew of lanes 1 and 3 is over the 0.5 ns target, because the
gated entry registers reach 1.38 to 1.44 ns while the capture registers
are held below 0.85 ns. This is open.

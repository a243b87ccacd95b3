========================================
R14 Partition with its scan clock tree
========================================

In shift mode every register of the partition is clocked by ``scan_clk``
through one of its five clock multiplexers. Placement's repair had buffered
``scan_clk`` as a signal: on R13 it reached the core multiplexer's test input
at 0.72 ns and the four lane multiplexers' at 2.00 to 2.08 ns, so the
partition's registers saw ``scan_clk`` over a spread of 1.62 ns (placement
estimate). The flow now holds the net against placement's repair and builds
it at the tree stage: a driver beside each multiplexer test input, one
repeater, and ``sg13g2_buf_2`` chains until the five groups of registers meet
a common shift-mode target. The top builds its own ``scan_clk`` the same way
(record R16). The partition was rebuilt from synthesis on the flow of commit
810adb1, whose antenna repair may place diodes on held nets: the router had
refused one on the new tree (ODB-0373).

.. code-block:: text

   scan clock registers: 1.414 .. 1.971, mean 1.819     (tree stage, slow)
   scan clock skew across the block: 0.556              (was 1.616 at placement)
   shift hold before repair -1.201 -> -0.040 ns; after repair +0.193 (slow), +0.102 (fast)

   stage (flow, slow)   setup WNS   hold WNS
   global route         -0.191      overflow 0
   ECO                  -0.424 -> +0.092; 2 cells sized
   final (scaled RC)    +0.125      +0.038 (fast), +0.137 (slow)

   lane capture groups  0.823 .. 0.893 ns;  rx_clk_N skew 0.419 0.412 0.440 0.414
   core_clk             1.334 .. 1.562 ns, skew 0.228; memory leads 0.382 .. 0.418

The whole ``signoff run`` (``--record``) gave SIGNOFF PASS with 29 checks
passed: setup slack +0.103 ns, hold slack +0.038 ns, 51.8 mW on the
workload, die 1,164,560 um2. Sign-off read setup 22 ps worse than the flow's
final report, on a ``u_deskew.pre_slot`` path. The Gray-pointer check gives
at most 0.481 ns of bit skew and 2.674 ns for the latest bit at the slow
corner, 0.172 ns and 1.100 ns at the fast corner (17 of 17 items at each).

This is the partition of record. The top of record R16 is built on its
views.

==============================================================
R31 Gain write against a restart at slot 0, and its rebuild
==============================================================

Fault
=====

A restart, with no port running and a waiting port joinable, can read
slot 0 in the cycle right after a read of slot 0 (specification, sections
5.3 and 5.4). The partition held a port B write of the word being read for
one read only, on the rule that the next edge reads another slot. A host
or engine write of gain word 0 that met the first read therefore went to
port B at the same edge as the restart's port A read of word 0, where the
kit's two-port macro leaves the read undefined (design review C42).

The partition testbench (``make port-bench``) drives the case at the
partition ports: a write of gain word 0 after edge n, a read of slot 0
after edge n+1 and the restart's read of slot 0 after edge n+2, with this
port joining. On commit 33da495 the run stops at the restart read:

.. code-block:: text

   CHECK write_with_first_read: gain word 0 reads back the old gain PASS
   [3367000] %Error: memory_port.sv:194: Assertion failed in agc_port_tb.dut.u_mem_port.g_check[0].gain_port_collision: 'assert' failed.

With a higher error limit the same edge also fails ``g_check[1]``, and
nothing else fails. The testbench's own sample and read-back checks pass
on that RTL, since the memory model gives a read that meets a write of its
word the old data.

Fix
===

Commit 76eebd8. The partition holds a gain write as long as port A reads
its address at the coming edge. Two reads of one slot in a row come only
from a read of slot 0 and a restart, because a joining port counts as
running for three cycles, so the hold lasts two cycles at most
(assertion ``held_two_cycles_at_most``). The arbiter's one idle cycle after
a write rested on the one-cycle hold, so a write is now followed by two
idle cycles (assertion ``write_gap_second``), and the held write meets no
request (``held_write_alone``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case of the partition testbench
     - 33da495
     - 76eebd8
   * - Write with the first read of slot 0
     - ``gain_port_collision`` fails
     - held 2 cycles, 7 of 7 checks pass
   * - Write one cycle earlier
     - not reached
     - held 0 cycles, join sample at the new gain
   * - Write one cycle later
     - not reached
     - held 1 cycle, 7 of 7 checks pass
   * - Three reads of slot 0 (a demonstration input the top never gives)
     - not run
     - ``held_two_cycles_at_most`` fails

The top's bench passes 33 of 33 items on 76eebd8. The engine's pace went
from 22.3 to 23.5 cycles per pair, and the host gain writes of ``agc_host``
from 21 to 36 cycles to 23 to 38 cycles.

Rebuild
=======

``make signoff NUM_THREADS=7`` on a clean clone of 76eebd8, build folder
empty, 15-core build machine.

- ``agc_port``: SIGNOFF PASS, 29 checks, setup +0.058 ns and hold
  +0.064 ns, 20,354 placed cells, mutants 29 of 30 and 17 of 20.
- ``niwot_agc``: SIGNOFF FAIL on ``mutants``, 25 of 30 against 26 of 30
  (control 18 of 20); every other check passed, with setup +0.191 ns and
  hold +0.030 ns. Its ``eco_hold`` stage added 22 delay cells (shift hold
  -0.0289 ns before).
- Own checks: clock targets 47 of 48, every other check whole.

.. code-block:: text

   FAIL agc_port rx_clk_1 skew 0.512 ns (limit 0.5)
   47 passed, 1 failed

The new survivor is the top's
``mem_arbiter.sv: '!(csr_we && rmw_active[p])' stuck at 1``, a host write
no longer held during the engine's read, update and write of a pair. The
bench run ``agc_host`` had caught it in R30 (``s3_host_gain_write_wins``),
but with the second idle cycle its host writes no longer fell inside an
update. The run's host writes were aimed again (record R32).

Lane 1's gated elastic-buffer registers came out at 1.215 to 1.258 ns after
routing, against 1.159 to 1.212 ns in R30, from more wire on the entry
gates' nets (the root net of the gates 0.133 pF against 0.084 pF). Its
capture target was already at the tree stage's 0.82 ns cap, and one of its
two capture leaf buffers arrived at 0.746 ns. The ECO on the routed database
now sizes the earliest capture leaf buffer down a step while a lane's skew
is over 0.47 ns and keeps the step only while the capture insertion stays
under 0.87 ns (commit 68b524d, design review C43). Run on R31's routed
partition it took ``lane_1_leaf_buffer_0`` from ``sg13g2_buf_8`` to
``sg13g2_buf_4``:

.. code-block:: text

   ECO lane rx_clk_1: skew 0.512 ns, capture insertion 0.830 ns
   ECO lane rx_clk_1: lane_1_leaf_buffer_0 sg13g2_buf_8 -> sg13g2_buf_4
   ECO lane rx_clk_1: skew 0.475 ns, capture insertion 0.827 ns

A second step, on the other leaf buffer, would have taken the capture
insertion to 0.916 ns, so the stage stopped at 0.475 ns. The other lanes
read 0.406 to 0.434 ns and were left.

Not covered
===========

- The case is arranged at the partition ports only, with one port at one
  rate and 0 to 2 words of lane skew. No top-level run arranges it.
- The bound of two held cycles rests on the lockstep rule and on the
  assertion, not on a proof.

======================================
R19 Release run, flat timing one short
======================================

``make signoff NUM_THREADS=6`` was run on a clean clone of commit edabd6c,
with ``build/`` empty, on the 15-core build machine, from 03:34 UTC, and
took 5,460 s. The partition's sign-off ended at 04:06 and the top's at
04:54. ``make`` exited with status 2, because the own checks failed on
flat timing. Every change
of release 1.1 but the last is in it (record R20 lists them).

Verdicts
========

.. code-block:: text

   agc_port   SIGNOFF PASS, 29 checks passed (not applicable: frozen, rebuilt, levels, faults, record)
   niwot_agc  SIGNOFF PASS, 30 checks passed (not applicable: frozen, rebuilt, faults, record)

- Partition: setup +0.127 ns, hold +0.049 ns, 51.5 mW, 15,055 cells at
  synthesis, drc in 878 s.
- Top: setup +0.063 ns, hold +0.051 ns, 262.8 mW, drc in 1,149 s with the
  trimmed fill (its slowest deck, ``extra0``, 839 s), against 6,383 s in
  R18.

Own checks
==========

Every own check passed but flat timing, which read 79 of 80:

.. code-block:: text

   FAIL shift fast scan_clk hold: WNS -0.011 ns, TNS -0.021 ns, 2 failing endpoints,
        worst from scan_clk to u_port0/g_lane[2].u_rx_rst_sync.stage1$_DFF_PN0_/RESET_B

Both failing endpoints are removal checks of lane 2's reset synchronizer in
``u_port0``, from the port ``rx_rst_n_2``:

.. code-block:: text

   Startpoint: rx_rst_n_2 (input port clocked by scan_clk)
   Endpoint: u_port0/g_lane[2].u_rx_rst_sync.stage2$_DFF_PN0_
             (removal check against rising-edge clock scan_clk)
      1.710   input external delay (mean scan_clk arrival of the top)
      1.926   data arrival time
      1.952   capture clock at the register, inside u_port0
      1.936   data required time
     -0.011   slack (VIOLATED)

In shift mode the top times its inputs from its mean ``scan_clk`` arrival,
and the lanes' registers inside the partitions are clocked up to 0.25 ns
later. The partitions' timing views are written in the functional mode,
where the lane resets are asynchronous, so neither the top's repairs nor
its sign-off see these removal checks; only flat timing does. R18 had
passed them by 0.047 ns, and the rebuilt partition's lane clocks moved.

The fix, commit 7123497, puts a delay cell (``sg13g2_dlygate4sd3_1``)
beside each of the 16 partition lane reset pins in the top's route stage.
The pins are asynchronous in the functional mode, bounded by a 6 ns maximum
delay, so the cells cost no functional margin. R20 is the release run on
that commit.

==========================================
R27 Metal5 straps in the partition's grid
==========================================

The partition's grid had Metal1 rails and TopMetal1 straps joined by via
stacks two cuts wide, and Metal5 straps only over the memories, against the
requirements' grid on Metal5 and TopMetal1 (specification, section 11.4).
The power grid stage now adds Metal5 straps over the logic: 1.6 µm wide,
one VDD and one VSS in the middle of two adjacent rows, every 75.6 µm, each
joined to the TopMetal1 straps where they cross.

First attempt
=============

With the straps centred 0.4 µm off the middle of their rows, 0.07 µm from
the next Metal1 rail, pdngen could not place the rails' via stacks beside
them and stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (12.0000, 41.3600) - (1618.0800, 60.7000) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

The straps were off centre because pdngen's offset gives a strap's centre,
not its edge. Centred in their rows, the straps stand 0.87 µm clear of the
rails on each side, and the stage passed ``check_power_grid`` on both nets.

Run
===

The partition was built to its views from commit 3690e01 at eight threads
(15 minutes) and signed off whole at six threads (``signoff run
signoff/agc_port.toml``, 15 minutes). Every check passed but ``record``,
which fails on any figure that differs from ``runs/signoff.csv`` in a run
without ``--record``. The RTL was release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R20 (release 1.1)
     - R27
   * - Static IR drop, VSS / VDD
     - 0.31%
     - 0.318% / 0.210%
   * - Setup / hold, both modes, three corners (ns)
     - +0.127 / +0.049
     - +0.153 / +0.057
   * - Cell area (um2)
     - 366,286
     - 369,263
   * - Power, workload, typical corner (mW)
     - 51.5
     - 51.8
   * - DRC
     - 0
     - 0

The drop hardly moves. The worst VSS point (3.81 mV, at 888.9, 566.8 µm)
lies on a Metal1 rail between two TopMetal1 straps 75.6 µm apart. The
Metal5 straps run parallel to the rails and join only TopMetal1, so they
carry current between TopMetal1 straps but shorten no rail's path to one.

Top on this partition
=====================

The top was built on this partition's views from the same commit at four
threads (39 minutes), with release 1.1's RTL, and its sign-off was run
without the function checks and drc. Placement read -0.442 ns on 18
endpoints of the register block's read data (``u_csr.xfer_rdata``), against
+0.194 ns on the partition views of R24. The tree stage closed it to
-0.066 ns, global route read -0.031 ns and no overflow, and the ECO took
setup from -0.158 ns to +0.063 ns, with hold +0.078 ns. Every check run
passed but ``levels``, which reads this partition's report and its failed
``record``: slack, clocks (110.1 ps), electrical, crossings, lvs, ir
(0.321%) and the rest, 18 checks. Block power was 261.9 mW.

Grid layers check
=================

The floorplan targets check (``checks/floorplan_targets.tcl``) now counts,
for each supply net, the straps on Metal5 and on TopMetal1 that run over the
logic, clear of the memories. On the stage database of this build it passed
with 7 and 3 (VDD) and 5 and 2 (VSS). On a copy of the same database with
the 54 long Metal5 shapes removed it failed:

.. code-block:: text

   FAIL VDD straps over the logic: 0 on Metal5, 3 on TopMetal1 (planned both)
   FAIL VSS straps over the logic: 0 on Metal5, 2 on TopMetal1 (planned both)

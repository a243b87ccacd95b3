==================================================
R06 Partition global route: the corridor widened
==================================================

The first global route of the partition, with the plan's 80 um corridor
between the two accumulators, overflowed over the macro rows.

.. code-block:: text

   GRT-0115 total overflow 2590 (Metal2 598, Metal3 196, Metal4 1360, Metal5 436)
   every marker over the two macro rows (y 400 .. 700); 1849 of 2458 vertical

The SRAM abstracts block Metal1 to Metal4, so wires between the north band
and the bands south of the macros cross row A only through the corridor,
about 200 tracks after the layer adjustments. The corridor was widened to
200 um, which makes the partition 1630.08 x 710.64 um at the same 52%
starting utilization and the top 480 um wider. The same run found scan_en
reaching 2,789 pins unbuffered, since repair_design skips nets under case
analysis; placement now lifts the case analysis of scan_en and test_mode
around repair_design.

.. code-block:: text

   place          core_clk WNS +0.128
   tree, repair   setup +0.099, hold +0.034
   global route   overflow 0, setup -0.064, hold +0.047, 19,554 cells, 60.3%

This departs from the plan's floorplan and is listed in the design review's
table of later changes.

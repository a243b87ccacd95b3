=====================
Niwot-AGC run records
=====================

1 Run table
===========

Each run below was made from the commit it names, on the 15-core build
machine with four threads a run. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV derates and the specification's uncertainty,
from the project's func SDC; before the clock tree it uses ideal clocks and
estimated wire parasitics. Hold before the clock tree is for information
only, since hold is repaired after the tree. Area is the standard-cell area
without macros.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 10 10 10 10 8 8 12

   * - Run
     - Commit
     - Design, stage
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - R01
     - 02aafb6
     - agc_port, synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,222
     - 245,691
   * - R02
     - dcba690
     - niwot_agc, placement
     - -0.514
     - -75.1
     - not repaired
     - n/a
     - n/a
     - 23,058
     - 361,830
   * - R03
     - b72650d
     - agc_port, placement
     - +0.032
     - 0.000
     - -0.643 (ideal clocks)
     - n/a
     - n/a
     - 17,960
     - 312,694
   * - R04
     - b72650d
     - niwot_agc, placement
     - -0.028
     - -0.028
     - -0.315 (ideal clocks)
     - n/a
     - n/a
     - 22,831
     - 357,684

2 Records
=========

The records below describe the runs that decided something, in the order
they were made.

- `R01 First synthesis and elastic-buffer depth <r01_first_synthesis.rst>`_
- `R02 Top placement misses on the readiness path <r02_top_placement.rst>`_
- `R03 Partition placement <r03_partition_placement.rst>`_

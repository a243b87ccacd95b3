=========================================
R24 The top's strip from its data flow
=========================================

Release 1.1's top is 6,650.32 × 1,314.42 µm (8.74 mm²). Its 550 µm strip
held the logic in the middle third, under the histogram banks and the map
memory, which stood on the centre line (record R20's picture). The strip
was planned again from its data flow (specification, section 11.3), and
its height was taken from the trials below. Every trial was built from the
placement on, at four threads, on the 15-core build machine, from the
synthesized top and the partition views of commit 0c2b9b5, and then routed
globally with the route stage's layers and reserves but without its
repairs (``make congestion_place.png``, ``flow/congestion.tcl``).

Trials
======

Each trial changed one thing against the one before it, as the following
table gives. Setup is at placement, at the slow corner with the extracted
RC estimates; release 1.1's 550 µm strip reads -0.098 ns there on the same
flow (record R22, trial T2), and the clock tree stage's repair closes it.

.. list-table::
   :header-rows: 1
   :widths: 9 9 26 11 11 12 11 11

   * - Trial
     - Strip (µm)
     - Change
     - Density
     - Setup (ns)
     - Overflow
     - Wire (m)
     - Cell area (µm²)
   * - s350
     - 350
     - Histogram banks at the east end, map on the centre line, density
       from the cell area over 75% of the rows
     - 0.23
     - -2.907
     - 28,330
     - 6.70
     - 585,966
   * - t350
     - 350
     - As s350, at release 1.1's density; second repair pass at placement
     - 0.60
     - -0.002
     - 41
     - 4.92
     - 497,675
   * - t300
     - 300
     - As t350
     - 0.60
     - -0.150
     - 8,430
     - 5.71
     - 505,962
   * - v350
     - 350
     - Map memory beside the banks at the east end
     - 0.45
     - -0.038
     - 0
     - 4.20
     - 512,044
   * - v325
     - 325
     - As v350
     - 0.45
     - -0.406
     - 0
     - 4.50
     - 518,165
   * - v300
     - 300
     - As v350
     - 0.45
     - -0.268
     - 1,026
     - 5.13
     - 520,326

Spread thin (s350), the logic filled the rows south of the partitions and
the channels, and its nets then crossed the partitions north and south on
TopMetal1, the only layer over them: most of the overflow is vertical, over
the partitions. The engine's control fanned out across the strip and
missed by 2.9 ns (``u_engine.state[0]`` to ``u_engine.job_issued[7]``).
Packed at 0.60 (t350), the centre's own wiring left no horizontal track in
two columns of gcells west of the centre, and the map memory took the
tracks of a third, below it:

.. code-block:: text

   overflow_h 2772.0000 828.0000 2779.2000 835.2000
   overflow_h 3247.2000 784.8000 3254.4000 792.0000
   Metal3 ... 1 /  0 / 15     Metal5 ... 1 /  0 / 26

With the map beside the banks and the logic at 0.45 (v350), global route
has no overflow. At 300 µm (v300) it overflows by 1,026, in columns over
``u_port1`` just west of the centre, where the buses of both western
partitions meet the shared logic, so the horizontal tracks set the limit
there. At 325 µm the logic spreads wider at the same density and the read
multiplexer of the control and status registers misses by 0.406 ns
(``u_csr.command_we`` to ``u_csr.xfer_rdata[13]``); 350 µm is the smallest
height of the three that meets both conditions.

Every register that a partition's pins reach directly stands above that
partition in each trial at 0.45 (``make port_placement.txt``): 266 of 266
at 350 µm, and 1,294 of the other 1,328 such cells.

The pictures show the placed cells (flops orange, other cells blue) and
the overflowed gcells (red horizontal, blue vertical):
``r24_strip_350.png``, ``r24_strip_325.png``, ``r24_strip_300.png``,
``r24_strip_350_packed.png`` and ``r24_strip_350_spread.png``.

.. image:: r24_strip_350.png

.. image:: r24_strip_300.png

The 350 µm build
================

BUILD350

Not checked
===========

One placement was made at each height, so a second seed could move the
limit between 325 and 350 µm (design review F5). Trial s350 ran before the
second repair pass at placement, and its figure includes 17 slew misses
that the pass removes. The partition of these trials was built on the flow
of commit 0c2b9b5, without the second repair pass at placement.

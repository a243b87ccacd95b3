============================================
R01 First synthesis and elastic-buffer depth
============================================

The partition was synthesized at full size as soon as its RTL was
complete (commit 02aafb6), with ``EB_DEPTH`` at its default of 24. Yosys
mapped it to the kit's slow Liberty.

.. code-block:: text

   design                       agc_port
   cells_without_buffers        14222
   cell_area_um2                245691.1
   buffers                      829
   macros_and_blocks            4
   macro_area_um2               307574.4

With tie cells the floorplan holds 16,276 cells, and 2,693 flip-flops
become scan flip-flops. The outline follows from these figures: the width
is set by macro row A (two 702.8 um accumulators and the 80 um corridor),
and the height by 52% utilization of cells and macros over the core,
which gives 1510.08 x 767.34 um against the first plan of 1,510 x 800 um.

The depth was then chosen among the accepted 16 to 24 words. The
elastic-buffer analysis in the specification needs about 23 words for the
30,000-cycle case (6 words of skew, one port at +200 ppm and one at
-200 ppm). A unit-level run of the lane logic with four ports confirmed
it: depth 22 refused a write at cycle 27,063 and depth 23 at cycle
29,837, while depth 24 passed with a peak of 23 words on 12 seeds.
Only 24 passes, so ``EB_DEPTH`` stays 24, and the partition is at its
planned size of about 16,000 cells without any change.

The top synthesized to 16,899 cells without buffers, against the plan's
estimate of 12,000. The AGC engine (about 5,400 cells, with its eight
result buffers), the histogram (about 3,800, with 512 first-touch flags
and the forwarding path) and the beam switch (about 1,300) account for
most of it. The specification now gives the measured size; nothing was
added or removed to move it.

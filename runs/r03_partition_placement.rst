=======================
R03 Partition placement
=======================

The partition (commit b72650d) placed with positive slack at the slow
corner, with scan flip-flops, clock gates, 5% OCV and the specification's
uncertainty.

.. code-block:: text

   cells                            17960
   cell_area_um2                    312693.7
   utilization_pct                  56.6
   core_clk_wns_ns                  0.032
   core_clk_worst_from              g_lane[3].u_eb.g_wr_gray_sync[4].u_wr_gray_sync.stage2
   core_clk_worst_to                g_lane[3].u_eb.rd_count[1]
   rx_clk_0_wns_ns                  2.667

The worst path decodes the synchronized Gray write pointer, computes the
fill and decides the pop in one cycle, about 30 logic levels. It meets
only after timing repair (-0.406 ns before it), so it is the first
candidate for a register if clock-tree skew takes the margin.

A check of the floorplan targets on this database found 5 rows and 24
cells inside the 10 um keep-out of the west accumulator; two rows run
under the macro's lower edge. This is open.

.. image:: agc_port_place.png
   :width: 100%

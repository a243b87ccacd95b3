# ============================================================================
# niwot_agc.tcl : top-level settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set top_module niwot_agc
set rtl_files [concat \
  rtl/niwot_pkg.sv \
  [lsort [glob rtl/wrap/*.sv]] \
  [lsort [glob rtl/top/*.sv]]]
set macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}
set blocks {agc_port}
set abc_period_ps 7142

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die from the partition outline: four in a row with channels between them
set partition_master agc_port
set channel          30.0
set edge_space       20.0
set strip_height     350.0
set core_margin      10.0

# Scan
set scan_chains      8
set scan_flop        sg13g2_sdfrbpq_1

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set histogram_master     RM_IHPSG13_2P_256x32_c2_bm_bist
set histogram_bank0_path {u_histogram.g_bank[0].}
set histogram_bank1_path {u_histogram.g_bank[1].}
set map_master           RM_IHPSG13_1P_256x16_c2_bm_bist
set map_path             {u_beam_switch.u_map.}
set memory_gap           60.0
set macro_halo           {15.0 10.0}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Lanes and beams sit over their partition's pins; the rest from the table
set aligned_pattern {^(rx_clk|rx_rst_n|rx_data|rx_marker|beam_data|beam_valid|beam_frame)_}
set pin_tables      {flow/pins/niwot_agc.north.csv}
set pin_layer_v     Metal2
set pin_pitch       2.88

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.44
set strap_tm1_width   4.0
set strap_tm1_pitch   75.6
set strap_tm2_width   6.0
set strap_tm2_pitch   75.6
set macro_strap_width 2.2
set macro_strap_pitch 20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set min_route_layer  Metal2
set max_route_layer  TopMetal1
set place_density    0.60

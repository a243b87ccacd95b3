# ============================================================================
# agc_port.tcl : port partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set top_module agc_port
set rtl_files [concat \
  rtl/niwot_pkg.sv \
  [lsort [glob rtl/wrap/*.sv]] \
  [lsort [glob rtl/port/*.sv]]]
set macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}
set blocks {}
set abc_period_ps 7142

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Width follows macro row A, height follows the synthesized area
set utilization      0.52
set core_margin      12.0
set corridor         80.0
set band_heights     {north 100.0 row_a 137.0 row_b 137.0 datapath 200.0 lane 200.0}
set planned_outline  {1510.0 800.0}

# Scan
set scan_chains      8
set scan_flop        sg13g2_sdfrbpq_1

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Even parity west, odd parity east
set accumulator_master RM_IHPSG13_2P_256x32_c2_bm_bist
set gain_master        RM_IHPSG13_2P_256x16_c2_bm_bist
set even_path          {g_parity[0].}
set odd_path           {g_parity[1].}
set macro_halo         {10.0 10.0}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_tables      {flow/pins/agc_port.south.csv flow/pins/agc_port.north.csv}
set pin_layer_v     Metal2
set pin_pitch       2.88

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_style         partition
set rail_width        0.44
set strap_tm1_width   4.0
set strap_tm1_pitch   75.6
set macro_strap_width 2.2
set macro_strap_pitch 20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set min_route_layer  Metal2
set max_route_layer  Metal5
set place_density    0.60
set sdc_file         constraints/agc_port.func.sdc

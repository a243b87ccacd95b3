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
set corridor         200.0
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
set strap_m5_width    1.6
set strap_m5_pitch    75.6
set strap_m5_first_row 9

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set min_route_layer  Metal2
set max_route_layer  Metal5
set place_density    0.60
# Repeater spacing of the placement and route repairs. An sg13g2_buf_4 on
# the extracted Metal5 wire (0.44 ohm/um, 0.21 fF/um) is fastest at about
# 330 um between repeaters, and detailed routing stretched a 0.15 pF net
# from the datapath band to the north band to 0.24 pF.
set max_wire_length  400
set sdc_file         constraints/agc_port.func.sdc

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size     8
set cts_cluster_diameter 100
set cts_buffer_distance  200
set cts_leaf_buffer      sg13g2_buf_8
set cts_leaf_delay       0.15
set cts_wire_delay       0.03
set cts_group_tolerance  0.04
set memory_lead          0.4
set capture_latency_min  0.6
# Window of the capture registers, between the 0.9 ns capture insertion and
# the 0.5 ns lane skew: after routing their late arrival came out about
# 0.04 ns over the tree's estimate and the latest lane register's midpoint
# 0.03 ns under it (R14), and a group lands within the group tolerance of its
# target. With the lane trees' idle levels taken out (cts.tcl) the latest
# lane register lies near 1.2 ns, so the registers aim 0.40 ns under it and
# no later than 0.82 ns, and their leaf buffers take the size nearest that
set capture_latency_max  0.82
set capture_skew         0.40
set capture_leaf_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set beam_lag_min         0.02
set beam_lag             0.1
set hold_margin          0.05
# Clock wire resistance (kOhm/um) and capacitance (pF/um) of the tree's
# estimates: the platform's figure, to which the lane trees' capture window
# was set (R14)
set clock_wire_rc        {2.48603e-3 1.44812e-4}
# Insertion of each tree as built (route of record R10: core 1.27 to 1.53 ns,
# lanes 0.81 to 1.43 ns at the slow corner), taken as ideal latency before it
set ideal_clock_latency  {core_clk 1.4 rx_clk_* 1.3}

# Registers behind the lane's entry gates; the lane tree's delay chain ahead
# of its other registers is cut while they stay this much later (cts.tcl)
set lane_gated_registers {*.u_eb.g_entry\[*}
set lane_chain_step      0.06

# Scan clock trunk, with a driver at each mux test input and chains ahead
# of the drivers. The spacing is wider than the partition, so the trunk is
# a single repeater at the height of the muxes away from the input buffer.
set scan_clock_port      scan_clk
set scan_clock_buffer    sg13g2_buf_16
set scan_clock_spacing   1400.0
set cts_pin_buffer       sg13g2_buf_16
set cts_chain_buffer     sg13g2_buf_2
set cts_chain_step       0.17

# Gray pointer buses, launch registers and first synchronizer stages, each
# levelled to its slowest bit after the shift-mode hold repair
set gray_buses {}
foreach lane {0 1 2 3} {
  foreach side {wr rd} {
    lappend gray_buses "g_lane\[$lane\].u_eb.${side}_gray\[*\]*" \
      "g_lane\[$lane\].u_eb.g_${side}_gray_sync\[*\].u_${side}_gray_sync.stage1*"
  }
}
set gray_delay_cell      sg13g2_dlygate4sd3_1
set gray_level_tolerance 0.3

# Registers at the ports, for the clock report
set port_register_groups {
  lane_0 rx_clk_0 {rx_data_0[*] rx_marker_0}
  lane_1 rx_clk_1 {rx_data_1[*] rx_marker_1}
  lane_2 rx_clk_2 {rx_data_2[*] rx_marker_2}
  lane_3 rx_clk_3 {rx_data_3[*] rx_marker_3}
  beam   core_clk {beam_data[*] beam_valid beam_frame}
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Slew limit at the data inputs of the timing views (model_limits.tcl), the
# tightest pin limit of the block (the memories' 0.595 ns at the slow corner)
set view_input_slew      0.6
set clock_ports          {core_clk rx_clk_* scan_clk}

# Read data nets of the memories that reach further than this (um) get a
# buffer beside the pin at the route stage: a partition built on the lane
# trees of cts.tcl had 69.45 fF against 64 fF at one read data pin at
# sign-off, over 240 um of wire to its only register
set memory_output_reach  150.0
set memory_output_buffer sg13g2_buf_4

set route_adjustments {
  Metal2    0.65
  Metal3    0.5
  Metal4    0.15
  Metal5    0.15
}
# Margins of the repair at global route. Sign-off reads the slow corner at
# its maximum RC, about 12 percent more wire capacitance than the flow's
# extraction: the partition's slew and capacitance misses at two memory pins
# were 7 percent over, setup read 0.3 ns worse than the flow's final figure
# (global route itself read 0.1 ns worse than sign-off), and 0.05 ns of hold
# margin at a memory data pin did not survive detailed routing.
set route_slew_margin  35
set route_setup_margin 0.15
set route_hold_margin  0.1
# Setup margin of the repair on the routed database. Its extraction is read
# at each corner's wire capacitance as sign-off reads it, and the two came
# within 13 ps of each other on the routed databases of R10 and R12.
set eco_setup_margin   0.03
# Slew at a memory input above which the ECO sizes its driver up, 15 ps
# under the memories' 0.595 ns limit at the slow corner
set eco_memory_slew_ns 0.58
set eco_repeater_cell  sg13g2_buf_8
# Lane skew above which the ECO sizes a capture leaf buffer down, and the
# capture insertion it must stay under, each 0.03 ns inside the specification's
# 0.5 ns and the plan's 0.9 ns
set eco_lane_skew          0.47
set eco_capture_insertion  0.87
# Shift-mode hold margin of the repair on the routed database (eco_hold.tcl),
# at the fast corner with the flow's extraction, which read R29's partition
# miss as sign-off did; flat timing read hold inside a partition up to 6 ps
# worse than the partition alone
set eco_shift_hold_margin 0.03
set antenna_cell     sg13g2_antennanp
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set antenna_rounds   3

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Inputs with no input delay, bounded by set_max_delay in the SDC
set async_inputs {scan_in[*] rx_rst_n_*}

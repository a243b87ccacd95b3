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
# Rows between the south edge and the partitions hold the lane and beam
# ports' own buffers, straight under the partition pins they feed
set south_band       30.0
# Every horizontal wire of the top runs in the strip. At 350 um the route
# stage's repeaters overflowed three gcells west of the centre, and at
# 375 um placement missed setup by 0.121 ns (R24).
set strip_height     400.0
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
set strap_tm2_width   6.0
set strap_tm2_pitch   75.6
set macro_strap_width 2.2
set macro_strap_pitch 20.0
# TopMetal1 pitch: the partition pitch over this count, so that a VSS and
# VDD pair, this far apart, stands centred in every channel
set straps_per_partition   24
set strap_tm1_pair_spacing 6.0
# Centre of the VDD strap on TopMetal2 across the port buffers' rows, from
# the core's south edge
set band_vdd_offset        6.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set min_route_layer  Metal2
set max_route_layer  TopMetal1
# The centre of the strip is where both halves' buses meet the shared
# logic. Packed at 0.60 its own wiring left no horizontal track in two
# columns of gcells (trial t350).
set place_density    0.45
# Repeater spacing of the placement and route repairs. An sg13g2_buf_4 on
# the extracted Metal5 wire (0.44 ohm/um, 0.21 fF/um) is fastest at about
# 330 um between repeaters.
set max_wire_length  400

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size     8
set cts_cluster_diameter 100
set cts_buffer_distance  200
set cts_leaf_buffer      sg13g2_buf_8
# Leaf buffer of the tree builder's clusters. A cluster's net carries 8 clock
# pins of 3.0 fF and its wire, and reaches past the 100 um diameter: at the
# tree stage of 0c2b9b5 the 452 leaf nets carried 45 fF at the median and up
# to 79 fF at typ (293 um). At 80 fF sg13g2_buf_4 gives a 96 ps slew at typ
# against the 150 ps limit at clock pins, and sg13g2_buf_2 171 ps. Routed,
# that net reads 112 ps in sign-off's clocks check (build of 6c55ccb).
set cts_sink_buffer      sg13g2_buf_4
# Half-perimeter of a leaf net beyond which its buffer is cts_leaf_buffer.
# Routed, sg13g2_buf_4 leaves passed 150 ps at typ on nets of 412 to 561 um
# and stayed at 112 ps on one of 293 um (R24, R25).
set cts_sink_reach       300.0
set cts_leaf_delay       0.15
set cts_wire_delay       0.03
set cts_group_tolerance  0.04
set cts_pin_buffer       sg13g2_buf_16
set cts_pin_buffer_delay 0.15
set cts_chain_buffer     sg13g2_buf_2
set cts_chain_step       0.17
set partition_clock_pin  core_clk
# Output of the clock mux ahead of the top's register tree; the partition
# pins' tree starts at the clock port beside it
set register_tree_root   u_core_clk_mux.u_cell/X
# Clock wire resistance (kOhm/um) and capacitance (pF/um) for the tree's
# estimates, weighted by the layers that routing gave the top's clock nets
# (record R11: Metal5 44%, Metal3 27%, Metal2 13%, Metal4 12%, TopMetal1 5%).
# The platform's figure (2.49e-3, 1.45e-4) put the top's registers 0.43 ns
# later than extraction did, while the partition pins' chains, mostly cells,
# came out as estimated: the partitions' registers were clocked 0.4 ns after
# the top's, against the readiness loop.
set clock_wire_rc        {1.12e-3 1.32e-4}
set memory_lead          0.4
set beam_lag_min         0.02
set beam_lag             0.1
set hold_margin          0.05
# The core reset synchronizer's last stage drives the reset 2.4 mm along
# the strip into the partitions, through the test-mode bypass and a dozen
# repeaters: R17 missed setup at u_port3/core_rst_n by 0.151 ns, and a trial
# with the reset driver buffer (v2) by 0.056 ns. Its clock leads the top's
# registers by 0.3 ns (cts.tcl). The reset's removal checks had 0.31 ns at
# the fast corner there; a lead of 0.4 ns (trial v3) left them under the
# route stage's hold margin, and its repair put 0.64 ns of delay on the
# reset's trunk. The block's core skew stays within the partitions' own
# spread (R17: 3.317 to 3.830 ns at the registers, the stage at 3.710).
set early_registers {u_core_rst_sync.stage2* core_clk 0.3}

# Scan clock trunk. The partition's registers see scan_clk this much later
# than its core_clk insertion (R14 at the tree stage: mean 1.819 ns against
# 1.383 ns), which its functional timing view does not show
set partition_scan_lag   0.44
set scan_clock_port      scan_clk
set scan_clock_buffer    sg13g2_buf_8
set scan_clock_spacing   600.0

# Registers at the ports, for the clock report
set port_register_groups {
  frame_sync core_clk frame_sync
  beam       core_clk {beam_data_* beam_valid_* beam_frame_*}
  axi        cfg_clk  {s_axi_*}
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustments {
  Metal2    0.65
  Metal3    0.5
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.15
}
# Margins of the repair at global route. Sign-off reads the slow corner at
# its maximum RC, about 12 percent more wire capacitance than the flow's
# extraction: the partition's slew and capacitance misses at two memory pins
# were 7 percent over, setup read 0.3 ns worse than the flow's final figure
# (global route itself read 0.1 ns worse than sign-off), and 0.05 ns of hold
# margin at a memory data pin did not survive detailed routing.
set route_slew_margin  35
# Read data nets of the memories that reach further than this (um) get a
# buffer beside the pin at the route stage
set memory_output_reach  150.0
set memory_output_buffer sg13g2_buf_4
# The core reset's driver ahead of the partition pins gets a strong buffer
# beside it at the route stage
set reset_partition_pins {u_port*/core_rst_n}
set reset_driver_buffer  sg13g2_buf_16
set route_setup_margin 0.15
# The readiness loop (partition eb_* to the lockstep control and back) runs
# 2.5 mm along the strip: its nets may take Metal5 at global route
set route_critical_nets 10
set route_hold_margin  0.1
# Extra hold margin of the shift-mode repair for paths from the ports
# (hold.tcl). The lane data ports take neither this margin nor the repair's
# own, at the hold stage or after global route. Each passes one port buffer
# to a partition pin, where the partition's lane budget allows the top
# 0.2 ns against rx_clk_N, while the repair pads with a delay cell (0.65 ns
# at the slow corner). In shift their hold reads +0.109 ns at the fast
# corner before any repair; with the margin all 208 were padded, and with
# the repair's margin alone 20 were padded after global route.
set shift_port_hold_margin    0.2
set shift_margin_exempt_ports {rx_data_* rx_marker_*}
# Setup margin of the repair on the routed database. Its extraction is read
# at each corner's wire capacitance as sign-off reads it, and the two came
# within 13 ps of each other on the routed databases of R10 and R12.
set eco_setup_margin   0.03
# Slew at a memory input above which the ECO sizes its driver up, 15 ps
# under the memories' 0.595 ns limit at the slow corner
set eco_memory_slew_ns 0.58
set eco_repeater_cell  sg13g2_buf_8
# Shift-mode hold margin of the repair on the routed database (eco_hold.tcl),
# at the fast corner with the flow's extraction, which read R29's partition
# miss as sign-off did; flat timing read hold inside a partition up to 6 ps
# worse than the partition alone
set eco_shift_hold_margin 0.03
set antenna_cell     sg13g2_antennanp
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Fill is taken out of row stretches with no cell within a 10 um window
# (fill_trim.tcl): the DRC decks' time follows the filled area, and most of
# the strip east and west of the centre holds no cell
set fill_trim_window 10.0
set route_iterations 64
set antenna_rounds   3

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Inputs with no input delay, bounded by set_max_delay in the SDC
set async_inputs {scan_in[*] core_rst_n cfg_rst_n rx_rst_n_*}

# ============================================================================
# niwot_agc.func.sdc : top level, functional mode
# ============================================================================

set lanes {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.20 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# Same PLL as core_clk, divided by two, rising edges aligned at the pins
create_clock -name cfg_clk -period 14.284 -waveform {0.0 7.142} [get_ports cfg_clk]
set_clock_uncertainty -setup 0.40 [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks cfg_clk]

foreach lane $lanes {
  create_clock -name rx_clk_$lane -period 7.998 [get_ports rx_clk_$lane]
  set_clock_uncertainty -setup 0.25 [get_clocks rx_clk_$lane]
  set_clock_uncertainty -hold  0.05 [get_clocks rx_clk_$lane]
}

# Functional clocks through every clock mux and scan enable off. Scan clock
# and scan enable are timed in the shift mode instead.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Lanes, against rx_clk_N at the pin
# ----------------------------------------------------------------------------

foreach lane $lanes {
  set lane_inputs [get_ports [format {rx_data_%s[*] rx_marker_%s} $lane $lane]]
  set_input_delay -clock rx_clk_$lane -max 4.4 $lane_inputs
  set_input_delay -clock rx_clk_$lane -min 1.0 $lane_inputs
}

# ----------------------------------------------------------------------------
# Frame sync and beams, against the mean core_clk arrival
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 3.6 [get_ports frame_sync]
set_input_delay {*}$core_outside -min 0.0 [get_ports frame_sync]

set beam_outputs [get_ports {beam_data_* beam_valid_* beam_frame_*}]
set_output_delay {*}$core_outside -max  3.2 $beam_outputs
set_output_delay {*}$core_outside -min -0.3 $beam_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite, against cfg_clk at the pin
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]

set_input_delay  -clock cfg_clk -max 7.1 $axi_inputs
set_input_delay  -clock cfg_clk -min 0.0 $axi_inputs
set_output_delay -clock cfg_clk -max 7.1 $axi_outputs
set_output_delay -clock cfg_clk -min 0.0 $axi_outputs

# ----------------------------------------------------------------------------
# Configuration crossing, cfg_clk and core_clk
# ----------------------------------------------------------------------------

# Only the handshake's own registers are excepted, so any other path between
# the two clocks is timed as the synchronous path it is. A '?' stands for the
# hierarchy separator, '.' or '/' by netlist.
set request_fields [get_cells {
  u_axi_slave?xfer_req* u_axi_slave?xfer_we* u_axi_slave?xfer_addr* u_axi_slave?xfer_wdata*
}]
set request_takers [get_cells {
  u_csr?u_req_sync?stage1* u_csr?command_we* u_csr?command_addr* u_csr?command_wdata*
}]

# Request and its held address and data into core_clk. The request enters
# sync_cell and the data is captured two core cycles later at the earliest, so
# a bound replaces the cycle check, which would charge the difference between
# the short cfg tree and the matched core tree as skew.
set_max_delay 6.0 -ignore_clock_latency -from $request_fields -to $request_takers
# Held data and synchronized request need no hold check; the bound above stays.
set_false_path -hold -from $request_fields -to $request_takers

set response_fields [get_cells {u_csr?xfer_ack* u_csr?xfer_rdata* u_csr?xfer_error*}]
set response_takers [get_cells {
  u_axi_slave?u_ack_sync?stage1* u_axi_slave?s_axi_rdata* u_axi_slave?s_axi_bresp* u_axi_slave?s_axi_rresp*
}]

# Acknowledge and its held read data and error into cfg_clk, bounded like the
# request because the response is held until the request falls.
set_max_delay 6.0 -ignore_clock_latency -from $response_fields -to $response_takers
# Held data and synchronized acknowledge need no hold check; the bound above stays.
set_false_path -hold -from $response_fields -to $response_takers

set reset_view  [get_cells u_core_rst_cfg_sync?stage2*]
set reset_echo  [get_cells u_csr?u_echo_sync?stage1*]

# The cfg side's view of the core reset returns to core_clk through a
# synchronizer and is bounded like the request.
set_max_delay 6.0 -ignore_clock_latency -from $reset_view -to $reset_echo
# A synchronized level needs no hold check; the bound above stays.
set_false_path -hold -from $reset_view -to $reset_echo

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The synchronized core reset also enters each partition's lane reset
# synchronizers, on rx_clk_N. The partition's timing view ends that path at
# its core_rst_n pin with a check against the lane clock, whose partition
# share (pin to synchronizer) its own SDC bounds; the top bounds the whole
# crossing the same way. The same pin also has core_clk checks, which stay
# timed, so the exception names the lane clocks as well as the pin. The view
# has no hold arc from that pin to a lane clock, since the partition drops
# the hold check of the release, which its lane clock synchronizes.
set core_reset [get_cells u_core_rst_sync?stage2*]
set_max_delay 6.0 -ignore_clock_latency -from $core_reset -through [get_pins u_port*/core_rst_n] -to [get_clocks rx_clk_*]

set async_resets [get_ports {core_rst_n cfg_rst_n rx_rst_n_*}]

# Resets are asserted at any time and released through reset_sync in their own
# domain and sync_cell in the other, so only their delay is bounded.
set_max_delay 6.0 -ignore_clock_latency -from $async_resets
# No clock launches a reset pin, so it has no hold relation.
set_false_path -hold -from $async_resets

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Scan data is captured only with scan_en high, which this mode holds low,
# so the chain ends get the bound of an asynchronous pin. The shift mode
# times them.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# scan_in reaches only u_port0's scan_in pins, whose loads are scan data
# inputs, deselected while scan_en is low
set_false_path -hold -from [get_ports {scan_in[*]}]
# Scan output, bounded like the scan input
set_max_delay 6.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# scan_out follows the last flop of its chain through a lock-up latch and
# toggles in this mode, but the tester samples it only in shift mode
set_false_path -hold -to [get_ports {scan_out[*]}]

# The chains also pass through the partitions, where a lock-up latch on one
# clock meets a partition chain on a lane clock or core_clk. Their data is
# captured only in shift mode, so these crossings get the same bound.
set_max_delay 6.0 -ignore_clock_latency -to [get_pins {u_port*/scan_in[*]}]
# Inside the partition, scan_in reaches only scan data inputs, deselected
# while scan_en is low
set_false_path -hold -to [get_pins {u_port*/scan_in[*]}]
# Partition scan output. The last partition's chain ends hand over to the
# top's own chains, whose first flops may lie across the strip, so this bound
# is looser than a functional crossing's. The shift mode times these links
# against scan_clk.
set_max_delay 10.0 -ignore_clock_latency -through [get_pins {u_port*/scan_out[*]}]
# The pin follows the partition's last chain flop through a lock-up latch and
# toggles in this mode. Its only loads are the next partition's scan_in pins
# and the scan data inputs of the top's chains, deselected while scan_en is
# low, as the scan link check confirms.
set_false_path -hold -through [get_pins {u_port*/scan_out[*]}]

# Lock-up latches, once the chains are stitched. The tie-off repair names
# the latches' tie cells after them, so the latches are matched by their
# cell too.
set lockups [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" scan_lockup_*]
if {[llength $lockups]} {
  # A lock-up latch hands a chain from one clock to the next flop's scan
  # input on another. Its data is captured only in shift mode, so the link
  # gets the bound of a functional crossing.
  set_max_delay 6.0 -ignore_clock_latency -from $lockups -to [get_pins */SCD]
  # The latch toggles with its chain's last flop in this mode, but it feeds
  # only scan data inputs and scan_out, and scan_en low deselects them
  set_false_path -hold -from $lockups -to [get_pins */SCD]
}

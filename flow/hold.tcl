# ============================================================================
# hold.tcl : hold repair in scan shift mode
# ============================================================================

source flow/common.tcl
open_checkpoint_corners cts {slow fast} shift
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

# In shift every clock mux selects scan_clk, so trees that are asynchronous
# in the functional mode (core and lane, core and configuration) meet on one
# clock, and the pointer and reset synchronizers between them get a hold
# check that the functional repair never saw. Setup at the 40 ns scan period
# needs no repair, and the functional setup is checked again at global route.
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The ports count from the register nearest the mean shift-mode arrival.
# Routing moved that register's tree against the configuration tree, and a
# port-fed synchronizer stage at the top lost 0.19 ns of hold between this
# stage's estimate and the final extraction (trial top of the release run,
# on R14's views: +0.166 ns here, -0.022 ns final, -0.036 ns at sign-off).
# Where the setting exists, the ports' minimum input delay is lowered by it
# for this repair only. The exempt ports take neither this margin nor the
# repair's own, so they are padded only for an outright miss.
if {[info exists shift_port_hold_margin]} {
  set exempt {}
  if {[info exists shift_margin_exempt_ports]} {
    set exempt [get_ports $shift_margin_exempt_ports]
    set_input_delay {*}$::scan_outside -min $route_hold_margin $exempt
  }
  set margin_inputs [lmap port $::timed_inputs { if {$port in $exempt} continue; set port }]
  set_input_delay {*}$::scan_outside -min [expr {-$shift_port_hold_margin}] $margin_inputs
  puts "shift-mode port hold margin: [llength $margin_inputs] inputs, [llength $exempt] exempt"
}

set hold_before [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
# The margin of the route-stage repair: 0.05 ns left a shift-mode output
# 0.019 ns short at sign-off
repair_timing -hold -hold_margin $route_hold_margin -allow_setup_violations

# ----------------------------------------------------------------------------
# Gray pointer buses
# ----------------------------------------------------------------------------

# The repair above pads each pointer bit into its first synchronizer stage
# on its own, by one delay cell more or less; one cell is 0.65 ns at the
# slow corner, against 1.0 ns of bit skew allowed. Each bus is therefore
# levelled to its slowest bit, which also keeps the shift-mode hold margin.
proc gray_data_delay {launch capture} {
  set paths [find_timing_paths -from [get_pins $launch/CLK] -to [get_pins $capture/D] \
               -path_delay max -corner slow -unconstrained]
  if {[llength $paths] == 0} {
    error "no path from $launch to $capture"
  }
  set points [get_property [lindex $paths 0] points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

set gray_cells 0
if {[info exists gray_buses]} {
  foreach {launch_pattern capture_pattern} $gray_buses {
    set launch_of {}
    foreach cell [get_cells $launch_pattern] {
      set name [get_full_name $cell]
      if {[regexp {\[(\d+)\]\$} $name -> bit] || [regexp {\[(\d+)\][^\[]*$} $name -> bit]} {
        dict set launch_of $bit $name
      }
    }
    set capture_of {}
    foreach cell [get_cells $capture_pattern] {
      set name [get_full_name $cell]
      if {[regexp {\[(\d+)\]\.[^.]+\.stage1} $name -> bit]} {
        dict set capture_of $bit $name
      }
    }
    if {[dict size $launch_of] == 0 || [dict size $launch_of] != [dict size $capture_of]} {
      error "Gray bus $launch_pattern: [dict size $launch_of] registers, [dict size $capture_of] first stages"
    }
    set delays {}
    dict for {bit launch} $launch_of {
      dict set delays $bit [gray_data_delay $launch [dict get $capture_of $bit]]
    }
    set target [tcl::mathfunc::max {*}[dict values $delays]]
    dict for {bit delay} $delays {
      set capture [dict get $capture_of $bit]
      set added 0
      while {$target - $delay > $gray_level_tolerance && $added < 4} {
        insert_buffer -buffer_cell $gray_delay_cell -load_pins [get_pins $capture/D] \
          -buffer_name gray_level -net_name gray_level_net
        incr added
        incr gray_cells
        estimate_parasitics -placement
        set delay [gray_data_delay [dict get $launch_of $bit] $capture]
      }
    }
  }
}
puts "Gray bus levelling: $gray_cells delay cells"

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open_report hold]
report_line $report design $design
lassign [instance_areas] cell_count cell_area macro_area
set core [$block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
report_line $report cells               $cell_count
report_line $report cell_area_um2       [format %.1f $cell_area]
report_line $report utilization_pct     [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]
report_line $report shift_hold_before_ns [format %.3f $hold_before]
report_line $report gray_level_cells    $gray_cells
foreach corner {slow fast} {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
  report_line $report shift_hold_${corner}_ns [format %.3f [get_property [lindex $paths 0] slack]]
}
set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
report_line $report shift_setup_ns [format %.3f [get_property [lindex $paths 0] slack]]
close_report $report hold

report_checks -path_delay min -group_path_count 5 -digits 3 -corner slow > $build_dir/hold_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast >> $build_dir/hold_paths.rpt

save_checkpoint hold

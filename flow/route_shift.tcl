# ============================================================================
# route_shift.tcl : shift-mode hold repair at global route
# ============================================================================

source flow/common.tcl
open_checkpoint_corners route {slow fast} shift
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

# The route stage's own repair sees the functional mode alone. Wires are
# estimated from the routes saved in the database, since the guide file
# cannot be read back for an estimate. That estimate read hold 0.067 ns
# worse than the route stage's own at the fast corner on a routed
# partition, so this repair errs towards more cells.
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc worst_hold {corner} {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

set cells_before [llength [$block getInsts]]
set hold_before_slow [worst_hold slow]
set hold_before_fast [worst_hold fast]

# The exempt ports of the hold stage are padded only for an outright miss
set exempt {}
if {[info exists shift_margin_exempt_ports]} {
  set exempt [get_ports $shift_margin_exempt_ports]
  set_input_delay {*}$::scan_outside -min $route_hold_margin $exempt
}

# The detailed placer must be set up in this session before a cell is added
detailed_placement
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin -allow_setup_violations
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_shift.rpt

set overflow 0
if {[file exists $build_dir/congestion_shift.rpt]} {
  set channel [open $build_dir/congestion_shift.rpt]
  set overflow [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
if {$overflow > 0} {
  error "shift-mode hold repair left $overflow congested gcells at global route"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

if {[llength $exempt] > 0} {
  set_input_delay {*}$::scan_outside -min 0.0 $exempt
}
estimate_parasitics -global_routing
set report [open_report route_shift]
report_line $report design                    $design
report_line $report shift_hold_cells          [expr {[llength [$block getInsts]] - $cells_before}]
report_line $report shift_hold_slow_before_ns [format %.3f $hold_before_slow]
report_line $report shift_hold_fast_before_ns [format %.3f $hold_before_fast]
report_line $report shift_hold_slow_ns        [format %.3f [worst_hold slow]]
report_line $report shift_hold_fast_ns        [format %.3f [worst_hold fast]]
report_line $report overflow                  $overflow
close_report $report route_shift

report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $build_dir/route_shift_paths.rpt

write_guides $build_dir/route.guide
save_checkpoint route

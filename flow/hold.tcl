# ============================================================================
# hold.tcl : hold repair in scan shift mode
# ============================================================================

source flow/common.tcl
open_checkpoint_corners cts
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

set hold_before [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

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

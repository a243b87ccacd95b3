# ============================================================================
# final.tcl : final database, netlist and timing with extracted wires
# ============================================================================

source flow/common.tcl
source flow/clocks.tcl
open_checkpoint_corners eco_hold

set block [ord::get_db_block]

# Fill out of the empty stretches of a wide core
if {[info exists fill_trim_window]} {
  source flow/fill_trim.tcl
}

# The router's patches go with extraction, so the database and DEF come first
write_db $build_dir/final.odb.tmp
file rename -force $build_dir/final.odb.tmp $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# ----------------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints

write_corner_spefs $build_dir/final {slow typ fast}
read_corner_spefs $build_dir/final

source flow/timing_report.tcl

set report [open_report final]
report_line $report design $design
lassign [instance_areas] cell_count cell_area macro_area
set core [$block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
report_line $report cells               $cell_count
report_line $report cell_area_um2       [format %.1f $cell_area]
report_line $report core_area_um2       [format %.1f $core_area]
write_timing_summary $report
write_slew_summary $report
foreach corner {slow fast} {
  set hold [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $hold] > 0} {
    report_line $report hold_wns_${corner}_ns [format %.3f [get_property [lindex $hold 0] slack]]
  }
}
write_clock_summary $report slow
write_clock_summary $report fast
close_report $report final

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $build_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast \
  >> $build_dir/final_paths.rpt

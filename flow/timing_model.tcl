# ============================================================================
# timing_model.tcl : Liberty view of the routed partition, one corner and mode
# ============================================================================

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top
source flow/common.tcl
set corner $::env(CORNER)
set mode    func
set sdc     [sdc_path]
set library ${design}_$corner
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
  set mode    shift
  set sdc     $::env(SHIFT_SDC_FILE)
  set library ${design}_shift_$corner
}
open_checkpoint final $corner

# The functional view's session extracts the corner, and the shift view
# reads the same SPEF
if {$mode eq "func"} {
  write_corner_spefs $build_dir/$design [list $corner]
}
read_spef $build_dir/${design}_$corner.spef

# The model leaves out the board's driver, which write_timing_model would
# otherwise count into every arc, and the derates of its delay arcs, which
# the top applies; its checks take the derates' cost (model_derates.tcl)
set ::clock_tree_built 1
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
source flow/model_derates.tcl
set derated [input_clock_slacks]
unset_timing_derate
set costs [derate_costs $derated [input_clock_slacks]]

write_timing_model -library_name $library -cell_name $design $build_dir/$library.lib.tmp
puts "checks with the derates' cost added: [add_derate_costs $build_dir/$library.lib.tmp $costs]"
if {[info exists view_input_slew]} {
  source flow/model_limits.tcl
  puts "inputs with a slew limit: [add_input_slew_limit $build_dir/$library.lib.tmp $view_input_slew $clock_ports]"
}
file rename -force $build_dir/$library.lib.tmp $build_dir/$library.lib

# ============================================================================
# handoff_timing.tcl : hand-off Liberty and SPEF, one corner
# ============================================================================

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the chip
source flow/common.tcl
set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(CORNER)
set library     ${design}_$corner
set shift       [expr {[info exists ::env(MODE)] && $::env(MODE) eq "shift"}]
if {$shift} {
  set library ${design}_shift_$corner
}
open_checkpoint final $corner

# A level with partitions inside is extracted over their abstracts and
# timed through their own timing views
if {[llength $blocks] > 0} {
  set estimate "Estimate: extracted and timed over the abstract and timing views of [join $blocks {, }]"
} else {
  set estimate ""
}

proc mark_estimate {path line} {
  if {$line eq ""} {
    return
  }
  set in [open $path]
  set out [open $path.tmp w]
  puts $out $line
  fcopy $in $out
  close $in
  close $out
  file rename -force $path.tmp $path
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Wire capacitance scaled to the corner from the platform's nominal rules.
# The shift-mode view reads the SPEF that the functional view's session wrote.
set spef $handoff_dir/${design}_$corner.spef
if {!$shift} {
  write_corner_spefs $handoff_dir/$design [list $corner]
  mark_estimate $spef [expr {$estimate ne "" ? "// $estimate" : ""}]
}
read_spef $spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model leaves out the board's driver, which write_timing_model would
# otherwise count into every arc, and the derates of its delay arcs, which
# the chip applies; its checks take the derates' cost (model_derates.tcl)
set ::clock_tree_built 1
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_sdc [sdc_path]
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
source flow/model_derates.tcl
set derated [input_clock_slacks]
unset_timing_derate
set costs [derate_costs $derated [input_clock_slacks]]

write_timing_model -library_name $library -cell_name $design $handoff_dir/$library.lib.tmp
puts "checks with the derates' cost added: [add_derate_costs $handoff_dir/$library.lib.tmp $costs]"
if {[info exists view_input_slew]} {
  source flow/model_limits.tcl
  puts "inputs with a slew limit: [add_input_slew_limit $handoff_dir/$library.lib.tmp $view_input_slew $clock_ports]"
}
mark_estimate $handoff_dir/$library.lib.tmp [expr {$estimate ne "" ? "/* $estimate */" : ""}]
file rename -force $handoff_dir/$library.lib.tmp $handoff_dir/$library.lib

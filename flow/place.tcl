# ============================================================================
# place.tcl : global placement, repair and legal placement
# ============================================================================

source flow/common.tcl
open_checkpoint pdn
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

buffer_ports

# Lane and beam ports of the top keep their own buffers, which the placer
# puts in the rows between the south edge and the partitions, straight under
# the partition pins they feed. Their port nets are held against repair:
# hold repair would otherwise put its delay cells between pin and buffer.
if {[info exists aligned_pattern]} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $aligned_pattern [$bterm getName]]} {
      [$bterm getNet] setDoNotTouch 1
    }
  }
}

# The scan clock is no clock in the functional mode, and the repairs here
# and in timing-driven placement would buffer it as a signal. Its net after
# the port buffer is held; the clock tree stage builds its tree.
if {[info exists scan_clock_port]} {
  set port_net [[[ord::get_db_block] findBTerm $scan_clock_port] getNet]
  foreach iterm [$port_net getITerms] {
    [[[$iterm getInst] findITerm X] getNet] setDoNotTouch 1
  }
}

# At the top the target density follows the cells, so that they spread over
# place_fill of the free rows rather than packing the strip's centre
if {[info exists place_fill]} {
  set row_area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [micron [$box dx]] * [micron [$box dy]]}]
  }
  lassign [instance_areas] cell_count cell_area macro_area
  set place_density [format %.2f [expr {$cell_area / ($row_area * $place_fill)}]]
  puts [format "cells %.0f um2 in rows of %.0f um2: density %s" $cell_area $row_area $place_density]
}
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Scan chains by location, then the SDC again so that the scan-port
# exceptions find the loads that stitching gave them
source flow/scan_stitch.tcl

# Chain outputs
# buffer_ports ran on the RTL's constant scan outputs, and stitching hangs
# each port on a lock-up latch, so every scan_out left without a buffer gets
# one at its pin
foreach port [get_ports {scan_out[*]}] {
  set bterm [sta::sta_to_db_port $port]
  set driver NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "[get_full_name $port] has no driver after stitching"
  }
  if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 \
    -net [get_nets -of_objects [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]] \
    -location [list [micron $x] [micron $y]] -buffer_name scan_out_buffer
}
read_constraints

if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  save_checkpoint global
  exit
}

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Scan enable and test mode are held by case analysis in the functional SDC,
# and repair_design leaves such nets unbuffered (scan_en reaches every flop)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_last_gasp
# A second pass mends the nets that the first left over its limits: the
# scan lock-up latches at the chain ends drove up to 1.4 pF after the first
# pass, and 12 slew and 9 capacitance misses went in the second
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tielo_cell 0]/[lindex $tielo_cell 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tiehi_cell 0]/[lindex $tiehi_cell 1]]

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement

global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

source flow/timing_report.tcl

set report [open_report place]
report_line $report design $design
lassign [instance_areas] cell_count cell_area macro_area
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
report_line $report cells               $cell_count
report_line $report cell_area_um2       [format %.1f $cell_area]
report_line $report macro_area_um2      [format %.1f $macro_area]
report_line $report utilization_pct     [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]
write_timing_summary $report
write_slew_summary $report
close_report $report place

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $build_dir/place_paths.rpt

save_checkpoint place

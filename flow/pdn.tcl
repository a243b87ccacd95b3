# ============================================================================
# pdn.tcl : power grid
# ============================================================================

source flow/common.tcl
open_checkpoint pins

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# Memories bring VDD!, VDDARRAY! and VSS!; the array supply shares VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The via stacks from the rails to TopMetal1 land on Metal2 to Metal5 too. At
# the full strap width they covered the pins below and left signal shorts to
# the supply on Metal2 after detailed routing, so they stay two cuts wide.
set rail_via_columns 2

set memory_masters {}
foreach master [concat $macros] {
  lappend memory_masters $master
}

if {$design eq "agc_port"} {

  # --------------------------------------------------------------------------
  # Partition: Metal5 and TopMetal1, supply pins on TopMetal1
  # --------------------------------------------------------------------------

  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset 13.6
  add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

  # Metal5 straps spread the supply between the TopMetal1 straps. Each pair
  # lies inside two rows, clear of the Metal1 rails, so that the rails' via
  # stacks up to TopMetal1 never pass through a strap.
  set row_height [micron [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -starts_with POWER \
    -spacing [expr {$row_height - $strap_m5_width}] -pitch $strap_m5_pitch \
    -offset [expr {($strap_m5_first_row + 0.5) * $row_height}]
  add_pdn_connect -grid core -layers {Metal5 TopMetal1}

} else {

  # --------------------------------------------------------------------------
  # Top: TopMetal1 and TopMetal2, partitions joined from TopMetal2
  # --------------------------------------------------------------------------

  # The TopMetal2 straps over the partitions meet only the partitions' own
  # TopMetal1 pins, so the core's TopMetal1 straps must run up the channels
  # between partitions into the strip: with the old pitch of 75.6 um and
  # VDD and VSS 37.8 um apart, a 30 um channel held one strap or none, VDD
  # joined by chance and the partitions' VSS was an island. The TopMetal1
  # pitch is now the partition pitch over 24, with each VSS and VDD pair
  # close together and centred in every channel.
  set partition_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set box [$inst getBBox]
      lappend partition_boxes [list [$box xMin] [$box xMax]]
    }
  }
  set partition_boxes [lsort -integer -index 0 $partition_boxes]
  set core_x0 [[[ord::get_db_block] getCoreArea] xMin]
  set tm1_pitch [expr {([lindex $partition_boxes 1 0] - [lindex $partition_boxes 0 0]) / $straps_per_partition}]
  set channel_centre [expr {([lindex $partition_boxes 0 1] + [lindex $partition_boxes 1 0]) / 2}]
  # pdngen's offset is the first (VSS) strap's centre from the core's edge
  set vss_centre [expr {$channel_centre - ([dbu $strap_tm1_width] + [dbu $strap_tm1_pair_spacing]) / 2}]
  set tm1_offset [expr {($vss_centre - $core_x0) % $tm1_pitch}]
  puts [format "TopMetal1 straps: pitch %.3f um, offset %.3f um" [micron $tm1_pitch] [micron $tm1_offset]]

  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
  add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -spacing $strap_tm1_pair_spacing \
    -pitch [micron $tm1_pitch] -offset [micron $tm1_offset]
  add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch -offset 20.0
  # The port buffers' rows south of the partitions lie under the first VSS
  # strap of TopMetal2; one VDD strap below it joins their rails' straps
  add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch [expr {4 * $strap_tm2_pitch}] \
    -offset $band_vdd_offset -number_of_straps 1 -nets VDD
  add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # The partitions' TopMetal1 supply pins meet the TopMetal2 straps above
  define_pdn_grid -name partitions -macro -cells $partition_master -grid_over_boundary
  add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The memories' supply pins run upright on Metal4, so Metal5 straps cross them
define_pdn_grid -name memories -macro -cells $memory_masters -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set report [open_report pdn]
set grid_faults 0
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net -floorplanning} message]
  report_line $report check_power_grid_$net [expr {$status == 0 ? "clean" : "FAILED $message"}]
  incr grid_faults $status
}
close_report $report pdn

# A supply in pieces stops the flow here, as overflow stops it at routing
if {$grid_faults > 0} {
  error "power grid check failed: see $build_dir/pdn.rpt"
}

save_checkpoint pdn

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

} else {

  # --------------------------------------------------------------------------
  # Top: TopMetal1 and TopMetal2, partitions joined from TopMetal2
  # --------------------------------------------------------------------------

  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
  add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset 13.6
  add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch -offset 20.0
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
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net -floorplanning} message]
  report_line $report check_power_grid_$net [expr {$status == 0 ? "clean" : "FAILED $message"}]
}
close_report $report pdn

save_checkpoint pdn

# ============================================================================
# write_netlist.tcl : netlist of a stitched database for scan simulation
# ============================================================================

set build_dir $::env(BUILD_DIR)
set stage     $::env(SCAN_STAGE)
read_db $build_dir/$stage.odb

# Physical-only cells have no model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_fill* [$master getName]] ||
        [string match sg13g2_decap* [$master getName]] ||
        [string match sg13g2_antenna* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/scan.v.tmp
file rename -force $build_dir/scan.v.tmp $build_dir/scan.v

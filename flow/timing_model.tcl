# ============================================================================
# timing_model.tcl : Liberty view of the placed partition, one corner
# ============================================================================

source flow/common.tcl
set corner $::env(CORNER)
open_checkpoint view_tree $corner
source $platform_dir/setRC.tcl

# The model leaves out the board's driver, which write_timing_model would
# otherwise count into every arc, and the derates, which the top applies
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_sdc [sdc_path]
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
unset_timing_derate
set_propagated_clock [all_clocks]

estimate_parasitics -placement

set library ${design}_$corner
write_timing_model -library_name $library -cell_name $design $build_dir/$library.lib.tmp
file rename -force $build_dir/$library.lib.tmp $build_dir/$library.lib

# ============================================================================
# abstract.tcl : abstract LEF of the placed partition
# ============================================================================

source flow/common.tcl
open_checkpoint place

write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef.tmp
file rename -force $build_dir/$design.lef.tmp $build_dir/$design.lef

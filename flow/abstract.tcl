# ============================================================================
# abstract.tcl : abstract LEF of the routed partition
# ============================================================================

source flow/common.tcl
open_checkpoint final

write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef.tmp
file rename -force $build_dir/$design.lef.tmp $build_dir/$design.lef

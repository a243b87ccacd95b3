# ============================================================================
# view_tree.tcl : estimated clock trees for the partition's timing views
# ============================================================================

# The placed partition has no clock tree yet, and write_timing_model would
# give the top the delay of one unbuffered net to every register (8 ns). A
# tree built in this side database, never in the flow's own, gives the views
# an insertion close to the one the clock tree stage will build.
source flow/common.tcl
open_checkpoint place
read_constraints
set_dont_use $dont_use_cells

# The kit's fanout limit of 8 binds the leaves too
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100
set_propagated_clock [all_clocks]

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

set report [open_report view_tree]
foreach clock [all_clocks] {
  set pins [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"]
  report_line $report [get_name $clock]_registers [llength $pins]
}
close_report $report view_tree
report_clock_skew > $build_dir/view_tree_skew.rpt

save_checkpoint view_tree

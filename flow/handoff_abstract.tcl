# ============================================================================
# handoff_abstract.tcl : hand-off abstract and supply-pin netlist
# ============================================================================

source flow/common.tcl
set handoff_dir $::env(HANDOFF_DIR)
read_db $build_dir/final.odb

write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef.tmp
file rename -force $handoff_dir/$design.lef.tmp $handoff_dir/$design.lef

# The flow's final.v leaves the supplies out; this one carries them for LVS
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/${design}_pg.v.tmp
file rename -force $handoff_dir/${design}_pg.v.tmp $handoff_dir/${design}_pg.v

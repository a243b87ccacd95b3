# ============================================================================
# extract.tcl : SPEF of a routed stage, in a session of its own
# ============================================================================

# Extraction reorders the wires of the database it reads, after which the
# detailed router refuses some of them (DRT-1010), so a stage that routes
# again reads its parasitics from this session's SPEF instead
source flow/common.tcl
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb
write_corner_spefs $build_dir/$stage {slow fast}

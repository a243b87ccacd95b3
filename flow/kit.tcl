# ============================================================================
# kit.tcl : IHP SG13G2 views used by every stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Layout views
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set site     CoreSite

# Liberty by corner, cells and macros
set corners {slow typ fast}
array set cell_lib [list \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc sram_lef {macro} {
  return $::sram_dir/lef/$macro.lef
}

proc sram_lib {macro corner} {
  return $::sram_dir/lib/${macro}_$::sram_corner($corner).lib
}

# Tie cells and the smallest buffer
set tiehi_cell {sg13g2_tiehi L_HI}
set tielo_cell {sg13g2_tielo L_LO}
set min_buffer {sg13g2_buf_1 A X}

# Clock gates and probe cells stay out of synthesis and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Extraction rules of the flow platform
set rcx_rules $platform_dir/rcx_patterns.rules

# The rules are nominal. The slow corner is read at 12% more wire
# capacitance and the fast one at 12% less, the spread of the kit's other
# rule sets, as sign-off reads them.
array set rc_scale {slow 1.12 typ 1.0 fast 0.88}

# ============================================================================
# scan.tcl : scan flop replacement and chain configuration
# ============================================================================

# Chains are stitched by location after placement
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern  "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config

scan_replace

set scan_flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flop_count
  }
}

# Until the chains are stitched, every scan flop holds its own value in
# shift and takes scan_en, so no scan pin is left open or untimed
set block       [ord::get_db_block]
set enable_net  [[$block findBTerm scan_en] getNet]
set open_output 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SCE] connect $enable_net
  set output_net [[$inst findITerm Q] getNet]
  if {$output_net eq "NULL"} {
    incr open_output
    continue
  }
  [$inst findITerm SCD] connect $output_net
}
puts "scan flops with an open output: $open_output"

# ============================================================================
# synth.tcl : Yosys synthesis to the slow-corner cell library
# ============================================================================

yosys -import

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$design.tcl

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Kit cells, kit macros and hardened blocks are black boxes from Liberty
read_liberty -lib $cell_lib(slow)
foreach macro $macros {
  read_liberty -lib [sram_lib $macro slow]
}
# With BLOCK_STUBS set, a hardened block stands as a black box made from its
# own RTL ports, so the top synthesizes before the block has views (CI)
set block_stubs [expr {[info exists ::env(BLOCK_STUBS)] && $::env(BLOCK_STUBS) eq "1"}]
if {!$block_stubs} {
  foreach block $blocks {
    read_liberty -lib $build_dir/../$block/${block}_slow.lib
  }
} else {
  foreach block $blocks {
    set channel [open rtl/port/$block.sv]
    set text [read $channel]
    close $channel
    regexp {module\s+\S+.*?\n\);} $text header
    # The netlist readers of the timing tools take no parameter on a black box
    regsub {#\(\s*parameter[^)]*\)\s*} $header {} header
    set stub $build_dir/${block}_stub.sv
    set channel [open $stub w]
    puts $channel "(* blackbox *)\n$header\nendmodule"
    close $channel
    lappend rtl_files $stub
  }
}

read_slang -D SYNTHESIS --top $top_module --compat=vcs --ignore-assertions {*}$rtl_files
setattr -unset init


hierarchy -check -top $top_module

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $top_module -flatten

# Registers take the name of the signal they drive
yosys rename -wire
opt_clean -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

setundef -zero

# Delay-oriented mapping: the default script leaves the multipliers about a
# nanosecond short of the core clock on this kit.
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel

abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
  -liberty $cell_lib(slow) {*}$dont_use_args \
  -constr $constraint_file -D $abc_period_ps

# ----------------------------------------------------------------------------
# Clean-up and names
# ----------------------------------------------------------------------------

splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tiehi_cell -locell {*}$tielo_cell
insbuf -buf {*}$min_buffer

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

check -assert -mapped

set stat_args [list -liberty $cell_lib(slow)]
foreach macro $macros {
  lappend stat_args -liberty [sram_lib $macro slow]
}
if {!$block_stubs} {
  foreach block $blocks {
    lappend stat_args -liberty $build_dir/../$block/${block}_slow.lib
  }
}
tee -q -o $build_dir/synth_stat.txt stat {*}$stat_args

# Count and area of a selection, from the stat report of that selection
proc stat_figures {stat_args selection} {
  set text [tee -q -s result.string stat {*}$stat_args {*}$selection]
  set count 0
  set area  0.0
  regexp -line {^\s+(\d+)\s+\S+\s+cells$} $text -> count
  regexp {Chip area for module '[^']*': ([0-9.]+)} $text -> area
  return [list $count $area]
}

# Buffers from mapping are removed in the floorplan, so they are counted apart
lassign [stat_figures $stat_args {}]              all_count    all_area
lassign [stat_figures $stat_args t:sg13g2_buf_*]  buffer_count buffer_area
lassign [stat_figures $stat_args {t:sg13g2_* %n}] macro_count  macro_area
set cell_count [expr {$all_count - $buffer_count - $macro_count}]
set cell_area  [expr {$all_area - $buffer_area - $macro_area}]

set report [open $build_dir/synth.rpt.tmp w]
puts $report [format "%-28s %s"   design $design]
puts $report [format "%-28s %d"   cells_without_buffers $cell_count]
puts $report [format "%-28s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-28s %d"   buffers $buffer_count]
puts $report [format "%-28s %.1f" buffer_area_um2 $buffer_area]
puts $report [format "%-28s %d"   macros_and_blocks $macro_count]
puts $report [format "%-28s %.1f" macro_area_um2 $macro_area]
close $report

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.tmp
file rename -force $build_dir/synth.rpt.tmp $build_dir/synth.rpt
file rename -force $build_dir/synth.v.tmp $build_dir/synth.v

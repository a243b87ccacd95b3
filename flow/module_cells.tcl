# ============================================================================
# module_cells.tcl : generic cell count of each RTL module
# ============================================================================

# The flow synthesizes flat, so a count by module comes from a generic
# synthesis that keeps the hierarchy. It compares one RTL with another.

yosys -import

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$design.tcl

read_liberty -lib $cell_lib(slow)
foreach macro $macros {
  read_liberty -lib [sram_lib $macro slow]
}

# Hardened blocks stand as black boxes made from their RTL ports
foreach block $blocks {
  set channel [open rtl/port/$block.sv]
  set text [read $channel]
  close $channel
  regexp {module\s+\S+.*?\n\);} $text header
  regsub {#\(\s*parameter[^)]*\)\s*} $header {} header
  set stub $build_dir/${block}_count_stub.sv
  set channel [open $stub w]
  puts $channel "(* blackbox *)\n$header\nendmodule"
  close $channel
  lappend rtl_files $stub
}

read_slang -D SYNTHESIS --top $top_module --compat=vcs --ignore-assertions --keep-hierarchy {*}$rtl_files
setattr -unset init
hierarchy -check -top $top_module
synth -top $top_module
tee -q -o $build_dir/module_cells.txt stat

# ============================================================================
# gray_skew.tcl : Gray pointer arrival and bit skew per bus
# ============================================================================

set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set build_dir   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/agc_port"}]
set latest_ns   6.0
set skew_ns     1.0
set lanes       {0 1 2 3}
set passed      0
set failed      0

proc item {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $text"
  } else {
    incr ::failed
    puts "FAIL $text"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {($::failed > 0 || $::passed == 0) ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------

# Routed stages first; view_tree holds the estimated trees of the timing views
proc find_database {} {
  if {[info exists ::env(GRAY_DB)] && $::env(GRAY_DB) ne ""} {
    return $::env(GRAY_DB)
  }
  foreach stage {final route detail_route global_route grt cts view_tree place} {
    if {[file exists $::build_dir/$stage.odb]} {
      return $::build_dir/$stage.odb
    }
  }
  return ""
}

# The routed stage's own extraction at the corner; none before routing
proc find_spef {database} {
  if {[info exists ::env(GRAY_SPEF)]} {
    return $::env(GRAY_SPEF)
  }
  set stage [file rootname [file tail $database]]
  if {$stage ni {final detail_route}} {
    return ""
  }
  return $::build_dir/${stage}_$::corner.spef
}

if {$corner ni {slow fast}} {
  item 0 "corner '$corner' is neither slow nor fast"
  finish
}

set database [find_database]
if {$database eq "" || ![file exists $database]} {
  item 0 "no database of agc_port under $build_dir"
  finish
}
set spef [find_spef $database]

source flow/kit.tcl
source flow/agc_port.tcl

if {[catch {
  read_db $database
  read_liberty $cell_lib($corner)
  foreach macro $macros {
    read_liberty [sram_lib $macro $corner]
  }
  source $platform_dir/setRC.tcl
  # The SDC drops the hold check of each crossing, and with it the early
  # paths whose arrivals are measured here, so its false paths are left out
  rename set_false_path sdc_false_path
  proc set_false_path {args} {}
  read_sdc constraints/agc_port.func.sdc
  rename set_false_path {}
  rename sdc_false_path set_false_path
} message]} {
  item 0 "reading $database at $corner: $message"
  finish
}

set block [ord::get_db_block]
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr tree_buffers
  }
}

puts "NOTE database $database, corner $corner"
if {[file rootname [file tail $database]] eq "view_tree"} {
  puts "NOTE view_tree holds the clock trees estimated for the timing views, not those of the clock tree stage"
}
puts "NOTE arrivals count from the clock edge at the partition pin, without the top's share of core_clk"
if {$tree_buffers > 0} {
  set_propagated_clock [all_clocks]
  puts "NOTE clocks propagated through $tree_buffers tree buffers"
} else {
  puts "NOTE no clock tree in this database: clocks are ideal and arrivals leave out the insertion delay"
}

if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    item 0 "reading $spef: $message"
    finish
  }
  puts "NOTE parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "NOTE parasitics estimated from placement (no routed database and SPEF for $corner)"
}

item [expr {$tree_buffers > 0}] "launch clock insertion included (clock tree present)"

# ----------------------------------------------------------------------------
# Arrivals at the first stages
# ----------------------------------------------------------------------------

set registers {}
foreach inst [all_registers -edge_triggered] {
  dict set registers [get_full_name $inst] 1
}

# Latest and earliest arrival of a pin from registers of one clock, relative
# to that clock's rising edge at its pin; empty when no such path is found
proc arrivals {pin clock} {
  set late  ""
  set early ""
  foreach side {max min} {
    set ends [find_timing_paths -to $pin -path_delay $side -unconstrained \
                -group_path_count 8 -endpoint_path_count 8]
    foreach end $ends {
      set start_clock [get_property $end startpoint_clock]
      if {$start_clock eq "" || [get_name $start_clock] ne $clock} {
        continue
      }
      set start_cell [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
      if {![dict exists $::registers $start_cell]} {
        continue
      }
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      if {$side eq "max"} {
        if {$late eq "" || $arrival > $late} {
          set late $arrival
        }
      } elseif {$early eq "" || $arrival < $early} {
        set early $arrival
      }
    }
  }
  return [list $early $late]
}

set buses {}
foreach lane $lanes {
  lappend buses [list "lane $lane write pointer" rx_clk_$lane g_lane\[$lane\].u_eb.g_wr_gray_sync u_wr_gray_sync]
  lappend buses [list "lane $lane read pointer"  core_clk     g_lane\[$lane\].u_eb.g_rd_gray_sync u_rd_gray_sync]
}

puts [format "%-24s %4s %9s %9s" bit "" early_ns late_ns]
foreach bus $buses {
  lassign $bus label clock generate_name sync_name
  set pattern "$generate_name\[*\].$sync_name.stage1*"
  set stages [get_cells -quiet $pattern]
  if {[llength $stages] == 0} {
    item 0 "$label: no first synchronizer stages found"
    continue
  }
  set early_all {}
  set late_all  {}
  set missing   0
  foreach stage [lsort -dictionary [lmap cell $stages {get_full_name $cell}]] {
    set pin [get_pins -quiet $stage/D]
    if {[llength $pin] != 1} {
      item 0 "$label: no D pin on $stage"
      incr missing
      continue
    }
    lassign [arrivals $pin $clock] early late
    regexp {\[(\d+)\]\.[^.]+\.stage1} $stage -> bit
    if {$early eq "" || $late eq ""} {
      item 0 "$label bit $bit: no path from a $clock register"
      incr missing
      continue
    }
    puts [format "%-24s %4s %9.3f %9.3f" $label $bit $early $late]
    lappend early_all $early
    lappend late_all  $late
  }
  if {$missing > 0 || [llength $late_all] == 0} {
    continue
  }
  set latest [tcl::mathfunc::max {*}$late_all]
  set skew   [expr {$latest - [tcl::mathfunc::min {*}$early_all]}]
  item [expr {$latest <= $latest_ns}] [format "%s: latest bit %.3f ns (limit %.1f), %d bits, %s" \
    $label $latest $latest_ns [llength $late_all] $corner]
  item [expr {$skew <= $skew_ns}] [format "%s: bit skew %.3f ns, latest late less earliest early (limit %.1f), %s" \
    $label $skew $skew_ns $corner]
}

finish

# ============================================================================
# floorplan_targets.tcl : partition floorplan, pin and scan targets
# ============================================================================

set build_dir   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/agc_port"}]
set before_stitching [expr {[info exists ::env(BEFORE_STITCHING)] && $::env(BEFORE_STITCHING) eq "1"}]
set utilization_target    52.0
set utilization_tolerance 1.0
set chain_count           8
set passed 0
set failed 0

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
# Flow settings
# ----------------------------------------------------------------------------

# Each level's settings are read in an interpreter of their own
proc settings {design} {
  set reader [interp create]
  $reader eval [list cd [pwd]]
  if {[catch {$reader eval [list source flow/$design.tcl]} message]} {
    interp delete $reader
    return -code error $message
  }
  set values {}
  foreach name [$reader eval {info vars}] {
    if {[$reader eval [list array exists $name]]} {
      continue
    }
    dict set values $name [$reader eval [list set $name]]
  }
  interp delete $reader
  return $values
}

foreach {design layer} {agc_port Metal5 niwot_agc TopMetal1} {
  if {[catch {settings $design} values]} {
    item 0 "flow/$design.tcl: $values"
    continue
  }
  if {![dict exists $values max_route_layer]} {
    item 0 "$design: max_route_layer not set in flow/$design.tcl"
    continue
  }
  set value [dict get $values max_route_layer]
  item [expr {$value eq $layer}] "$design top routing layer $value (planned $layer)"
}

if {[catch {settings agc_port} port_settings]} {
  finish
}

# ----------------------------------------------------------------------------
# Utilization at synthesis
# ----------------------------------------------------------------------------

set report $build_dir/floorplan.rpt
set utilization ""
if {[file exists $report]} {
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^utilization_synth_pct\s+([\d.]+)\s*$} $line -> value]} {
      set utilization $value
    }
  }
  close $channel
}
if {$utilization eq ""} {
  item 0 "utilization: no utilization_synth_pct in $report"
} else {
  item [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization at synthesis %.1f%% (target %.0f%% within %.0f point)" \
       $utilization $utilization_target $utilization_tolerance]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {[info exists ::env(FLOORPLAN_DB)] && $::env(FLOORPLAN_DB) ne ""} {
  set database $::env(FLOORPLAN_DB)
} else {
  set database ""
  foreach stage {place global} {
    if {[file exists $build_dir/$stage.odb]} {
      set database $build_dir/$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  item 0 "no placed or globally placed database under $build_dir"
  finish
}
if {[catch {read_db $database} message]} {
  item 0 "reading $database: $message"
  finish
}
puts "NOTE database $database"

# Cells of a global placement stand off the rows until they are legalized,
# so such a database is legalized here, in this session only, before the
# keep-outs are judged.
if {[string match "*global*" [file tail $database]]} {
  if {[catch {detailed_placement} message]} {
    item 0 "legalizing $database for the keep-out check: $message"
    finish
  }
  puts "NOTE $database legalized in this session for the keep-out check"
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::units}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
# A rectilinear outline of four corners (five points, closed) is a rectangle
set points [[[$block getDieAreaPolygon] getPoints] size]
item [expr {$points <= 5}] [format "die outline %.2f x %.2f um, %s" [um [$die dx]] [um [$die dy]] \
  [expr {$points <= 5 ? "rectangular" : "[expr {$points - 1}] corners"}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set accumulator_master [dict get $port_settings accumulator_master]
set gain_master        [dict get $port_settings gain_master]
lassign [dict get $port_settings macro_halo] halo_x halo_y

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set accumulators 0
set gains 0
foreach macro $macros {
  set name   [$macro getName]
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  if {$master eq $accumulator_master} {
    incr accumulators
    item [expr {$orient eq "MX"}] "accumulator $name orientation $orient (planned MX)"
  } elseif {$master eq $gain_master} {
    incr gains
    item [expr {$orient eq "R0"}] "gain RAM $name orientation $orient (planned R0)"
  } else {
    item 0 "macro $name of $master is neither accumulator nor gain RAM"
  }
}
item [expr {$accumulators == 2 && $gains == 2}] "macros: $accumulators accumulators and $gains gain RAMs (planned 2 and 2)"

# Keep-out: no row and no cell inside the halo around each macro
item [expr {$halo_x > 0 && $halo_y > 0}] "macro halo in the flow settings $halo_x x $halo_y um"
foreach macro $macros {
  set box  [$macro getBBox]
  set xlo  [expr {[$box xMin] - round($halo_x * $units) + 1}]
  set xhi  [expr {[$box xMax] + round($halo_x * $units) - 1}]
  set ylo  [expr {[$box yMin] - round($halo_y * $units) + 1}]
  set yhi  [expr {[$box yMax] + round($halo_y * $units) - 1}]
  set rows_inside 0
  set first_inside {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $xhi && [$row_box xMax] > $xlo && [$row_box yMin] < $yhi && [$row_box yMax] > $ylo} {
      incr rows_inside
      if {[llength $first_inside] < 2} {
        lappend first_inside [format "%s at %.2f %.2f" [$row getName] [um [$row_box xMin]] [um [$row_box yMin]]]
      }
    }
  }
  set cells_inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $xhi && [$cell_box xMax] > $xlo && [$cell_box yMin] < $yhi && [$cell_box yMax] > $ylo} {
      incr cells_inside
      if {[llength $first_inside] < 4} {
        lappend first_inside [format "%s at %.2f %.2f" [$inst getName] [um [$cell_box xMin]] [um [$cell_box yMin]]]
      }
    }
  }
  set text "keep-out around [$macro getName]: $rows_inside rows and $cells_inside cells inside the halo"
  if {[llength $first_inside]} {
    append text " ([join $first_inside {, }])"
  }
  item [expr {$rows_inside == 0 && $cells_inside == 0}] $text
}

# ----------------------------------------------------------------------------
# Grid layers
# ----------------------------------------------------------------------------

# Straps of each supply over the logic, clear of the memories' own grid
set memory_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend memory_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    item 0 "grid: no $net_name net"
    continue
  }
  set straps [dict create Metal5 0 TopMetal1 0]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $straps $layer]} {
        continue
      }
      set over_memory 0
      foreach memory $memory_boxes {
        lassign $memory x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          set over_memory 1
        }
      }
      if {!$over_memory && max([$shape getDX], [$shape getDY]) >= [$core dx] / 4} {
        dict incr straps $layer
      }
    }
  }
  set metal5 [dict get $straps Metal5]
  set top1   [dict get $straps TopMetal1]
  item [expr {$metal5 > 0 && $top1 > 0}] \
    "$net_name straps over the logic: $metal5 on Metal5, $top1 on TopMetal1 (planned both)"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set south_pattern {^(rx_clk|rx_rst_n|rx_data|rx_marker)_[0-3]$|^beam_(data|valid|frame)$}
set wrong_south {}
set wrong_north {}
set south 0
set north 0
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} bus
  set box [$bterm getBBox]
  if {[$box xMin] == 0 && [$box xMax] == 0 && [$box yMin] == 0 && [$box yMax] == 0} {
    incr unplaced
    continue
  }
  set side other
  if {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  if {[regexp $south_pattern $bus]} {
    incr south
    if {$side ne "south"} {
      lappend wrong_south $name
    }
  } else {
    incr north
    if {$side ne "north"} {
      lappend wrong_north $name
    }
  }
}
item [expr {$unplaced == 0}] "pins placed ($unplaced without a shape)"
item [expr {$south > 0 && [llength $wrong_south] == 0}] \
  "lane and beam pins on the south edge: [expr {$south - [llength $wrong_south]}] of $south [lrange $wrong_south 0 4]"
item [expr {$north > 0 && [llength $wrong_north] == 0}] \
  "top-facing pins on the north edge: [expr {$north - [llength $wrong_north]}] of $north [lrange $wrong_north 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Follows scan_in[i] through scan inputs (SCD), lock-up latches and buffers
# to scan_out[i]. From each net the next chain element is searched through
# buffers and delay cells, since repair may buffer a flop's output for its
# functional loads and leave the scan input on one branch.
proc scan_next {net chain seen {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      return exit
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {($pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])) &&
        ![dict exists $seen [$inst getName]]} {
      return $inst
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "A" &&
        ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        set found [scan_next [$output getNet] $chain $seen [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc trace_chain {chain} {
  set block [ord::get_db_block]
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    return [list 0 0]
  }
  set net   [$start getNet]
  set flops 0
  set seen  {}
  while {1} {
    set next [scan_next $net $chain $seen]
    if {$next eq "exit"} {
      return [list 1 $flops]
    }
    if {$next eq ""} {
      return [list 0 $flops]
    }
    dict set seen [$next getName] 1
    if {[string match sg13g2_sdf* [[$next getMaster] getName]]} {
      incr flops
    }
    set output [$next findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return [list 0 $flops]
    }
    set net [$output getNet]
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set complete 0
set on_chains 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] reached flops
  incr on_chains $flops
  lappend lengths $flops
  if {$reached} {
    incr complete
  }
}

if {$complete == 0 && $on_chains == 0} {
  if {$before_stitching} {
    puts "NOTE chains: not stitched, not judged because BEFORE_STITCHING=1 says this stage precedes stitching"
  } else {
    item 0 "chains: not stitched ($scan_flops scan flops; set BEFORE_STITCHING=1 only for a database that precedes stitching)"
  }
} else {
  item [expr {$complete == $chain_count}] "chains: $complete of $chain_count run from scan_in to scan_out (flops per chain: $lengths)"
  item [expr {$on_chains == $scan_flops}] "chains: $on_chains of $scan_flops scan flops on a chain"
}

finish

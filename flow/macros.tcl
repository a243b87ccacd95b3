# ============================================================================
# macros.tcl : memory and partition placement by band
# ============================================================================

source flow/common.tcl
open_checkpoint floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [micron [$core xMin]]
set core_right  [micron [$core xMax]]
set core_bottom [micron [$core yMin]]
set core_top    [micron [$core yMax]]

# The one instance of a master whose name holds the path fragment; the
# database keeps escapes in flattened names, so they are dropped first
proc find_macro {master fragment} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string first $fragment $name] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match '$fragment'"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [micron [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [micron [[$inst getMaster] getHeight]]
}

# Lower-left corner of the placed outline, memories on the site grid in x and
# the row grid in y; partitions exactly where asked, so no channel grows
proc place_firm {inst x y orient {snap 1}} {
  if {$snap} {
    set x [expr {$::core_left + floor(($x - $::core_left) / 0.48) * 0.48}]
    set y [expr {$::core_bottom + round(($y - $::core_bottom) / 3.78) * 3.78}]
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "%-48s %-8s %9.2f %9.2f" [$inst getName] $orient $x $y]
}

if {$design eq "agc_port"} {

  # --------------------------------------------------------------------------
  # Partition: rows A and B between the datapath and north bands
  # --------------------------------------------------------------------------

  array set edge [band_edges]

  set accumulator_even [find_macro $accumulator_master $even_path]
  set accumulator_odd  [find_macro $accumulator_master $odd_path]
  set gain_even        [find_macro $gain_master $even_path]
  set gain_odd         [find_macro $gain_master $odd_path]

  # Row A: accumulators mirrored so their pins face the north band, with
  # the corridor between them
  set accumulator_w [macro_width $accumulator_even]
  place_firm $accumulator_even $core_left $edge(row_a) MX
  place_firm $accumulator_odd [expr {$core_left + $accumulator_w + $corridor}] $edge(row_a) MX

  # Row B: gain memories back to back with row A, pins facing the datapath,
  # each centred under its own accumulator
  set gain_w [macro_width $gain_even]
  set inset  [expr {($accumulator_w - $gain_w) / 2}]
  set row_a_y [expr {$core_bottom + round(($edge(row_a) - $core_bottom) / 3.78) * 3.78}]
  set row_b_y [expr {$core_bottom + floor(($row_a_y - [macro_height $gain_even] - $core_bottom) / 3.78) * 3.78}]
  place_firm $gain_even [expr {$core_left + $inset}] $row_b_y R0
  place_firm $gain_odd [expr {$core_left + $accumulator_w + $corridor + $inset}] $row_b_y R0

} else {

  # --------------------------------------------------------------------------
  # Top: partitions in a row on the south edge, memories on the north edge
  # --------------------------------------------------------------------------

  for {set index 0} {$index < 4} {incr index} {
    set partition [find_macro $partition_master u_port$index]
    set x [expr {$edge_space + $index * ([macro_width $partition] + $channel)}]
    place_firm $partition $x [expr {$edge_space + $south_band}] R0 0
  }

  # The memories block Metal1 to Metal4, and the strip's horizontal wiring
  # is densest at its centre, where the buses of both halves meet the beam
  # switch, the engine and the arbiter. The histogram banks, which meet the
  # engine through ten signals, stand at the east end of the north edge,
  # where only u_port3's buses pass under them. The map memory, which meets
  # the beam switch through 41 signals, stands west of them: on the centre
  # line it took the tracks under it from the buses (trial t350). All pins
  # face south.
  set bank0 [find_macro $histogram_master $histogram_bank0_path]
  set bank1 [find_macro $histogram_master $histogram_bank1_path]
  set map   [find_macro $map_master $map_path]
  set memory_y [expr {$core_top - [macro_height $bank0]}]
  set memory_y [expr {$core_bottom + floor(($memory_y - $core_bottom) / 3.78) * 3.78}]
  set bank1_x [expr {$core_right - [macro_width $bank1]}]
  set bank0_x [expr {$bank1_x - $memory_gap - [macro_width $bank0]}]
  place_firm $bank0 $bank0_x $memory_y R0
  place_firm $bank1 $bank1_x $memory_y R0
  set map_y [expr {$core_top - [macro_height $map]}]
  set map_y [expr {$core_bottom + floor(($map_y - $core_bottom) / 3.78) * 3.78}]
  place_firm $map [expr {$bank0_x - $memory_gap - [macro_width $map]}] $map_y R0
}

# ----------------------------------------------------------------------------
# Rows and checks
# ----------------------------------------------------------------------------

# No cell rows under a macro or inside its halo
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# cut_rows leaves a row segment that an earlier cut made whole when a second
# macro's halo covers it (seen under the west accumulator, where the rows
# between the two gain memories ran under its lower edge). Each row is cut
# again here against every macro's halo.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list \
      [expr {[$box xMin] - [dbu [lindex $macro_halo 0]]}] [expr {[$box yMin] - [dbu [lindex $macro_halo 1]]}] \
      [expr {[$box xMax] + [dbu [lindex $macro_halo 0]]}] [expr {[$box yMax] + [dbu [lindex $macro_halo 1]]}]]
  }
}
set recut 0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set next {}
    foreach span $free {
      lassign $span a b
      if {$b <= $x0 || $a >= $x1} {
        lappend next $span
        continue
      }
      if {$a < $x0} {
        lappend next [list $a $x0]
      }
      if {$b > $x1} {
        lappend next [list $x1 $b]
      }
    }
    set free $next
  }
  if {[llength $free] == 1 && [lindex $free 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  incr recut
  set site    [$row getSite]
  set pitch   [$site getWidth]
  set name    [$row getName]
  set y       [$box yMin]
  set orient  [$row getOrient]
  set origin  [$row getOrigin]
  odb::dbRow_destroy $row
  set piece 0
  foreach span $free {
    lassign $span a b
    set first [expr {[lindex $origin 0] + int(ceil(double($a - [lindex $origin 0]) / $pitch)) * $pitch}]
    set count [expr {int(($b - $first) / $pitch)}]
    if {$count < 10} {
      continue
    }
    odb::dbRow_create $block ${name}_$piece $site $first $y $orient HORIZONTAL $count $pitch
    incr piece
  }
}
puts "rows cut again against the macro halos: $recut"

# cut_rows left row segments that start in the halo of one memory running on
# under its neighbour (three rows under the even accumulator, filled with
# fill cells over its array), so every row that still meets a halo goes
set halo_x [dbu [lindex $macro_halo 0]]
set halo_y [dbu [lindex $macro_halo 1]]
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $halo_x && [$box xMax] > [$macro xMin] - $halo_x &&
        [$box yMin] < [$macro yMax] + $halo_y && [$box yMax] > [$macro yMin] - $halo_y} {
      odb::dbRow_destroy $row
      incr removed_rows
      break
    }
  }
}
puts "rows still under a macro halo, removed: $removed_rows"

# The accumulators run from the core's edges to the corridor, so the strips
# west of the even gain memory and east of the odd one open only to the
# south. The placer counted a straight line through the accumulator from a
# cell there to the north band; routing went round the accumulator's far end,
# and a gain-multiply stage got about 4 ns of buffered wire (sign-off of the
# partition, setup at the slow corner). These dead-end pockets keep no rows.
if {$design eq "agc_port"} {
  set pockets {}
  set even_box [$gain_even getBBox]
  set odd_box  [$gain_odd getBBox]
  lappend pockets [list [$core xMin] [$even_box yMin] [$even_box xMin] [$even_box yMax]]
  lappend pockets [list [$odd_box xMax] [$odd_box yMin] [$core xMax] [$odd_box yMax]]
  set pocket_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach pocket $pockets {
      lassign $pocket x0 y0 x1 y1
      if {[$box yMin] >= $y0 - $halo_y && [$box yMax] <= $y1 + $halo_y &&
          [$box xMin] < $x1 && [$box xMax] > $x0} {
        odb::dbRow_destroy $row
        incr pocket_rows
        break
      }
    }
  }
  puts "rows in the dead-end pockets beside the gain memories, removed: $pocket_rows"
}

set report [open_report macros]
set macro_list {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_list $inst
  }
}
set problems 0
foreach inst $macro_list {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {!$inside} {
    incr problems
  }
  report_line $report [$inst getName] [format "%-4s %9.2f %9.2f %9.2f %9.2f %s" [$inst getOrient] \
    [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]] \
    [expr {$inside ? "inside" : "OUTSIDE"}]]
}
foreach first $macro_list {
  foreach second $macro_list {
    if {[$first getId] < [$second getId]} {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        incr problems
        report_line $report overlap "[$first getName] [$second getName]"
      }
    }
  }
}
report_line $report macro_problems $problems
close_report $report macros

save_checkpoint macros

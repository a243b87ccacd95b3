# ============================================================================
# fill_trim.tcl : fill taken out of empty stretches of rows
# ============================================================================

# Each fill cell carries tie and filler diffusion, so fill over the empty
# stretches of a wide core is most of what the DRC decks read there. Fill
# stays wherever a cell is near. A stretch is cleared in windows of
# $fill_trim_window um, over both rows that share an n-well, and the cut is
# made at the window's edge in both rows, so the well ends in one straight
# edge and never at a small offset from its neighbour's end.

set block      [ord::get_db_block]

# Site grid
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set grid_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
foreach row [$block getRows] {
  set grid_origin [expr {min($grid_origin, [lindex [$row getOrigin] 0])}]
}

set window [expr {round($fill_trim_window * [$block getDbUnitsPerMicron] / $site_width) * $site_width}]

# Windows that hold a cell, by n-well pair
proc well_of {inst} {
  set y [[$inst getBBox] yMin]
  if {[$inst getOrient] in {MX R180}} {
    return [expr {$y - $::row_height}]
  }
  return $y
}

set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells || ![$master isCore] || ![$inst isPlaced]} {
    continue
  }
  set box   [$inst getBBox]
  set first [expr {([$box xMin] - $grid_origin) / $window}]
  set last  [expr {([$box xMax] - 1 - $grid_origin) / $window}]
  for {set k $first} {$k <= $last} {incr k} {
    dict set occupied "[well_of $inst],$k" 1
  }
}

proc window_is_clear {well_y k} {
  return [expr {![dict exists $::occupied "$well_y,$k"]}]
}

# Fill in clear windows removed, and the parts of cut cells outside them refilled
set removed 0
set added   0
set cleared [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $fill_cells} {
    continue
  }
  set box    [$inst getBBox]
  set row_y  [$box yMin]
  set well_y [well_of $inst]
  set first [expr {([$box xMin] - $grid_origin) / $window}]
  set last  [expr {([$box xMax] - 1 - $grid_origin) / $window}]
  set any_clear 0
  for {set k $first} {$k <= $last} {incr k} {
    if {[window_is_clear $well_y $k]} {
      set any_clear 1
      dict set cleared "$well_y,$k" 1
    }
  }
  if {!$any_clear} {
    continue
  }

  # Sites of the cut cell that stay outside every clear window
  set orient  [$inst getOrient]
  set keep    {}
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    if {![window_is_clear $well_y [expr {($x - $grid_origin) / $window}]]} {
      lappend keep $x
    }
  }
  odb::dbInst_destroy $inst
  incr removed

  # Refill each run of kept sites, largest cells first
  set runs {}
  foreach x $keep {
    if {[llength $runs] && [lindex $runs end 1] == $x} {
      lset runs end 1 [expr {$x + $site_width}]
    } else {
      lappend runs [list $x [expr {$x + $site_width}]]
    }
  }
  foreach run $runs {
    lassign $run x end
    while {$x < $end} {
      foreach cell $fill_cells {
        set width [[[ord::get_db] findMaster $cell] getWidth]
        if {$x + $width <= $end} {
          break
        }
      }
      set new [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "FILL_TRIM_$added"]
      $new setOrient $orient
      $new setLocation $x $row_y
      $new setPlacementStatus PLACED
      incr added
      set x [expr {$x + $width}]
    }
  }
}
global_connect

set cleared_area [expr {[dict size $cleared] * [micron $window] * 2 * [micron $row_height]}]
puts [format "fill trim: %d fill cells removed, %d added at cut edges, %d windows of %.2f um cleared (about %.0f um2 of rows)" \
  $removed $added [dict size $cleared] [micron $window] $cleared_area]

# ============================================================================
# pins.tcl : pin order from the edge tables
# ============================================================================

source flow/common.tcl
open_checkpoint macros

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_w [micron [$die xMax]]
set die_h [micron [$die yMax]]
set track 0.48

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# One row a pin or a bus range (name[first:last], in that order); pins of a
# group sit side by side, centred on a fraction of the edge, west first
proc read_pin_table {path} {
  set rows {}
  set channel [open $path]
  gets $channel header
  if {$header ne "group,centre,pin"} {
    error "$path: unexpected header '$header'"
  }
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 3} {
      error "$path: cannot read '$line'"
    }
    lassign $fields group centre pin
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pin -> bus first last]} {
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend rows [list $group $centre "$bus\[$bit\]"]
      }
    } else {
      lappend rows [list $group $centre $pin]
    }
  }
  close $channel
  return $rows
}

proc find_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# ----------------------------------------------------------------------------
# Placement of one pin
# ----------------------------------------------------------------------------

set placed [dict create]

proc place_edge_pin {name edge x} {
  global placed die_w die_h track pin_layer_v
  find_port $name
  if {[dict exists $placed $name]} {
    error "pin $name placed twice"
  }
  set x [expr {round($x / $track) * $track}]
  set y [expr {$edge eq "south" ? 0.0 : $die_h}]
  place_pin -pin_name $name -layer $pin_layer_v -location [list $x $y] \
    -pin_size {0.20 1.0} -force_to_die_boundary -placed_status
  dict set placed $name [list $edge $x]
}

# Groups from a table, each centred on its fraction of the die width
proc place_table {path edge} {
  global die_w pin_pitch
  set groups [dict create]
  foreach row [read_pin_table $path] {
    lassign $row group centre pin
    dict lappend groups $group [list $centre $pin]
  }
  set spans {}
  dict for {group members} $groups {
    set centre [lindex $members 0 0]
    set width  [expr {([llength $members] - 1) * $pin_pitch}]
    set x      [expr {$centre * $die_w - $width / 2}]
    lappend spans [list $x [expr {$x + $width}] $group]
    foreach member $members {
      place_edge_pin [lindex $member 1] $edge $x
      set x [expr {$x + $pin_pitch}]
    }
  }
  set spans [lsort -real -index 0 $spans]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set previous [lindex $spans [expr {$index - 1}]]
    set current  [lindex $spans $index]
    if {[lindex $current 0] < [lindex $previous 1] + $pin_pitch} {
      error "$path: groups [lindex $previous 2] and [lindex $current 2] overlap"
    }
  }
  if {[lindex $spans 0 0] < 0 || [lindex $spans end 1] > $die_w} {
    error "$path: a group runs off the edge"
  }
}

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------

foreach path $pin_tables {
  set edge [lindex [split [file rootname [file tail $path]] .] end]
  place_table $path $edge
}

# ----------------------------------------------------------------------------
# Top pins over the partitions' own pins
# ----------------------------------------------------------------------------

# Each lane and beam port lands straight above the partition pin on its net
if {$design eq "niwot_agc"} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp $aligned_pattern $name]} {
      continue
    }
    set partition_pin {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
        set partition_pin $iterm
      }
    }
    if {$partition_pin eq ""} {
      error "port $name reaches no partition pin"
    }
    set box [$partition_pin getBBox]
    place_edge_pin $name south [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set missing {}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins without a place: [lrange $missing 0 20]"
}

set report [open_report pins]
report_line $report pins [dict size $placed]
foreach edge {south north} {
  set count 0
  dict for {name place} $placed {
    if {[lindex $place 0] eq $edge} {
      incr count
    }
  }
  report_line $report ${edge}_pins $count
}
close_report $report pins

save_checkpoint pins

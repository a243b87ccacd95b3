# ============================================================================
# port_placement.tcl : top cells beside the partition they serve
# ============================================================================
# Reads DB_FILE. Counts the top's cells whose nets meet exactly one
# partition, and how many of them stand above that partition.

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Partition spans
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "u_port*" [$inst getName]]} {
    set box [$inst getBBox]
    dict set spans [$inst getName] [list [$box xMin] [$box xMax]]
  }
}
if {[dict size $spans] != 4} {
  error "found [dict size $spans] partitions, expected 4"
}

# Partitions each cell meets, through any of its nets
set served [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![dict exists $spans [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      dict lappend served [$cell getName] [$inst getName]
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
foreach kind {register other} {
  set count($kind) 0
  set above($kind) 0
  set distance($kind) 0.0
}
dict for {name partitions} $served {
  set partitions [lsort -unique $partitions]
  if {[llength $partitions] != 1} {
    continue
  }
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set kind [expr {[string match "sg13g2_*df*" $master] ? "register" : "other"}]
  lassign [dict get $spans [lindex $partitions 0]] low high
  set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  incr count($kind)
  if {$x >= $low && $x <= $high} {
    incr above($kind)
  } else {
    set distance($kind) [expr {$distance($kind) + min(abs($x - $low), abs($x - $high)) / double($dbu)}]
  }
}
foreach kind {register other} {
  set outside [expr {$count($kind) - $above($kind)}]
  puts [format "%-9s cells meeting one partition %6d, above it %6d (%.1f%%), mean distance of the rest %.0f um" \
    $kind $count($kind) $above($kind) [expr {$count($kind) ? 100.0 * $above($kind) / $count($kind) : 0}] \
    [expr {$outside ? $distance($kind) / $outside : 0}]]
}

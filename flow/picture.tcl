# ============================================================================
# picture.tcl : outline, macros, cells and pins as a box list
# ============================================================================
# Reads DB_FILE and writes BOX_FILE for flow/picture.py.

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set out   [open $::env(BOX_FILE) w]

proc box_line {out kind box dbu} {
  puts $out [format "%s %.2f %.2f %.2f %.2f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

box_line $out die  [$block getDieArea] $dbu
box_line $out core [$block getCoreArea] $dbu

# Instances by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $out macro [$inst getBBox] $dbu
  } elseif {[$master isFiller]} {
    continue
  } elseif {[string match "*clkbuf*" [$master getName]] || [$inst isDoNotTouch]} {
    box_line $out cell [$inst getBBox] $dbu
  } elseif {[$master getType] eq "CORE" || [string match "CORE*" [$master getType]]} {
    if {[string match "sg13g2_*df*" [$master getName]] || [string match "sg13g2_sdf*" [$master getName]]} {
      box_line $out flop [$inst getBBox] $dbu
    } else {
      box_line $out cell [$inst getBBox] $dbu
    }
  }
}

# Pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      box_line $out pin $box $dbu
    }
  }
}

# Routed signal wires, when there are any
set path_itr   [odb::new_dbWirePathItr]
set path       [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        puts $out [format "wire_%s %.2f %.2f %.2f %.2f" $layer \
          [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
          [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
      }
    }
  }
}
close $out

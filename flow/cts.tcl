# ============================================================================
# cts.tcl : clock trees and the groups clocked apart from them
# ============================================================================

source flow/common.tcl
source flow/clocks.tcl
open_checkpoint_corners place
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder balances the memories with the registers, but they must
# lead them, so their clock pins rejoin the built tree at an earlier buffer
foreach inst [memory_instances] {
  foreach iterm [memory_clock_iterms $inst] {
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds every tree net, the leaves too. Without
# a sink buffer the tree builder sizes the leaves for a wire across the whole
# core at 1% of their load limit, which only the largest buffer passes.
set sink_buffer_option {}
if {[info exists cts_sink_buffer]} {
  set sink_buffer_option [list -sink_clustering_buffer $cts_sink_buffer]
}
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  {*}$sink_buffer_option \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance \
  -no_obstruction_aware \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# The tree builder's clusters reach past their diameter, and a sink buffer
# on a long cluster breaks the clock slew limit: sign-off read up to 193 ps
# against 150 ps at 32 clock pins of the top, all on four sg13g2_buf_4 leaves
# whose nets reach 412 to 561 um in half-perimeter (R24). Such a leaf takes
# the larger leaf buffer.
if {[info exists cts_sink_buffer]} {
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $cts_sink_buffer} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set reach [micron [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$reach > $cts_sink_reach} {
      replace_cell [$inst getName] $cts_leaf_buffer
      incr resized
    }
  }
  puts "sink buffers over $cts_sink_reach um of reach resized to $cts_leaf_buffer: $resized"
}

set_propagated_clock [all_clocks]
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Lane trees without idle levels
# ----------------------------------------------------------------------------

# The tree builder gives each lane's entry gates a tree with single-load
# buffers in it and each gate's registers a root buffer of their own, and
# then delays the lane's other registers to match. The lane registers so sat
# 1.2 to 1.35 ns behind the pin (R14, p15), which left the capture registers
# about 0.06 ns between the 0.9 ns capture insertion and the 0.5 ns lane skew.
# An inner tree buffer under another buffer hands its loads to its input net
# where they stay within the fanout limit and the net's reach. The delay
# chain ahead of the lane's other registers then loses its last links while
# those registers stay later than the gated ones.
proc tree_clock {cell} {
  set clocks [get_property [get_pins [get_full_name $cell]/X] clocks]
  if {[llength $clocks] == 0} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

proc net_loads {net except} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
    if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne $except} {
      lappend loads [get_full_name $pin]
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

# Half perimeter in um of the pins that would share the input net
proc merged_reach {driver loads} {
  set xs {}
  set ys {}
  foreach pin [concat [list [get_full_name $driver]] $loads] {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    lappend xs [micron $x]
    lappend ys [micron $y]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc bypass_buffer {name} {
  set in_net  [get_full_name [get_nets -of_objects [get_pins $name/A]]]
  set out_net [get_full_name [get_nets -of_objects [get_pins $name/X]]]
  set loads [net_loads $out_net ""]
  foreach load $loads {
    disconnect_pin $out_net $load
    connect_pin $in_net $load
  }
  disconnect_pin $in_net $name/A
  disconnect_pin $out_net $name/X
  delete_net $out_net
  delete_instance [get_cells $name]
  return $loads
}

# One pass over the lane trees; returns the number of buffers taken out
proc bypass_single_links {} {
  set count 0
  foreach cell [get_cells -quiet clkbuf_*] {
    set name [get_full_name $cell]
    if {[llength [get_cells -quiet $name]] == 0 || ![string match rx_clk_* [tree_clock $cell]]} {
      continue
    }
    set in_net  [get_full_name [get_nets -of_objects [get_pins $name/A]]]
    set out_net [get_full_name [get_nets -of_objects [get_pins $name/X]]]
    set loads   [net_loads $out_net ""]
    set driver  [net_driver $in_net]
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    # Inner buffers only, under a buffer: a clock gate keeps its root buffer
    # (driving the leaf buffers itself, its slew took back all that the level
    # saved), the lane's clock mux its two loads, and the registers their leaf
    if {![string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    set inner 1
    foreach load $loads {
      set ref [get_property [get_cells -of_objects [get_pins $load]] ref_name]
      if {![string match sg13g2_buf_* $ref] && ![string match *lgcp* $ref]} {
        set inner 0
      }
    }
    set shared [expr {[llength [net_loads $in_net $name/A]] + [llength $loads]}]
    if {!$inner || $shared > $::cts_cluster_size || [merged_reach $driver $loads] > $::cts_buffer_distance} {
      continue
    }
    bypass_buffer $name
    incr count
  }
  return $count
}

if {[info exists lane_gated_registers]} {
  while {[set removed [bypass_single_links]] > 0} {
    puts "lane trees: $removed single-load buffers taken out"
  }
  estimate_parasitics -placement
  foreach {label clock ports} $port_register_groups {
    if {![string match rx_clk_* $clock]} {
      continue
    }
    set capture [port_registers $ports]
    while 1 {
      set arrival [register_arrivals slow]
      set gated {}
      set other {}
      dict for {pin time} [dict get $arrival $clock] {
        if {$pin in $capture} {
          continue
        } elseif {[string match $lane_gated_registers $pin]} {
          lappend gated $time
        } else {
          lappend other $time
        }
      }
      set gated_max [tcl::mathfunc::max {*}$gated]
      set other_max [tcl::mathfunc::max {*}$other]
      puts [format "lane tree %s: gated registers up to %.3f ns, others up to %.3f ns" $clock $gated_max $other_max]
      if {$other_max - $gated_max < $lane_chain_step} {
        break
      }
      # The last link of the delay chain: a delay buffer that drives no other
      set tail ""
      foreach cell [get_cells -quiet delaybuf_*_$clock] {
        set out_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/X]]]
        set next 0
        foreach load [net_loads $out_net ""] {
          if {[string match delaybuf_* [get_full_name [get_cells -of_objects [get_pins $load]]]]} {
            set next 1
          }
        }
        if {!$next} {
          set tail [get_full_name $cell]
        }
      }
      if {$tail eq ""} {
        break
      }
      puts "lane tree $clock: $tail taken out of the delay chain"
      bypass_buffer $tail
      estimate_parasitics -placement
    }
  }
}

# ----------------------------------------------------------------------------
# Scan clock trunk
# ----------------------------------------------------------------------------

# In shift every register is on scan_clk, through the clock muxes and the
# register trees behind them, and at the top through each partition's pin.
# Placement held the scan clock net against repair. It gets a trunk here,
# along the partitions' north edge at the top and at the height of the far
# muxes in a partition, with a driver beside every partition pin and mux test
# input, before any balancing below: the slew at a mux's test input reaches
# the arrivals of its functional tree too.

# Instance name stem for the cells added at a sink
proc scan_name {pin} {
  return [string map {. _ \\[ _ \\] {}} [lindex [split $pin /] 0]]
}

# Repeater beside the given point that takes over the loads; returns its net
proc scan_repeater {net loads x y} {
  insert_buffer -buffer_cell $::scan_clock_buffer -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name scan_clock_repeater -net_name scan_clock_trunk
  return [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]]
}

# Nets of the tree below the given one, marked as clock nets as they are
# found: the parasitics estimate gives the clock wire values only to those
proc scan_tree_nets {root_net} {
  set nets [list $root_net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

if {[info exists scan_clock_port]} {
  set port_net [[$block findBTerm $scan_clock_port] getNet]
  if {[llength [$port_net getITerms]] != 1} {
    error "$scan_clock_port has no input buffer of its own"
  }
  set input_buffer [[lindex [$port_net getITerms] 0] getInst]
  set scan_root_net [[$input_buffer findITerm X] getNet]
  $scan_root_net setDoNotTouch 0

  # The hold kept the port buffer at its first size, too weak for the trunk.
  # The estimate right after the swap keeps insert_buffer below from failing
  # on the swapped cell's parasitics (EST-0104).
  replace_cell [$input_buffer getName] $scan_clock_buffer
  estimate_parasitics -placement

  # Sinks, and the registers behind each mux by the clock at its output
  set arrival [register_arrivals slow]
  set partition_pins {}
  set mux_groups [dict create]
  foreach iterm [$scan_root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$inst getMaster] getName] in $blocks} {
      lappend partition_pins $pin
      continue
    }
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] clocks]
    if {[llength $clocks] != 1} {
      error "$pin on the scan clock net is neither a partition pin nor a clock mux input"
    }
    dict set mux_groups $pin [dict keys [dict get $arrival [get_name [lindex $clocks 0]]]]
  }

  # Drivers
  set loads {}
  foreach pin [concat $partition_pins [dict keys $mux_groups]] {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    set name [scan_name $pin]_scan
    insert_buffer -buffer_cell $cts_pin_buffer -net [get_full_name [get_nets -of_objects [get_pins $pin]]] \
      -load_pins [list $pin] -location [list [micron $x] [expr {[micron $y] + 4.0}]] \
      -buffer_name ${name}_driver -net_name ${name}_pin
    set driver_pin [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
    lappend loads [get_full_name [get_cells -of_objects $driver_pin]]/A
  }

  # Repeaters from the input buffer down to the trunk, then each way along
  # it, no more than the spacing apart, until every driver lies within half
  # a spacing of one
  lassign [[$input_buffer findITerm X] getAvgXY] found x y
  set x [micron $x]
  set y [micron $y]
  if {[llength $partition_pins] > 0} {
    set pin_heights {}
    foreach pin $partition_pins {
      lappend pin_heights [micron [lindex [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] 2]]
    }
    set trunk_y [expr {[mean $pin_heights] + 10.0}]
  } else {
    # In a partition the drivers within half a spacing of the input buffer
    # stay on its net, so that none is taken down the trunk and back up, and
    # the trunk runs at the mean height of the others
    set far_loads {}
    set heights {}
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found load_x load_y
      if {abs([micron $load_x] - $x) + abs([micron $load_y] - $y) > $scan_clock_spacing / 2} {
        lappend far_loads $pin
        lappend heights [micron $load_y]
      }
    }
    set loads $far_loads
    set trunk_y [mean $heights]
  }
  if {[llength $loads] > 0} {
    set net [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]]
    set hops [expr {max(1, int(ceil(abs($trunk_y - $y) / $scan_clock_spacing)))}]
    for {set index 1} {$index <= $hops} {incr index} {
      set net [scan_repeater $net $loads $x [expr {$y + ($trunk_y - $y) * $index / $hops}]]
    }
    set hub_net $net
    foreach side {-1 1} {
      set net $hub_net
      set at $x
      while 1 {
        set far {}
        set reach 0.0
        foreach pin $loads {
          lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found load_x load_y
          set distance [expr {$side * ([micron $load_x] - $at)}]
          if {$distance > $scan_clock_spacing / 2} {
            lappend far $pin
            set reach [expr {max($reach, $distance)}]
          }
        }
        if {[llength $far] == 0} {
          break
        }
        set at [expr {$at + $side * min($scan_clock_spacing, $reach)}]
        set net [scan_repeater $net $far $at $trunk_y]
      }
    }
  }
  scan_tree_nets $scan_root_net
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Groups clocked apart from the tree
# ----------------------------------------------------------------------------

# Tree buffer outputs of one clock with their slow-corner arrival, place and
# spare fanout
proc tap_points {clock} {
  sta::worst_slack_cmd max
  set points {}
  foreach pin [get_pins -hierarchical */X] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set time [pin_arrival $pin $clock slow]
    if {$time eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net   [$iterm getNet]
    set loads [expr {[llength [$net getITerms]] - 1}]
    lassign [$iterm getAvgXY] found x y
    lappend points [list $time $net $loads [micron $x] [micron $y] [$iterm getInst]]
  }
  return $points
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + [micron $x]}]
    set sum_y [expr {$sum_y + [micron $y]}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A group larger than one tree net gets leaf buffers of its own, each beside
# its share of the sinks; returns the pins that join the tree
proc leaf_buffers {name iterms} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::cts_leaf_buffer]
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $iterms]
  set size   [expr {$::cts_cluster_size - 1}]
  set count  [expr {([llength $sorted] + $size - 1) / $size}]
  set share  [expr {([llength $sorted] + $count - 1) / $count}]
  set inputs {}
  for {set index 0} {$index < $count} {incr index} {
    set members [lrange $sorted [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    set buffer [odb::dbInst_create $block $master ${name}_leaf_buffer_$index]
    set net    [odb::dbNet_create $block ${name}_leaf_$index]
    $net setSigType CLOCK
    lassign [centroid $members] x y
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# The inputs join the tree buffer whose arrival, with allowances for the
# leaf buffer and the wire, is nearest the target; a large group joins four
# inputs at a time, so no tree net passes the fanout limit
proc join_tree {inputs clock target delay} {
  if {[llength $inputs] > 4} {
    set notes {}
    for {set first 0} {$first < [llength $inputs]} {incr first 4} {
      lappend notes [join_tree [lrange $inputs $first [expr {$first + 3}]] $clock $target $delay]
    }
    return [join $notes "; "]
  }
  lassign [centroid $inputs] x y
  set best {}
  set own_insts {}
  foreach iterm $inputs {
    lappend own_insts [$iterm getInst]
  }
  foreach point [tap_points $clock] {
    lassign $point time net loads tap_x tap_y driver
    if {$driver in $own_insts} {
      continue
    }
    set own 0
    foreach iterm $inputs {
      if {[$iterm getNet] eq $net} {
        incr own
      }
    }
    if {$loads - $own + [llength $inputs] > $::cts_cluster_size} {
      continue
    }
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set estimate [expr {$time + $delay + $::cts_wire_delay * $distance / 100.0}]
    set cost [expr {abs($estimate - $target) + 0.0002 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $estimate $distance]
    }
  }
  if {$best eq ""} {
    error "no tree net of $clock can take [llength $inputs] more loads"
  }
  lassign $best cost net estimate distance
  foreach iterm $inputs {
    $iterm disconnect
    $iterm connect $net
  }
  return [format "joins %s: estimate %.3f for target %.3f, %.0f um away" [$net getName] $estimate $target $distance]
}

# Tree buffers left without loads by the moves above, deleted through the
# timer's own netlist commands: remove_buffers leaves the parasitics of such
# a buffer behind (EST-0104)
proc remove_idle_buffers {} {
  while 1 {
    set idle {}
    foreach cell [get_cells -quiet {clkbuf_* delaybuf_*}] {
      set inst [sta::sta_to_db_inst $cell]
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend idle $cell
      }
    }
    if {[llength $idle] == 0} {
      return
    }
    puts "idle tree buffers removed: [llength $idle]"
    foreach cell $idle {
      set name [get_full_name $cell]
      foreach port {A X} {
        set net [get_nets -quiet -of_objects [get_pins $name/$port]]
        if {[llength $net] > 0} {
          set net_name [get_full_name $net]
          disconnect_pin $net_name $name/$port
          if {$port eq "X"} {
            delete_net $net_name
          }
        }
      }
      delete_instance $cell
    }
  }
}

proc group_arrival {clock_pins clock} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $clock_pins {
    set time [pin_arrival [get_pins $pin] $clock slow]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [mean $times]
}

proc iterms_of {pins} {
  set found {}
  foreach pin $pins {
    lappend found [sta::sta_to_db_pin [get_pins $pin]]
  }
  return $found
}

# Every group: its sinks, clock, target arrival, allowance and joining pins
set groups {}

# Memories lead the registers at their pins by the planned margin, so their
# read has time and their input hold needs fewer delay cells
set arrival [register_arrivals slow]
foreach inst [memory_instances] {
  set name [$inst getName]
  set sram_pins   [get_pins -of_objects [get_cells $name] -filter "direction==input && is_clock==0"]
  set output_pins [get_pins -of_objects [get_cells $name] -filter "direction==output"]
  set times {}
  foreach register [lsort -unique [concat [registers_at $sram_pins in] [registers_at $output_pins out]]] {
    if {[dict exists $arrival core_clk $register]} {
      lappend times [dict get $arrival core_clk $register]
    }
  }
  set iterms [memory_clock_iterms $inst]
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock==1"] {
    lappend pins [get_full_name $pin]
  }
  lappend groups [list $name $pins core_clk [expr {[mean $times] - $memory_lead}] 0.0 $iterms]
}

# Registers that lead the tree by a set margin, for a long path that starts
# at them and has hold to spare: each gets a leaf buffer of its own and joins
# the tree buffer nearest the mean arrival of its clock less the lead. A bare
# clock pin could only join a leaf net or a net one level up, which at the top
# with sg13g2_buf_4 leaves put the core reset synchronizer 0.11 ns late or
# 0.17 ns early; the early one cost the reset's removal checks a 0.62 ns delay
# cell on its trunk and setup at the partitions' core_rst_n -0.449 ns.
if {[info exists early_registers]} {
  foreach {pattern clock lead} $early_registers {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      error "early register $pattern: no such cell"
    }
    set clock_mean [mean [dict values [dict get $arrival $clock]]]
    foreach cell $cells {
      set name [get_full_name $cell]
      set pins {}
      set iterms {}
      foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        lappend pins [get_full_name $pin]
        lappend iterms [sta::sta_to_db_pin $pin]
      }
      if {[llength $pins] != 1} {
        error "early register $name: [llength $pins] clock pins"
      }
      set inputs [leaf_buffers [regsub -all {[^A-Za-z0-9_]+} $name _] $iterms]
      lappend groups [list $name $pins $clock [expr {$clock_mean - $lead}] $cts_leaf_delay $inputs]
    }
  }
}

# Lane capture registers clock early, for the hold window at the pins, but
# within the lane clock's skew of its other registers
foreach {label clock ports} $port_register_groups {
  if {![string match rx_clk_* $clock]} {
    continue
  }
  set pins [port_registers $ports]
  set others {}
  dict for {pin time} [dict get $arrival $clock] {
    if {$pin ni $pins} {
      lappend others $time
    }
  }
  set target [expr {min($capture_latency_max, max($capture_latency_min, [tcl::mathfunc::max {*}$others] - $capture_skew))}]
  lappend groups [list $label $pins $clock $target $cts_leaf_delay [leaf_buffers $label [iterms_of $pins]]]
}

# Beam output registers at or after the mean, for the output hold at the pins
foreach {label clock ports} $port_register_groups {
  if {![string match beam* $label]} {
    continue
  }
  set clock_mean [mean [dict values [dict get $arrival $clock]]]
  set early {}
  foreach pin [port_registers $ports] {
    if {[dict exists $arrival $clock $pin] && [dict get $arrival $clock $pin] < $clock_mean + $beam_lag_min} {
      lappend early $pin
    }
  }
  if {[llength $early] > 0} {
    lappend groups [list $label $early $clock [expr {$clock_mean + $beam_lag}] $cts_leaf_delay [leaf_buffers $label [iterms_of $early]]]
  }
}

proc input_nets {inputs} {
  return [lmap iterm $inputs {[$iterm getNet] getName}]
}

# A first guess from the tree, then corrections from the measured arrivals.
# Each round's miss is kept with the nets that gave it.
set corrections [dict create]
set misses [dict create]
foreach round {1 2 3 4} {
  foreach group $groups {
    lassign $group label pins clock target delay inputs
    set correction 0.0
    if {$round > 1} {
      set error [expr {$target - [group_arrival $pins $clock]}]
      dict lappend misses $label [list [expr {abs($error)}] [input_nets $inputs]]
      if {abs($error) <= $cts_group_tolerance} {
        continue
      }
      set correction [expr {[dict get $corrections $label] + $error}]
    }
    dict set corrections $label $correction
    puts "round $round $label [join_tree $inputs $clock [expr {$target + $correction}] $delay]"
  }
  remove_idle_buffers
  estimate_parasitics -placement
}

# The corrections need not settle: a far tap's wire is estimated, and at the
# top the core reset synchronizer swung between taps 0.2 ns apart. A group
# still outside the tolerance goes back to the nets of its nearest round if
# they can take it.
set returned 0
foreach group $groups {
  lassign $group label pins clock target delay inputs
  set miss [expr {abs($target - [group_arrival $pins $clock])}]
  if {$miss <= $cts_group_tolerance || ![dict exists $misses $label]} {
    continue
  }
  lassign [lindex [lsort -real -index 0 [dict get $misses $label]] 0] best nets
  if {$best >= $miss || $nets eq [input_nets $inputs]} {
    continue
  }
  set room 1
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set room 0
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads + [llength [lsearch -all -exact $nets $name]] > $cts_cluster_size} {
      set room 0
    }
  }
  if {!$room} {
    continue
  }
  foreach iterm $inputs name $nets {
    $iterm disconnect
    $iterm connect [$block findNet $name]
  }
  puts [format "group %s: back to %s, %.3f ns off instead of %.3f" $label [lsort -unique $nets] $best $miss]
  incr returned
}
if {$returned > 0} {
  remove_idle_buffers
  estimate_parasitics -placement
}
foreach group $groups {
  lassign $group label pins clock target
  puts [format "group %s: target %.3f, arrival %.3f" $label $target [group_arrival $pins $clock]]
}

# The taps of a lane tree lie about 0.11 ns apart, which is most of the
# capture registers' window: each lane capture group's leaf buffers take the
# size that brings the group's arrival nearest its target
if {[info exists capture_leaf_buffers]} {
  set lane_groups {}
  foreach group $groups {
    lassign $group label pins clock target delay inputs
    if {[string match rx_clk_* $clock]} {
      set names {}
      foreach iterm $inputs {
        lappend names [[$iterm getInst] getName]
      }
      lappend lane_groups [list $label $pins $clock $target $names]
    }
  }
  set trims [dict create]
  foreach master $capture_leaf_buffers {
    foreach lane_group $lane_groups {
      foreach name [lindex $lane_group 4] {
        replace_cell $name $master
      }
    }
    estimate_parasitics -placement
    foreach lane_group $lane_groups {
      lassign $lane_group label pins clock target
      dict set trims $label $master [group_arrival $pins $clock]
    }
  }
  foreach lane_group $lane_groups {
    lassign $lane_group label pins clock target names
    set best ""
    dict for {master time} [dict get $trims $label] {
      if {$best eq "" || abs($time - $target) < abs([lindex $best 1] - $target)} {
        set best [list $master $time]
      }
    }
    foreach name $names {
      replace_cell $name [lindex $best 0]
    }
    puts [format "group %s: leaf buffers %s, target %.3f, arrival %.3f" $label [lindex $best 0] $target [lindex $best 1]]
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Fanout of the tree nets
# ----------------------------------------------------------------------------

# The tree builder left 16 loads on the cfg_clk root buffer. The loads of any
# tree net over the limit are shared out among buffers of their own, placed
# by location, which adds one level to every branch of that net.
foreach pin [get_pins -hierarchical */X] {
  if {[llength [get_property $pin clocks]] == 0} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $cts_cluster_size} {
    continue
  }
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
  set count [expr {([llength $sorted] + $cts_cluster_size - 1) / $cts_cluster_size}]
  set share [expr {([llength $sorted] + $count - 1) / $count}]
  set net_name [$net getName]
  for {set index 0} {$index < $count} {incr index} {
    set members [lrange $sorted [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    set load_pins {}
    foreach iterm $members {
      lappend load_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign [centroid $members] x y
    insert_buffer -buffer_cell $cts_leaf_buffer -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins $load_pins -location [list $x $y] \
      -buffer_name ${net_name}_split_buffer_$index -net_name ${net_name}_split_$index
  }
  puts "[llength $loads] loads of $net_name shared among $count buffers"
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# Insertion delay inside a partition, from its slow timing view. The view's
# shortest clock path ends at the memories, which lead the registers, so the
# longest path stands for the registers.
proc block_insertion {block pin} {
  set channel [open [block_view $block _slow.lib]]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set at [string first max_clock_tree_path $text $start]
  regexp {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [string range $text $at end] -> value
  return $value
}

# A partition's registers see its pin arrival plus its own insertion delay.
# Each pin gets a strong driver beside it, for the pin's load, and buffers in
# series ahead of that driver until its registers meet the mean of the top's
# own, at the slow corner.
proc extend_chain {pin count name} {
  global chain_length
  lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
  set x [micron $x]
  set y [micron $y]
  if {![info exists chain_length($name)]} {
    set chain_length($name) 0
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    insert_buffer -buffer_cell $::cts_pin_buffer -net $net -load_pins [list $pin] \
      -location [list $x [expr {$y + 4.0}]] -buffer_name ${name}_driver -net_name ${name}_pin
  }
  # insert_buffer appends a number to the names it is given, so the driver
  # is found from the pin
  set driver_pin [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
  set driver [get_full_name [get_cells -of_objects $driver_pin]]
  for {set index 0} {$index < $count} {incr index} {
    set number [incr chain_length($name)]
    set load $driver/A
    set net [get_full_name [get_nets -of_objects [get_pins $load]]]
    insert_buffer -buffer_cell $::cts_chain_buffer -net $net -load_pins [list $load] \
      -location [list $x [expr {$y + 4.0 + 4.0 * $number}]] \
      -buffer_name ${name}_buffer_$number -net_name ${name}_$number
  }
}

# The partition pins hang on their own tree from the clock port, beside the
# clock mux ahead of the top's register tree. Where even the pin driver alone
# brings a pin later than its target, the register tree is delayed at its
# root by buffers in series after the mux, until the latest pin meets its
# target; the chains below then bring the other pins up to it.
if {[llength $blocks] > 0 && [info exists register_tree_root]} {
  set arrival [register_arrivals slow]
  set top_mean [mean [dict values [dict get $arrival core_clk]]]
  set latest 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
      continue
    }
    set pin "[$inst getName]/$partition_clock_pin"
    set target [expr {$top_mean - [block_insertion [[$inst getMaster] getName] $partition_clock_pin]}]
    set late [expr {[pin_arrival [get_pins $pin] core_clk slow] + $cts_pin_buffer_delay - $target}]
    set latest [expr {max($latest, $late)}]
  }
  set root_buffers 0
  if {$latest > $cts_group_tolerance} {
    set root_buffers [expr {int(ceil($latest / $cts_chain_step))}]
    for {set index 1} {$index <= $root_buffers} {incr index} {
      set net [get_nets -of_objects [get_pins $register_tree_root]]
      set loads [lmap load [get_pins -of_objects $net -filter "direction==input"] {get_full_name $load}]
      lassign [[sta::sta_to_db_pin [get_pins $register_tree_root]] getAvgXY] found x y
      insert_buffer -buffer_cell $cts_chain_buffer -net [get_full_name $net] -load_pins $loads \
        -location [list [micron $x] [expr {[micron $y] + 4.0 * $index}]] \
        -buffer_name register_tree_delay_$index -net_name register_tree_delay_net_$index
    }
    estimate_parasitics -placement
  }
  puts [format "register tree root: latest partition pin %.3f ns late, %d delay buffers" $latest $root_buffers]
}

# One buffer a round while the pin is short by more than half a step; the
# step starts from the setting and then follows the last measured one.
# Chains only grow: remove_buffers on a chain left the timer's arrivals wrong.
if {[llength $blocks] > 0} {
  set last_error [dict create]
  set step [dict create]
  foreach round {1 2 3 4 5 6} {
    set arrival [register_arrivals slow]
    set top_mean [mean [dict values [dict get $arrival core_clk]]]
    set added 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master ni $blocks} {
        continue
      }
      set name [$inst getName]_clock_delay
      set pin "[$inst getName]/$partition_clock_pin"
      set target [expr {$top_mean - [block_insertion $master $partition_clock_pin]}]
      set error [expr {$target - [pin_arrival [get_pins $pin] core_clk slow]}]
      puts [format "round %d %s: pin arrival to reach %.3f, %.3f short" $round $pin $target $error]
      if {![dict exists $step $name]} {
        dict set step $name $cts_chain_step
        extend_chain $pin 0 $name
        set error [expr {$error - $cts_pin_buffer_delay}]
      } elseif {[dict get $last_error $name] - $error > 0.01} {
        dict set step $name [expr {[dict get $last_error $name] - $error}]
      }
      dict set last_error $name $error
      if {$error > [dict get $step $name] / 2} {
        extend_chain $pin 1 $name
        incr added
      } elseif {$round == 1 && $error < -$cts_group_tolerance} {
        puts "$pin arrives late; the top's register tree needs a delay at its root"
      }
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Scan clock balance
# ----------------------------------------------------------------------------

# Buffers in series ahead of a sink's driver, stacked above the sink
proc scan_delay {pin count} {
  global scan_chain_length
  lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
  set name [scan_name $pin]_scan_delay
  set driver_pin [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
  set load [get_full_name [get_cells -of_objects $driver_pin]]/A
  for {set index 0} {$index < $count} {incr index} {
    set number [incr scan_chain_length($pin)]
    insert_buffer -buffer_cell $::cts_chain_buffer -net [get_full_name [get_nets -of_objects [get_pins $load]]] \
      -load_pins [list $load] -location [list [micron $x] [expr {[micron $y] + 4.0 + 4.0 * $number}]] \
      -buffer_name ${name}_$number -net_name ${name}_net_$number
  }
}

# Shift-mode arrival of each group of registers at the slow corner. The
# partitions' timing views are written in the functional mode, so a
# partition's registers are taken at its pin arrival plus its core_clk
# insertion and the lag of its own scan clock tree behind that insertion; a
# mux's are the mean of the registers behind it.
proc scan_group_times {partition_pins mux_groups} {
  set arrival [dict get [register_arrivals slow] $::scan_clock_port]
  set times [dict create]
  foreach pin $partition_pins {
    set master [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    dict set times $pin [expr {[pin_arrival [get_pins $pin] $::scan_clock_port slow] \
      + [block_insertion $master $::partition_clock_pin] + $::partition_scan_lag}]
  }
  dict for {pin registers} $mux_groups {
    set found {}
    foreach register $registers {
      if {[dict exists $arrival $register]} {
        lappend found [dict get $arrival $register]
      }
    }
    dict set times $pin [mean $found]
  }
  return $times
}

if {[info exists scan_clock_port]} {
  # Shift mode for the rest of the session
  create_clock -name $scan_clock_port -period 40.0 [get_ports $scan_clock_port]
  set_propagated_clock [get_clocks $scan_clock_port]
  set_case_analysis 1 [get_ports {test_mode scan_en}]

  # Every group meets the latest one, to within a quarter of a step over or
  # three quarters under. The first round adds the estimated count; the step
  # then follows what the last buffers gave.
  set step [dict create]
  set last [dict create]
  foreach round {1 2 3 4 5 6 7 8} {
    set times [scan_group_times $partition_pins $mux_groups]
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    set added 0
    dict for {pin time} $times {
      if {![dict exists $step $pin]} {
        dict set step $pin $cts_chain_step
      } else {
        lassign [dict get $last $pin] last_time last_count
        if {$last_count > 0 && $time - $last_time > 0.01 * $last_count} {
          dict set step $pin [expr {($time - $last_time) / $last_count}]
        }
      }
      set error [expr {$latest - $time}]
      set count [expr {int($error / [dict get $step $pin] + 0.25)}]
      puts [format "scan round %d %s: registers at %.3f, %.3f short, %d buffers added" \
        $round $pin $time $error $count]
      scan_delay $pin $count
      incr added $count
      dict set last $pin [list $time $count]
    }
    if {$added == 0} {
      break
    }
    scan_tree_nets $scan_root_net
    estimate_parasitics -placement
  }

  set times [scan_group_times $partition_pins $mux_groups]
  set register_times [dict values [dict get [register_arrivals slow] $scan_clock_port]]
  puts [format "scan clock registers: %.3f .. %.3f, mean %.3f" \
    [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] [mean $register_times]]
  dict for {pin time} $times {
    puts [format "scan clock group %s: %.3f" $pin $time]
  }
  set spread [concat $register_times [lmap pin $partition_pins {dict get $times $pin}]]
  puts [format "scan clock skew across the block: %.3f" \
    [expr {[tcl::mathfunc::max {*}$spread] - [tcl::mathfunc::min {*}$spread]}]]

  # The tree is held from here on. The functional mode has no scan clock,
  # and the later repairs would buffer its nets as signals, out of balance.
  set nets [scan_tree_nets $scan_root_net]
  foreach net $nets {
    $net setDoNotTouch 1
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr fanout
      }
    }
    if {$fanout > $cts_cluster_size} {
      error "scan clock net [$net getName] has $fanout loads"
    }
  }
  puts "scan clock tree: [llength $nets] nets held"
}

# The repair runs in a session of its own: the resizer keeps the buffers
# deleted above and crashes on them (repair_design, signal 11)
save_checkpoint tree

# ============================================================================
# eco.tcl : timing repair on the routed database, with extracted wires
# ============================================================================

# The routed database is timed with the extraction of its own wires, the
# last setup misses are mended by sizing cells up, and only the nets whose
# pins changed or moved are routed again.

source flow/common.tcl
source flow/clocks.tcl
open_checkpoint_corners detail_route

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Extraction reorders the database's wires (see extract.tcl), so the routed
# stage's parasitics come from a session of their own. The result of the ECO
# is timed by the final stage, in a session of its own too: an extraction
# after the router in this session once wrote a net of the top's scan clock
# tree without its pins, which the timer then refused (STA-1670).

# Worst slack of every group, setup at the slow corner, hold at both
proc worst_slacks {} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
  return [list $setup $hold]
}

read_corner_spefs $build_dir/detail_route
lassign [worst_slacks] setup_before hold_before
source flow/timing_report.tcl
set slew_before [slew_figures]
puts [format "ECO before: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every instance's master and place before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

read_guides $build_dir/route.guide
remove_fillers

# Sizing only: no net is added or split, so the route guides of the route
# stage still serve every net. (Global routing again in this session, for
# new cells, left diagonal wires that the detailed router refuses, DRT-1010.)
# Upsizing costs hold, so hold is checked after and no cell is sized for it.
proc size_up_for_setup {} {
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_last_gasp \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
}
size_up_for_setup

# The sizing above leaves the nets it touched with estimated parasitics
# (EST-0026, missing routes), which read far too fast; the extraction is
# read again before the repeaters are judged.
read_corner_spefs $build_dir/detail_route

# Repeaters on the paths still within the margin: the route-stage repair
# chose buf_1 to buf_4 for wires whose extracted delay came out longer than
# estimated (the top's readiness nets: ten repeaters and 2.75 ns over 2.5
# mm). Each such repeater becomes a buf_8, a pass at a time while any is
# left; buf_16 loaded the stages ahead of it more than it gained (flow note
# of record R11).
proc worst_setup {} {
  return [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
}
set repeaters_sized 0
for {set pass 0} {$pass < 6} {incr pass} {
  set seen {}
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
                  -slack_max $eco_setup_margin -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![regexp {^sg13g2_buf_[124]$} [get_property $cell ref_name]] || [dict exists $seen [get_full_name $cell]]} {
        continue
      }
      dict set seen [get_full_name $cell] 1
      replace_cell $cell [lindex [get_lib_cells */$eco_repeater_cell] 0]
    }
  }
  incr repeaters_sized [dict size $seen]
  puts [format "ECO repeaters, pass %d: %d to %s, worst setup %.3f ns" $pass [dict size $seen] $eco_repeater_cell [worst_setup]]
  if {[dict size $seen] == 0} {
    break
  }
}
read_corner_spefs $build_dir/detail_route
size_up_for_setup

# Memory input slew: the memories' limit (0.595 ns at the slow corner) is
# the tightest in the design, and sign-off's maximum RC read one address pin
# 10% slower than this extraction, 2 ps over the limit. The driver of each
# memory input whose slew passes the ECO's own limit is sized up, a step at
# a time.
proc next_size {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if {$bigger > $size && [llength [get_lib_cells -quiet */$stem$bigger]] > 0} {
      return $stem$bigger
    }
  }
  return ""
}
set slew_sized 0
for {set pass 0} {$pass < 3} {incr pass} {
  set sized_now 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1 || [get_property $pin slew_max] <= $eco_memory_slew_ns} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set cell [$driver getInst]
        set bigger [next_size [[$cell getMaster] getName]]
        if {$bigger ne "" && ![[$cell getMaster] isBlock]} {
          puts [format "ECO slew: %s %.3f ns, %s %s -> %s" [get_full_name $pin] [get_property $pin slew_max] \
            [$cell getName] [[$cell getMaster] getName] $bigger]
          replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$bigger] 0]
          incr sized_now
        }
      }
    }
  }
  incr slew_sized $sized_now
  if {$sized_now == 0} {
    break
  }
}

# Lane capture window: a lane's capture registers clock early, no later than
# capture_latency_max at the tree stage, and its other registers as the tree
# gives them. After routing the gated registers of one lane came out 0.08 ns
# later than the tree stage estimated and one capture leaf 0.07 ns earlier,
# 0.512 ns of lane skew against 0.5 ns (R31). The leaf buffer of the earliest
# capture register is sized down a step at a time while the lane's skew is
# over its margin, and kept only while the capture registers stay under
# theirs.
proc late_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set late ""
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      set fields [split [$path tag]]
      if {[lindex $fields 3] eq $clock && [lindex $fields 4] eq "^"} {
        set time [expr {[$path arrival] * 1e9}]
        if {$late eq "" || $time > $late} {
          set late $time
        }
      }
    }
    $paths finish
  }
  return $late
}

proc capture_insertion {pins clock} {
  find_timing_paths -path_delay max -group_path_count 1
  set latest 0.0
  foreach pin $pins {
    set late [late_arrival [get_pins $pin] $clock]
    if {$late eq ""} {
      error "lane capture window: no arrival at $pin"
    }
    set latest [expr {max($latest, $late)}]
  }
  return $latest
}

set capture_sized 0
if {[info exists capture_leaf_buffers]} {
  foreach {label clock ports} $port_register_groups {
    if {![string match rx_clk_* $clock]} {
      continue
    }
    set capture [port_registers $ports]
    for {set step 0} {$step < [llength $capture_leaf_buffers]} {incr step} {
      find_timing_paths -path_delay max -group_path_count 1
      set times [dict get [register_arrivals slow] $clock]
      set earliest ""
      dict for {pin time} $times {
        if {$pin in $capture && ($earliest eq "" || $time < [dict get $times $earliest])} {
          set earliest $pin
        }
      }
      set skew [expr {[tcl::mathfunc::max {*}[dict values $times]] - [tcl::mathfunc::min {*}[dict values $times]]}]
      puts [format "ECO lane %s: skew %.3f ns, capture insertion %.3f ns" $clock $skew [capture_insertion $capture $clock]]
      if {$skew <= $eco_lane_skew || $earliest eq ""} {
        break
      }
      set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $earliest]] \
                  -filter "direction==output"]]
      set master [get_property $leaf ref_name]
      set index [lsearch -exact $capture_leaf_buffers $master]
      if {![string match ${label}_leaf_buffer_* [get_full_name $leaf]] || $index < 0
          || $index + 1 >= [llength $capture_leaf_buffers]} {
        break
      }
      set smaller [lindex $capture_leaf_buffers [expr {$index + 1}]]
      replace_cell $leaf [lindex [get_lib_cells */$smaller] 0]
      read_corner_spefs $build_dir/detail_route
      if {[capture_insertion $capture $clock] > $eco_capture_insertion} {
        replace_cell $leaf [lindex [get_lib_cells */$master] 0]
        read_corner_spefs $build_dir/detail_route
        break
      }
      puts "ECO lane $clock: [get_full_name $leaf] $master -> $smaller"
      incr capture_sized
    }
  }
}

detailed_placement
check_placement

# Nets at a new, resized or moved instance lose their wires and are routed
# again; every other wire stays. Clock nets count too: legalization moves the
# scan clock's chain buffers, and their old wires were left open (R16).
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set changed [expr {[dict size $touched]}]
puts "ECO: $changed nets at changed instances, $rerouted wires removed"
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    error "the ECO added [$inst getName]; this stage routes resized cells only"
  }
}

filler_placement $fill_cells
check_placement
global_connect

set route_args [list -droute_end_iter $route_iterations -verbose 1 \
  -output_drc $build_dir/eco_drc.rpt]
detailed_route {*}$route_args

set round 0
while {[check_antennas -report_file $build_dir/antenna_eco.rpt] > 0 && $round < $antenna_rounds} {
  incr round
  remove_fillers
  repair_antennas_on_held_nets $antenna_cell -iterations 1
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}

save_checkpoint eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $build_dir/antenna_eco.rpt]
set violations 0
if {[file exists $build_dir/eco_drc.rpt]} {
  set channel [open $build_dir/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}

set created 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $fill_cells} {
    continue
  }
  if {![dict exists $before $name]} {
    incr created
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}

set report [open_report eco]
report_line $report design              $design
report_line $report setup_before_ns     [format %.3f $setup_before]
report_line $report hold_before_ns      [format %.3f $hold_before]
write_slew_summary $report $slew_before before_
report_line $report resized_cells       $resized
report_line $report slew_sized_cells    $slew_sized
report_line $report repeaters_sized     $repeaters_sized
report_line $report capture_leaf_sized  $capture_sized
report_line $report added_cells         $created
report_line $report rerouted_nets       $changed
report_line $report antenna_rounds      $round
report_line $report antenna_nets        $antenna_nets
report_line $report route_violations    $violations
close_report $report eco

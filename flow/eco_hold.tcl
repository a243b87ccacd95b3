# ============================================================================
# eco_hold.tcl : shift-mode hold on the routed database, at the fast corner
# ============================================================================

# The repairs at the hold and route stages judge shift-mode hold on
# estimated wires, and the routed partition of R29 then missed one path by
# 0.025 ns at the fast corner (g_lane[3].u_eb.wr_drop to its drop
# synchronizer), which the global-route repair had read at +0.087 ns: the
# capture side's core tree came out later once routed. The flow's own
# extraction of the routed database read that path at -0.0253 ns, as
# sign-off did to the picosecond, so this stage times the routed database
# with that extraction, in shift mode with the fast corner alone loaded
# (one corner a session, as sign-off reads it), and pads each endpoint still
# under the margin with hold buffers, which are then placed and routed.
#
# ECO_HOLD_MODE=repair reads eco.odb and its SPEF and writes eco_hold.odb;
# ECO_HOLD_MODE=check reads ECO_HOLD_STAGE's database and SPEF and fails if
# any shift-mode hold endpoint misses at the fast corner.

source flow/common.tcl
set mode  $::env(ECO_HOLD_MODE)
set stage [expr {$mode eq "repair" ? "eco" : $::env(ECO_HOLD_STAGE)}]
set corner fast

read_db $build_dir/$stage.odb
read_timing_views $corner shift
set block [ord::get_db_block]
set_dont_use $dont_use_cells

set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/${stage}_$corner.spef

proc hold_endpoints {margin} {
  return [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack]
}
proc worst_hold {} {
  return [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
}

set hold_before [worst_hold]

# The exempt ports of the hold stage (the top's lane data ports, whose
# partition budget a delay cell would break in the functional mode) are
# padded only for an outright miss, as at global route (route_shift.tcl)
set exempt {}
if {$mode eq "repair" && [info exists shift_margin_exempt_ports]} {
  set exempt [get_ports $shift_margin_exempt_ports]
  set_input_delay {*}$::scan_outside -min $eco_shift_hold_margin $exempt
}
set under_margin [llength [hold_endpoints $eco_shift_hold_margin]]
puts [format "shift hold at %s on %s: worst %.4f ns, %d endpoints under %.3f ns" \
        $corner $stage $hold_before $under_margin $eco_shift_hold_margin]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 4 \
  > $build_dir/eco_hold_${mode}_paths.rpt

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

if {$mode eq "check"} {
  set missed [llength [hold_endpoints 0.0]]
  set report [open_report eco_hold_check]
  report_line $report design               $design
  report_line $report stage                $stage
  report_line $report corner               $corner
  report_line $report shift_hold_worst_ns  [format %.4f $hold_before]
  report_line $report shift_hold_missed    $missed
  close_report $report eco_hold_check
  if {$missed > 0} {
    error [format "shift-mode hold misses at the %s corner on %s: %d endpoints, worst %.4f ns" \
             $corner $stage $missed $hold_before]
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set names_before {}
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set added 0
if {$under_margin > 0} {
  remove_fillers
  # The detailed placer must be set up in this session before a cell is added
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_shift_hold_margin -allow_setup_violations -verbose
  # Only the new cells move; every other cell stays where it was routed
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  if {[llength $exempt] > 0} {
    set_input_delay {*}$::scan_outside -min 0.0 $exempt
  }

  # Nets at a new or moved instance lose their wires and are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $names_before $name] && [dict get $names_before $name] eq $now} {
      continue
    }
    if {![dict exists $names_before $name]} {
      incr added
      puts "ECO hold: added $name ([[$inst getMaster] getName])"
    } else {
      puts "ECO hold: changed $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO hold: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $build_dir/congestion_eco_hold.rpt

  filler_placement $fill_cells
  check_placement
  global_connect

  set route_args [list -droute_end_iter $route_iterations -verbose 1 \
    -output_drc $build_dir/eco_hold_drc.rpt]
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas -report_file $build_dir/antenna_eco_hold.rpt] > 0 && $round < $antenna_rounds} {
    incr round
    remove_fillers
    repair_antennas_on_held_nets $antenna_cell -iterations 1
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
  }
}

save_checkpoint eco_hold

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $build_dir/eco_hold_drc.rpt]} {
  set channel [open $build_dir/eco_hold_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set report [open_report eco_hold]
report_line $report design                   $design
report_line $report corner                   $corner
report_line $report shift_hold_before_ns     [format %.4f $hold_before]
report_line $report margin_ns                $eco_shift_hold_margin
report_line $report endpoints_under_margin   $under_margin
report_line $report added_cells              $added
report_line $report route_violations         $violations
close_report $report eco_hold
if {$violations > 0} {
  error "the hold ECO left $violations routing violations"
}

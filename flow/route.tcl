# ============================================================================
# route.tcl : global route, repair at route parasitics and antennas
# ============================================================================

source flow/common.tcl
source flow/clocks.tcl
open_checkpoint_corners hold
set ::clock_tree_built 1
read_constraints

set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Partition edges at the top
# ----------------------------------------------------------------------------

# The partitions' abstracts carry no antenna values, so nets across their
# edges get a diode at the top, beside each partition input and beside each
# gate that a partition output drives
proc add_edge_diode {iterm index} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set name edge_diode_$index
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::antenna_cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # The lane and beam nets are held against repair, not against the diode
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
}

if {[llength $blocks] > 0} {
  set diode_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        add_edge_diode $iterm [incr diode_count]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            add_edge_diode $load [incr diode_count]
          }
        }
      }
    }
  }
  puts "partition edge diodes: $diode_count"
  global_connect
  detailed_placement
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal2 and Metal3 carry the pin access and most local wiring, so they keep
# more room; detailed routing then runs in half the time
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

file delete {*}[glob -nocomplain $build_dir/congestion_*.rpt]
set_estimate_rc
# Critical nets may take the less resistive upper layers (Metal5 has under
# half the resistance and capacitance per micron of Metal2 to Metal4)
set route_options {}
if {[info exists route_critical_nets] && $route_critical_nets > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set route_options [list -resistance_aware -critical_nets_percentage $route_critical_nets]
}
global_route -congestion_iterations 50 -allow_congestion {*}$route_options \
  -congestion_report_file $build_dir/congestion_global.rpt -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair at route parasitics
# ----------------------------------------------------------------------------

# The memories' read data pins allow 64 fF, the tightest load limit of the
# design, and the estimate here read one such net of the top 27% under its
# extraction (R16: 64.2 fF over 300 um to one register). A read data net
# that reaches further than the setting gets a buffer beside its pin.
if {[info exists memory_output_reach]} {
  set far_nets {}
  foreach inst [memory_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set reach 0.0
      set loads {}
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        lassign [$load getAvgXY] found load_x load_y
        set reach [expr {max($reach, [micron [expr {abs($load_x - $x) + abs($load_y - $y)}]])}]
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
      if {$reach <= $memory_output_reach || [llength $loads] == 0} {
        continue
      }
      set side [expr {[$inst getOrient] in {MX R180} ? 1 : -1}]
      lappend far_nets [list $loads [micron $x] [expr {[micron $y] + $side * 6.0}]]
    }
  }
  # insert_buffer legalizes the new cell with the detailed placer, which
  # must have been set up in this session (it stopped on SIGFPE in a
  # partition, where no partition edge diodes had called it above)
  if {[llength $far_nets] > 0 && [llength $blocks] == 0} {
    detailed_placement
  }
  foreach far $far_nets {
    lassign $far loads x y
    insert_buffer -buffer_cell $memory_output_buffer -net [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]] \
      -load_pins $loads -location [list $x $y] \
      -buffer_name memory_output_buffer -net_name memory_output_net
  }
  puts "memory read data nets buffered at the pin: [llength $far_nets]"
}

# The core reset reaches every partition register from the top's reset
# synchronizer through its test-mode bypass multiplexer, a cell too weak for
# the strip's reset net: on the release run the multiplexer drove 153 fF at
# a 0.49 ns slew (0.57 ns), and the path to u_port3/core_rst_n missed setup
# by 0.151 ns at sign-off. The driver of each such net gets a strong buffer
# beside it that takes all its loads.
if {[info exists reset_partition_pins]} {
  set drivers {}
  foreach pin [get_pins -quiet $reset_partition_pins] {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    while {$driver ne "" && [string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"] 0]
    }
    if {$driver ne "" && [get_full_name $driver] ni $drivers} {
      lappend drivers [get_full_name $driver]
    }
  }
  foreach driver $drivers {
    set net   [get_nets -of_objects [get_pins $driver]]
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      lappend loads [get_full_name $load]
    }
    lassign [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY] found x y
    insert_buffer -buffer_cell $reset_driver_buffer -net [get_full_name $net] -load_pins $loads \
      -location [list [micron $x] [micron $y]] -buffer_name reset_driver_buffer -net_name reset_driver_net
    puts "reset driver [get_full_name [get_cells -of_objects [get_pins $driver]]] ([get_property [get_cells -of_objects [get_pins $driver]] ref_name]): [llength $loads] loads behind $reset_driver_buffer"
  }
}

# Detailed routing stretched a 0.15 pF net from the datapath band to the
# north band to 0.24 pF, so long wires are buffered whatever their slack
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_timing.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas_on_held_nets $antenna_cell -iterations 5 -ratio_margin 10
check_placement
set antenna_nets [check_antennas -report_file $build_dir/antenna_global.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
source flow/timing_report.tcl

# Each congested gcell is one marker in the congestion report
proc congestion_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set channel [open $path]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}
set overflow [congestion_markers $build_dir/congestion_timing.rpt]

set report [open_report route]
report_line $report design $design
lassign [instance_areas] cell_count cell_area macro_area
set core [$block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
report_line $report cells               $cell_count
report_line $report cell_area_um2       [format %.1f $cell_area]
report_line $report utilization_pct     [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]
report_line $report overflow            $overflow
report_line $report antenna_nets        $antenna_nets
write_timing_summary $report
write_slew_summary $report
write_clock_summary $report slow
close_report $report route

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $build_dir/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast \
  >> $build_dir/route_paths.rpt

write_guides $build_dir/route.guide
save_checkpoint route

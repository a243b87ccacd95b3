# ============================================================================
# scan_links.tcl : loads behind the functional SDC's hold false paths
# ============================================================================

foreach {name value} {DESIGN agc_port NUM_THREADS 4} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}
if {![info exists ::env(BUILD_DIR)] || $::env(BUILD_DIR) eq ""} {
  set ::env(BUILD_DIR) build/$::env(DESIGN)
}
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
# Database, views and constraints
# ----------------------------------------------------------------------------

if {[catch {source flow/common.tcl} message]} {
  item 0 "flow settings for $::env(DESIGN): $message"
  finish
}

if {[info exists ::env(SCAN_LINKS_DB)] && $::env(SCAN_LINKS_DB) ne ""} {
  set database $::env(SCAN_LINKS_DB)
} else {
  set database $build_dir/final.odb
}
if {![file exists $database]} {
  item 0 "no routed database $database"
  finish
}

# The SDC's own objects are kept as it passes them, so each exception is
# judged on exactly the pins, cells and ports that it names
set hold_exceptions {}
set port_clocks {}

proc record_port_clocks {arguments} {
  set index [lsearch -exact $arguments -clock]
  if {$index < 0} {
    return
  }
  set clock [lindex $arguments $index+1]
  foreach port [lindex $arguments end] {
    dict lappend ::port_clocks [get_full_name $port] [get_name [get_clocks $clock]]
  }
}

# The wrappers hand over by tailcall, because the tool finds the SDC line of
# an exception in its caller's frame, which a plain wrapper would hide
rename set_false_path  sdc_false_path
rename set_input_delay  sdc_input_delay
rename set_output_delay sdc_output_delay
proc set_false_path {args} {
  if {"-setup" ni $args} {
    lappend ::hold_exceptions $args
  }
  tailcall sdc_false_path {*}$args
}
proc set_input_delay {args} {
  record_port_clocks $args
  tailcall sdc_input_delay {*}$args
}
proc set_output_delay {args} {
  record_port_clocks $args
  tailcall sdc_output_delay {*}$args
}

if {[catch {
  read_db $database
  read_timing_views slow
  read_sdc [sdc_path]
} message]} {
  item 0 "reading $database with [sdc_path]: $message"
  finish
}
puts "NOTE database $database, constraints [sdc_path]"

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

set edge_registers  {}
set level_registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set edge_registers $cell 1
}
foreach cell [all_registers -level_sensitive -cells] {
  dict set level_registers $cell 1
}

set scan_enable_port [get_ports -quiet scan_en]
set scan_out_ports {}
foreach port [get_ports -quiet {scan_out[*]}] {
  dict set scan_out_ports $port 1
}

proc pin_net {pin} {
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  return [$pin net]
}

proc port_pin {port} {
  return [sta::get_port_pin $port]
}

# Input pins of cells and output ports on a net
proc net_loads {net} {
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads [port_pin $port]
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return $pin
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      return [port_pin $port]
    }
  }
  return NULL
}

proc pin_label {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return "port $name"
  }
  return "$name ([get_property [$pin instance] ref_name])"
}

proc is_block {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

# Scan data and scan enable pins from the cell's test view
proc scan_pin {inst kind} {
  set cell [get_property $inst liberty_cell]
  if {$cell eq "" || $cell eq "NULL"} {
    return NULL
  }
  set test_cell [$cell test_cell]
  if {$test_cell eq "NULL" || $test_cell eq ""} {
    return NULL
  }
  set ports [$test_cell liberty_port_iterator]
  set found NULL
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port scan_signal_type] eq $kind} {
      set found [$inst find_pin [$port name]]
    }
  }
  $ports finish
  return $found
}

proc single_input {inst} {
  set inputs [get_pins -of_objects $inst -filter "direction==input"]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# ----------------------------------------------------------------------------
# Load rule
# ----------------------------------------------------------------------------

# Scan enable of a flop: from the scan_en port through buffers only, and
# held low in this mode
proc enable_fault {flop} {
  if {[dict exists $::enable_faults $flop]} {
    return [dict get $::enable_faults $flop]
  }
  set enable [scan_pin $flop enable]
  set fault ""
  if {$enable eq "NULL"} {
    set fault "has no scan enable pin"
  } else {
    set value [sta::pin_sim_logic_value $enable]
    if {$value ne "0"} {
      set fault "scan enable [get_full_name $enable] is $value in this mode, not 0"
    }
    set net [pin_net $enable]
    while {$fault eq ""} {
      set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
      if {$driver eq "NULL"} {
        set fault "scan enable [get_full_name $enable] has no driver"
      } elseif {[$driver is_top_level_port]} {
        if {[llength $::scan_enable_port] == 0 || [$driver port] ne $::scan_enable_port} {
          set fault "scan enable [get_full_name $enable] comes from port [get_full_name $driver], not scan_en"
        }
        break
      } else {
        set inst [$driver instance]
        set cell [get_property $inst liberty_cell]
        set input [single_input $inst]
        if {$cell eq "" || ![$cell is_buffer] || $input eq "NULL"} {
          set fault "scan enable [get_full_name $enable] comes from [pin_label $driver]"
        } else {
          set net [pin_net $input]
        }
      }
    }
  }
  dict set ::enable_faults $flop $fault
  return $fault
}
set enable_faults {}

# Every load behind a driving pin, through combinational cells. The result
# holds the accepted loads by kind and the rejected ones with a reason.
proc fanout_verdict {driver} {
  if {[dict exists $::verdicts $driver]} {
    return [dict get $::verdicts $driver]
  }
  # Marked first, so latches that lead back to themselves end with a fault
  dict set ::verdicts $driver [dict create kinds {} faults {"loops back to itself"} buffers 0 gates 0]

  set kinds   {}
  set faults  {}
  set buffers 0
  set gates   0
  set seen    {}
  set nets    [list [pin_net $driver]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach load [net_loads $net] {
      lassign [load_verdict $load] kind fault next
      if {$fault ne ""} {
        lappend faults "[pin_label $load] $fault"
      } elseif {$kind ne ""} {
        dict incr kinds $kind
      }
      if {[llength $next] > 0} {
        set cell [get_property [$load instance] liberty_cell]
        if {[$cell is_buffer] || [$cell is_inverter]} {
          incr buffers
        } else {
          incr gates
        }
        set nets [concat $nets $next]
      }
    }
  }
  set verdict [dict create kinds $kinds faults $faults buffers $buffers gates $gates]
  dict set ::verdicts $driver $verdict
  return $verdict
}
set verdicts {}

# {kind fault next-nets} for one load pin
proc load_verdict {load} {
  if {[$load is_top_level_port]} {
    if {[dict exists $::scan_out_ports [$load port]]} {
      return {"scan_out port" "" {}}
    }
    return {"" "is an output port other than scan_out" {}}
  }
  set inst [$load instance]
  set pin_name [$load port_name]
  if {[is_block $inst]} {
    if {[string match {scan_in\[*\]} $pin_name]} {
      return {"partition scan_in pin" "" {}}
    }
    return {"" "is a partition input other than scan_in" {}}
  }
  set cell [get_property $inst liberty_cell]
  if {$cell eq "" || $cell eq "NULL"} {
    return {"" "has no timing view" {}}
  }
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    return {"" "is a memory or macro input" {}}
  }
  if {[get_property $inst is_clock_gate]} {
    return {"" "is a clock gate input" {}}
  }
  if {[dict exists $::edge_registers $inst]} {
    if {$load ne [scan_pin $inst input]} {
      return {"" "is a functional flop input" {}}
    }
    set fault [enable_fault $inst]
    if {$fault ne ""} {
      return [list "" "is a scan data input, but $fault" {}]
    }
    return {"scan data input" "" {}}
  }
  if {[dict exists $::level_registers $inst]} {
    if {$pin_name ne "D" || ![string match scan_lockup_* [get_full_name $inst]]} {
      return {"" "is a latch input other than a lock-up latch's D" {}}
    }
    set faults {}
    foreach output [get_pins -of_objects $inst -filter "direction==output"] {
      set faults [concat $faults [dict get [fanout_verdict $output] faults]]
    }
    if {[llength $faults] > 0} {
      return [list "" "leads to [join $faults {; }]" {}]
    }
    return {"lock-up latch" "" {}}
  }
  set next {}
  foreach output [get_pins -of_objects $inst -filter "direction==output"] {
    lappend next [pin_net $output]
  }
  if {[llength $next] > 0} {
    return [list "" "" $next]
  }
  # Antenna diodes have no output and no timing arc
  if {[llength [$cell timing_arc_sets]] == 0} {
    return {"antenna diode" "" {}}
  }
  return {"" "ends in a cell without outputs" {}}
}

proc counted {count noun} {
  set plurals {"lock-up latch" "lock-up latches" "buffer or inverter" "buffers or inverters"}
  if {$count == 1} {
    return "1 $noun"
  }
  if {[dict exists $plurals $noun]} {
    return "$count [dict get $plurals $noun]"
  }
  return "$count ${noun}s"
}

proc summary {verdict} {
  set parts {}
  dict for {kind count} [dict get $verdict kinds] {
    lappend parts [counted $count $kind]
  }
  foreach {key noun} {buffers "buffer or inverter" gates "logic gate"} {
    if {[dict get $verdict $key] > 0} {
      lappend parts "through [counted [dict get $verdict $key] $noun]"
    }
  }
  return [join $parts ", "]
}

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

proc objects_of {arguments key} {
  set objects {}
  foreach index [lsearch -all -exact $arguments $key] {
    set objects [concat $objects [lindex $arguments $index+1]]
  }
  return $objects
}

proc describe {arguments} {
  set parts [lmap flag {-hold -setup} {expr {$flag in $arguments ? $flag : [continue]}}]
  foreach key {-from -through -to} {
    set objects [objects_of $arguments $key]
    if {[llength $objects] == 0} {
      continue
    }
    set types [lsort -unique [lmap object $objects {sta::object_type $object}]]
    set first [get_full_name [lindex $objects 0]]
    if {[llength $objects] == 1} {
      lappend parts "$key $first"
    } else {
      lappend parts "$key {$first and [expr {[llength $objects] - 1}] more [join [string tolower $types] /]s}"
    }
  }
  return [join $parts " "]
}

# Clocks that launch or capture at an object: a register's clock pins, a
# pin's own register, a port's input or output delays
proc object_clocks {object} {
  switch [sta::object_type $object] {
    Port {
      set name [get_full_name $object]
      return [expr {[dict exists $::port_clocks $name] ? [dict get $::port_clocks $name] : {}}]
    }
    Pin      { set inst [$object instance] }
    Instance { set inst $object }
    Clock    { return [get_name $object] }
    default  { return {} }
  }
  set clocks {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
  }
  return $clocks
}

proc side_clocks {objects} {
  set clocks {}
  foreach object $objects {
    set clocks [concat $clocks [object_clocks $object]]
  }
  return [lsort -unique $clocks]
}

# Through buffers and inverters back to the pin that drives an end point
proc end_driver {pin} {
  set net [pin_net $pin]
  while {1} {
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    if {$driver eq "NULL" || [$driver is_top_level_port]} {
      return $driver
    }
    set inst [$driver instance]
    set cell [get_property $inst liberty_cell]
    set input [single_input $inst]
    if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter]) || $input eq "NULL"} {
      return $driver
    }
    set net [pin_net $input]
  }
}

proc object_pins {object direction} {
  switch [sta::object_type $object] {
    Port     { return [list [port_pin $object]] }
    Pin      { return [list $object] }
    Instance { return [get_pins -of_objects $object -filter "direction==$direction"] }
  }
  return {}
}

# A chain element may drive a scan link: a scan flop's or lock-up latch's
# output, a scan_in port, or a partition's scan_out pin
proc chain_driver {pin} {
  if {[$pin is_top_level_port]} {
    return [string match {scan_in\[*\]} [get_full_name $pin]]
  }
  set inst [$pin instance]
  if {[is_block $inst]} {
    return [string match {scan_out\[*\]} [$pin port_name]]
  }
  if {[dict exists $::level_registers $inst]} {
    return [string match scan_lockup_* [get_full_name $inst]]
  }
  return [expr {[dict exists $::edge_registers $inst] && [scan_pin $inst input] ne "NULL"}]
}

proc compare_names {a b} {
  return [string compare [get_full_name $a] [get_full_name $b]]
}

# A constant never toggles, so it starts no hold path (the tie cells that
# share the lock-up latches' names)
proc constant_pin {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# ----------------------------------------------------------------------------
# Scan enable in this mode
# ----------------------------------------------------------------------------

if {[llength $scan_enable_port] == 0} {
  item 0 "no scan_en port"
} else {
  set value [sta::pin_sim_logic_value [port_pin $scan_enable_port]]
  item [expr {$value eq "0"}] "scan_en is $value in this mode (case analysis)"
}

# ----------------------------------------------------------------------------
# Hold false paths
# ----------------------------------------------------------------------------

puts "NOTE [llength $hold_exceptions] false paths in [sdc_path] cover hold"
set judged 0
set number 0
foreach arguments $hold_exceptions {
  incr number
  set from    [objects_of $arguments -from]
  set through [objects_of $arguments -through]
  set to      [objects_of $arguments -to]
  set label   "path $number"
  puts "NOTE $label: set_false_path [describe $arguments]"

  # Between two clocks
  set from_clocks [side_clocks $from]
  set to_clocks   [side_clocks $to]
  set shared [lmap clock $from_clocks {expr {$clock in $to_clocks ? $clock : [continue]}}]
  if {[llength $from_clocks] > 0 && [llength $to_clocks] > 0 && [llength $shared] == 0} {
    puts "NOTE $label: crossing from [join $from_clocks /] to [join $to_clocks /], not judged here"
    continue
  }

  # Start pins: the named drivers, the through pins, or the drivers of the
  # end points
  set starts {}
  if {[llength $from] > 0} {
    foreach object $from {
      set starts [concat $starts [object_pins $object output]]
    }
  } elseif {[llength $through] > 0} {
    foreach object $through {
      set starts [concat $starts [object_pins $object output]]
    }
  } else {
    foreach object $to {
      foreach pin [object_pins $object input] {
        set driver [end_driver $pin]
        if {$driver eq "NULL"} {
          item 0 "$label: end [get_full_name $pin] has no driver"
        } else {
          lappend starts $driver
        }
      }
    }
  }
  set starts [lsort -unique $starts]
  set starts [lsort -command compare_names $starts]

  # Unclocked inputs that reach no scan data input are asynchronous pins,
  # where no clock launches a hold path
  set ports_only [expr {[llength $from] > 0 && [llength $through] == 0 && [llength $to] == 0}]
  foreach object $from {
    if {[sta::object_type $object] ne "Port"} {
      set ports_only 0
    }
  }
  if {$ports_only && [llength $from_clocks] == 0} {
    set scan_loads 0
    foreach start $starts {
      set kinds [dict get [fanout_verdict $start] kinds]
      if {[dict exists $kinds "scan data input"] || [dict exists $kinds "partition scan_in pin"]} {
        incr scan_loads
      }
    }
    if {$scan_loads == 0} {
      puts "NOTE $label: asynchronous inputs without input delay or scan load, not judged here"
      continue
    }
  }

  incr judged
  set constants 0
  set count 0
  foreach start $starts {
    if {$start ne "NULL" && ![$start is_top_level_port] && [constant_pin $start]} {
      incr constants
      continue
    }
    incr count
    if {![chain_driver $start]} {
      item 0 "$label: [pin_label $start] is no scan chain element"
    }
    set verdict [fanout_verdict $start]
    set faults  [dict get $verdict faults]
    if {[llength $faults] == 0 && [dict size [dict get $verdict kinds]] == 0} {
      item 0 "$label: [pin_label $start] drives no load"
    } elseif {[llength $faults] == 0} {
      item 1 "$label: [pin_label $start] reaches [summary $verdict]"
    } else {
      foreach fault $faults {
        item 0 "$label: [pin_label $start] reaches $fault"
      }
    }
  }
  if {$constants > 0} {
    puts "NOTE $label: $constants constant start pins skipped"
  }
  if {$count == 0} {
    item 0 "$label: no start pin to judge"
  }
}

item [expr {$judged > 0}] "$judged hold false paths inside one clock judged on their loads"

finish

# ============================================================================
# clocks.tcl : clock arrivals at registers, memories and port registers
# ============================================================================

# Arrivals in ns at one corner, midway between early and late, as the port
# budgets measure them; macros are no sinks here
proc register_arrivals {corner} {
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        dict set found $clock [get_full_name $pin] [expr {[dict get $corners $corner] * 1e9}]
      }
    }
  }
  return $found
}

# Arrival of a rising clock edge at one pin, in ns; the caller brings the
# timing up to date
proc pin_arrival {pin clock corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    return {}
  }
  return [expr {[dict get $times $clock $corner] * 1e9}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Clock pins of the cells that start or end a path at the given pins; the
# arrival table keeps only the registers among them
proc registers_at {pins direction} {
  if {[llength $pins] == 0} {
    return {}
  }
  if {$direction eq "in"} {
    set cells [get_fanin -to $pins -startpoints_only -only_cells -flat]
  } else {
    set cells [get_fanout -from $pins -endpoints_only -only_cells -flat]
  }
  set clock_pins {}
  foreach cell $cells {
    # Ports among the ends come back as the top instance, with no name
    if {[get_full_name $cell] eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
      lappend clock_pins [get_full_name $pin]
    }
  }
  return [lsort -unique $clock_pins]
}

proc memory_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::macros} {
      lappend found $inst
    }
  }
  return $found
}

proc memory_clock_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK CLK}} {
      lappend found $iterm
    }
  }
  return $found
}

# Lead of each memory's clock pins over the registers at its pins
proc memory_leads {corner} {
  global arrival
  set rows {}
  foreach inst [memory_instances] {
    set name [$inst getName]
    set sram_pins [get_pins -of_objects [get_cells $name] -filter "direction==input && is_clock==0"]
    set output_pins [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    set registers [concat [registers_at $sram_pins in] [registers_at $output_pins out]]
    set clock_pin [lindex [get_pins -of_objects [get_cells $name] -filter "is_clock==1"] 0]
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    set times {}
    foreach register [lsort -unique $registers] {
      if {[dict exists $arrival $clock $register]} {
        lappend times [dict get $arrival $clock $register]
      }
    }
    set memory_time [pin_arrival $clock_pin $clock $corner]
    lappend rows [list $name $clock $memory_time [mean $times] [llength $times]]
  }
  return $rows
}

# Clock pins of the registers at the named ports
proc port_registers {ports} {
  set inputs  [get_ports -quiet $ports -filter "direction==input"]
  set outputs [get_ports -quiet $ports -filter "direction==output"]
  return [concat [registers_at $inputs out] [registers_at $outputs in]]
}

proc arrival_range {clock pins} {
  global arrival
  set times {}
  foreach pin $pins {
    if {[dict exists $arrival $clock $pin]} {
      lappend times [dict get $arrival $clock $pin]
    }
  }
  if {[llength $times] == 0} {
    return {0 {} {} {}}
  }
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

# Latency and skew of every clock's registers, then memories and port
# registers, at one corner
proc write_clock_summary {channel corner} {
  global arrival
  set arrival [register_arrivals $corner]
  dict for {clock pins} $arrival {
    set times [dict values $pins]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    report_line $channel ${clock}_${corner}_registers [llength $times]
    report_line $channel ${clock}_${corner}_latency_ns [format "%.3f .. %.3f, mean %.3f" $low $high [mean $times]]
    report_line $channel ${clock}_${corner}_skew_ns [format %.3f [expr {$high - $low}]]
  }
  foreach row [memory_leads $corner] {
    lassign $row name clock memory_time register_mean count
    if {$memory_time eq "" || $count == 0} {
      report_line $channel "lead $name" "no clock or no registers"
      continue
    }
    report_line $channel "lead $name" [format "%.3f ns (memory %.3f, %d registers at %.3f)" \
      [expr {$register_mean - $memory_time}] $memory_time $count $register_mean]
  }
  foreach {label clock ports} $::port_register_groups {
    if {![dict exists $arrival $clock]} {
      continue
    }
    set clock_mean [mean [dict values [dict get $arrival $clock]]]
    lassign [arrival_range $clock [port_registers $ports]] count low average high
    if {$count == 0} {
      report_line $channel "$label registers" none
      continue
    }
    report_line $channel "$label registers" [format "%d at %.3f .. %.3f against mean %.3f" \
      $count $low $high $clock_mean]
  }
}

# ============================================================================
# model_derates.tcl : on-chip variation inside a timing view's checks
# ============================================================================

# write_timing_model ignores the derates: it writes the same view with them
# set or unset. The level that reads the view derates the view's delay arcs
# like any cell's, but a setup or hold value of the view is a check, which
# no derate reaches, so the late data and early clock inside the block were
# lost: flat timing read a reset recovery into a partition 0.26 ns worse
# than the top did through the view. The view's checks therefore take, for
# each input and clock, what the derates cost that input's worst path in
# this session.

# Worst slack of each input to each clock, per side, under the constraints
# as they stand
proc input_clock_slacks {} {
  set slacks [dict create]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports} {
      continue
    }
    foreach clock [all_clocks] {
      foreach side {max min} {
        set paths [find_timing_paths -from $port -to $clock -path_delay $side \
                     -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] > 0} {
          dict set slacks $port_name [get_name $clock] $side [get_property [lindex $paths 0] slack]
        }
      }
    }
  }
  return $slacks
}

# What the derates cost each input's checks: the slack without them less the
# slack with them, at least zero
proc derate_costs {derated plain} {
  set costs [dict create]
  dict for {port clocks} $plain {
    dict for {clock sides} $clocks {
      dict for {side slack} $sides {
        if {![dict exists $derated $port $clock $side]} {
          continue
        }
        set cost [expr {max(0.0, $slack - [dict get $derated $port $clock $side])}]
        dict set costs $port $clock $side $cost
      }
    }
  }
  return $costs
}

# Adds each cost to the view's setup (recovery) and hold (removal) values;
# returns the number of values changed
proc add_derate_costs {path costs} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set pin ""
  set related ""
  set type ""
  set changed 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
      set side ""
      if {[string match setup_* $type] || [string match recovery_* $type]} {
        set side max
      } elseif {[string match hold_* $type] || [string match removal_* $type]} {
        set side min
      }
      if {$side ne "" && [dict exists $costs $pin $related $side]} {
        set cost [dict get $costs $pin $related $side]
        if {$cost > 0.0} {
          set line [format "%s%.5f%s" $head [expr {$value + $cost}] $tail]
          incr changed
        }
      }
    }
    lappend out $line
  }
  set positive 0
  dict for {port clocks} $costs {
    dict for {clock sides} $clocks {
      dict for {side cost} $sides {
        if {$cost > 0.0} {
          incr positive
        }
      }
    }
  }
  if {$positive > 0 && $changed == 0} {
    error "$path: $positive derate costs, but no setup or hold value of the view was found to take them"
  }
  set channel [open $path.tmp w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  file rename -force $path.tmp $path
  return $changed
}

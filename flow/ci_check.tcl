# ============================================================================
# ci_check.tcl : constraint, macro and supply checks after global placement
# ============================================================================

source flow/common.tcl
open_checkpoint global
read_constraints
estimate_parasitics -placement

set block    [ord::get_db_block]
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "CI CHECK FAIL: $reason"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_text [sta::redirect_string_end]
puts $setup_text
if {[regexp -nocase {no clock} $setup_text]} {
  fail "check_setup reports unclocked registers"
}

# An endpoint reached only from asynchronous inputs (no input delay, bounded
# by set_max_delay in the SDC) is timed by that bound; any other endpoint
# that check_setup lists is unconstrained.
set async_ports {}
foreach pattern $async_inputs {
  foreach port [get_ports -quiet $pattern] {
    dict set async_ports [get_full_name $port] 1
  }
}
set listed 0
set bounded 0
foreach line [split $setup_text "\n"] {
  if {![regexp {^\s+(\S+/\S+)\s*$} $line -> endpoint]} {
    continue
  }
  incr listed
  set starts [get_fanin -to [get_pins $endpoint] -startpoints_only]
  set only_async [expr {[llength $starts] > 0}]
  foreach start $starts {
    if {![dict exists $async_ports [get_full_name $start]]} {
      set only_async 0
    }
  }
  if {$only_async} {
    incr bounded
  } else {
    fail "unconstrained endpoint $endpoint"
  }
}
if {[regexp -nocase {unconstrained} $setup_text] && $listed == 0} {
  fail "check_setup reports unconstrained endpoints that this check could not read"
}
puts "CI CHECK: $bounded endpoints reached only from asynchronous inputs, bounded by set_max_delay"

sta::redirect_string_begin
report_checks -unconstrained -path_delay max -format end -group_path_count 1000
set unconstrained_text [sta::redirect_string_end]
set unconstrained_count [regexp -all -line {\(unconstrained\)|^\S+\s+\S+\s+\S+\s+\(unconstrained} $unconstrained_text]
if {$unconstrained_count > 0} {
  fail "$unconstrained_count unconstrained paths"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros_found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros_found $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] outside the core"
  }
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
}
if {[llength $macros_found] == 0} {
  fail "no macros in the design"
}
foreach first $macros_found {
  foreach second $macros_found {
    if {[$first getId] < [$second getId]} {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
}

# Legal placement of everything, cells legalised in this session only
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures] == 0} {
  puts "CI CHECKS PASS"
} else {
  puts "CI CHECKS FAIL ([llength $failures])"
}

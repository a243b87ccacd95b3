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
if {[regexp -nocase {unconstrained|no clock} $setup_text]} {
  fail "check_setup reports unconstrained or unclocked endpoints"
}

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

# ============================================================================
# handoff_sdc.tcl : stand-alone hand-off SDC from the flow's SDC
# ============================================================================

source flow/common.tcl
set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(MODE)
set flow_sdc    [sdc_path]

# ----------------------------------------------------------------------------
# Clock arrivals of the routed level
# ----------------------------------------------------------------------------

# Every corner with the hand-off SPEF, so the arrivals are those of the views
open_checkpoint_corners final $corners
read_corner_spefs $handoff_dir/$design $corners
set ::clock_tree_built 1
read_sdc $flow_sdc

# ----------------------------------------------------------------------------
# Text of the flow's SDC
# ----------------------------------------------------------------------------

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# Files sourced from the repository are written in line, under a title made
# from their banner; the sign-off command's own file is left out, since its
# only use here is the arrival that this script resolves
proc expand_sdc {path} {
  set lines {}
  foreach line [read_lines $path] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      set included [file join [file dirname $path] $name]
      set body [expand_sdc $included]
      set title [file tail $included]
      if {[regexp {^# \S+ : (.*)$} [lindex $body 1] -> description]} {
        set title [string toupper [string index $description 0]][string range $description 1 end]
      }
      while {[llength $body] > 0 && [regexp {^(# [=]+|# \S+ : .*|)$} [lindex $body 0]]} {
        set body [lrange $body 1 end]
      }
      lappend lines [rule -] "# $title" [rule -] ""
      lappend lines {*}$body
    } elseif {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
      continue
    } elseif {[regexp {^\s*source\M} $line]} {
      error "$path: cannot bring '$line' into a stand-alone SDC"
    } else {
      lappend lines $line
    }
  }
  return $lines
}

proc rule {character} {
  return "# [string repeat $character 76]"
}

set lines [expand_sdc $flow_sdc]

# ----------------------------------------------------------------------------
# Arrivals resolved
# ----------------------------------------------------------------------------

# A budget against the mean arrival becomes one against the clock at the
# pin: an input delay adds the arrival, an output delay subtracts it. The
# flow's reference register is read late for -max and early for -min, so
# the mean arrival takes the SDC's own late and early derates here.
set derate [dict create]
foreach line [read_lines constraints/common.tcl] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side factor]} {
    dict set derate $side $factor
  }
}
if {![dict exists $derate early] || ![dict exists $derate late]} {
  error "constraints/common.tcl sets no early and late derate"
}
set arrival_vars [dict create]
set output {}
set corner_choice_written 0
foreach line $lines {
  if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent var clock]} {
    set late_values  {}
    set early_values {}
    foreach corner $corners {
      set arrival [mean_clock_arrival $clock $corner]
      if {$arrival <= 0.0} {
        error "no propagated arrival of $clock at the $corner corner"
      }
      lappend late_values  $corner [format %.3f [expr {$arrival * [dict get $derate late]}]]
      lappend early_values $corner [format %.3f [expr {$arrival * [dict get $derate early]}]]
      puts [format "arrival %-10s %-5s %.3f ns" $clock $corner $arrival]
    }
    if {!$corner_choice_written} {
      lappend output \
        "${indent}# Corner of the clock arrivals below, slow unless handoff_corner is set" \
        "${indent}# (slow, typ or fast) before this file is read" \
        "${indent}if {!\[info exists ::handoff_corner\]} {" \
        "${indent}  set ::handoff_corner slow" \
        "${indent}}" \
        ""
      set corner_choice_written 1
    }
    lappend output \
      "${indent}# Mean $clock arrival at the registers of the routed level, late and" \
      "${indent}# early (ns)" \
      "${indent}set ${clock}_arrival_late  \[dict get {$late_values} \$::handoff_corner\]" \
      "${indent}set ${clock}_arrival_early \[dict get {$early_values} \$::handoff_corner\]"
    dict set arrival_vars $var $clock
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+)\s+(.*)$} \
         $line -> indent command var side budget objects]} {
    if {![dict exists $arrival_vars $var]} {
      error "$flow_sdc: '$line' uses \$$var, which holds no clock arrival"
    }
    set clock [dict get $arrival_vars $var]
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    set reading [expr {$side eq "-max" ? "late" : "early"}]
    lappend output "${indent}$command -clock $clock $side \[expr {$budget $sign \$${clock}_arrival_$reading}\] $objects"
    continue
  }
  dict for {var clock} $arrival_vars {
    if {[string first "\$$var" $line] >= 0} {
      error "$flow_sdc: cannot resolve '$line'"
    }
  }
  lappend output $line
}

foreach pattern {at_mean_arrival reference_pin /opt/ {info script}} {
  foreach line $output {
    if {[string first $pattern $line] >= 0 && ![string match "#*" [string trim $line]]} {
      error "hand-off SDC still holds '$pattern': $line"
    }
  }
}

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------

# The flow's banner stays, followed by the note of where the file came from
set banner_end 0
while {$banner_end < [llength $output] && [regexp {^(# [=]+|# \S+ : .*)$} [lindex $output $banner_end]]} {
  incr banner_end
}
set notes [list \
  "# Generated by flow/handoff_sdc.tcl from $flow_sdc" \
  "# and the clock arrivals of the routed level; regenerate, do not edit."]
if {[llength $blocks] > 0} {
  lappend notes "# Estimate: the arrivals were extracted and timed over the abstract and" \
    "# timing views of [join $blocks {, }]."
}
set output [concat [lrange $output 0 [expr {$banner_end - 1}]] $notes [lrange $output $banner_end end]]

lappend output "" [rule -] "# Clock trees" [rule -] "" \
  "# The trees are built, so every clock is propagated" \
  "set_propagated_clock \[all_clocks\]"

set path $handoff_dir/$design.$mode.sdc
set channel [open $path.tmp w]
set previous ""
foreach line $output {
  if {$line ne "" || $previous ne ""} {
    puts $channel $line
  }
  set previous $line
}
close $channel
file rename -force $path.tmp $path

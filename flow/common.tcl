# ============================================================================
# common.tcl : OpenROAD session set-up shared by the stages
# ============================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$design.tcl

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc block_view {block suffix} {
  return $::build_dir/../$block/$block$suffix
}

proc read_layout_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro $::macros {
    read_lef [sram_lef $macro]
  }
  foreach block $::blocks {
    read_lef [block_view $block .lef]
  }
}

# A partition's timing view of one corner, in the functional mode or in
# scan shift
proc block_timing_view {block corner mode} {
  if {$mode eq "func"} {
    return [block_view $block _$corner.lib]
  }
  return [block_view $block _${mode}_$corner.lib]
}

proc read_timing_views {corner {mode func}} {
  read_liberty $::cell_lib($corner)
  foreach macro $::macros {
    read_liberty [sram_lib $macro $corner]
  }
  foreach block $::blocks {
    read_liberty [block_timing_view $block $corner $mode]
  }
}

proc open_checkpoint {stage {corner slow} {mode func}} {
  read_db $::build_dir/$stage.odb
  read_timing_views $corner $mode
}

# Slow and fast views in one session, for repairs that must see both
proc read_corner_views {corners {mode func}} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::cell_lib($corner)
    foreach macro $::macros {
      read_liberty -corner $corner [sram_lib $macro $corner]
    }
    foreach block $::blocks {
      read_liberty -corner $corner [block_timing_view $block $corner $mode]
    }
  }
}

proc open_checkpoint_corners {stage {corners {slow fast}} {mode func}} {
  read_db $::build_dir/$stage.odb
  read_corner_views $corners $mode
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

proc sdc_path {} {
  if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    return $::env(SDC_FILE)
  }
  return constraints/$::design.func.sdc
}

# Estimated wires
# Signal wires take this level's extracted RC by layer (kit.tcl), clock wires
# at placement the figure that the trees were built to, and vias the
# platform's. Each corner's wire capacitance is scaled as the ECO and
# sign-off read it: the slow corner at 1.12 times nominal, the fast at 0.88.
proc set_estimate_rc {} {
  source $::platform_dir/setRC.tcl
  set clock_rc $::clock_wire_rc
  set corners [sta::scenes]
  foreach name $corners {
    set scale $::rc_scale(slow)
    if {[info exists ::rc_scale($name)]} {
      set scale $::rc_scale($name)
    }
    set corner_args {}
    if {[llength $corners] > 1} {
      set corner_args [list -corner $name]
    }
    foreach key [array names ::layer_rc $::design,*] {
      set layer [lindex [split $key ,] 1]
      lassign $::layer_rc($key) resistance capacitance
      set capacitance [expr {$capacitance * $scale}]
      if {$layer eq "signal"} {
        set_wire_rc -signal -resistance $resistance -capacitance $capacitance {*}$corner_args
      } else {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance {*}$corner_args
      }
    }
    set_wire_rc -clock -resistance [lindex $clock_rc 0] \
      -capacitance [expr {[lindex $clock_rc 1] * $scale}] {*}$corner_args
  }
  if {[llength [array names ::layer_rc $::design,*]] == 0} {
    error "no extracted wire RC for $::design in kit.tcl"
  }
}

# Estimated wires, then the project's SDC with on-chip variation of 5% on
# cells and nets
proc read_constraints {{path ""}} {
  if {$path eq ""} {
    set path [sdc_path]
  }
  set_estimate_rc
  read_sdc $path
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
  # Before the tree, each clock may carry the insertion that its tree is
  # built to, so that port budgets counted from the mean arrival read as
  # they will after the tree
  if {!([info exists ::clock_tree_built] && $::clock_tree_built) && [info exists ::ideal_clock_latency]} {
    foreach {pattern latency} $::ideal_clock_latency {
      set_clock_latency $latency [get_clocks $pattern]
    }
  }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# One extraction, written once for each corner at its own wire capacitance.
# adjust_rc scales from the extracted values, not from the last scaling.
proc write_corner_spefs {stem corners} {
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::rcx_rules
  foreach corner $corners {
    set scale $::rc_scale($corner)
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef ${stem}_$corner.spef.tmp
    file rename -force ${stem}_$corner.spef.tmp ${stem}_$corner.spef
  }
}

proc read_corner_spefs {stem {corners {slow fast}}} {
  foreach corner $corners {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Held nets (the top's lane and beam ports, the scan clock trees) are held
# against repair, not against antenna diodes, which the router refuses to
# connect to them otherwise (ODB-0373)
proc repair_antennas_on_held_nets {args} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  repair_antennas {*}$args
  foreach net $held {
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Checkpoints and reports
# ----------------------------------------------------------------------------

# Written under a temporary name and renamed, so make never sees half a file
proc save_checkpoint {stage} {
  write_db $::build_dir/$stage.odb.tmp
  file rename -force $::build_dir/$stage.odb.tmp $::build_dir/$stage.odb
}

proc report_line {channel key value} {
  puts $channel [format "%-32s %s" $key $value]
  puts [format "%-32s %s" $key $value]
}

proc open_report {stage} {
  return [open $::build_dir/$stage.rpt.tmp w]
}

proc close_report {channel stage} {
  close $channel
  file rename -force $::build_dir/$stage.rpt.tmp $::build_dir/$stage.rpt
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {micron} {
  return [expr {round($micron * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Cell and macro area of the block, fill and tie-offs included
proc instance_areas {} {
  set cell_area  0.0
  set cell_count 0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  return [list $cell_count $cell_area $macro_area]
}

# ----------------------------------------------------------------------------
# Partition bands
# ----------------------------------------------------------------------------

# Macro rows keep their height and the logic bands share the rest in the
# planned proportions; returns the south edge of each band in microns
proc band_edges {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_low  [micron [$core yMin]]
  set core_high [micron [$core yMax]]
  array set height $::band_heights
  set fixed    [expr {$height(row_a) + $height(row_b)}]
  set planned  [expr {$height(north) + $height(datapath) + $height(lane)}]
  set scale    [expr {($core_high - $core_low - $fixed) / $planned}]
  set edges    {}
  set y $core_low
  foreach band {lane datapath row_b row_a north} {
    lappend edges $band $y
    if {$band in {row_a row_b}} {
      set y [expr {$y + $height($band)}]
    } else {
      set y [expr {$y + $height($band) * $scale}]
    }
  }
  lappend edges top $y
  return $edges
}

# ============================================================================
# detail_route.tcl : fill, detailed route and antenna rounds
# ============================================================================

source flow/common.tcl
open_checkpoint route

set block [ord::get_db_block]

# Only a route without overflow goes on
set overflow [regexp -inline {overflow\s+(\d+)} [exec cat $build_dir/route.rpt]]
if {[lindex $overflow 1] ne "0"} {
  error "global route has [lindex $overflow 1] congested gcells; detailed routing not started"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only: decap cells break Metal1 spacing on this kit. Fill placed
# before detailed routing routes clean.
filler_placement $fill_cells
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

read_guides $build_dir/route.guide
set route_args [list -droute_end_iter $route_iterations -verbose 1 \
  -output_drc $build_dir/route_drc.rpt]
detailed_route {*}$route_args

# Diodes need room, so the fill steps aside for each antenna round
set round 0
while {[check_antennas -report_file $build_dir/antenna_detail.rpt] > 0 && $round < $antenna_rounds} {
  incr round
  remove_fillers
  repair_antennas_on_held_nets $antenna_cell -iterations 1
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $build_dir/antenna_detail.rpt]
set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
  set channel [open $build_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}

set report [open_report detail_route]
report_line $report design            $design
report_line $report antenna_rounds    $round
report_line $report antenna_nets      $antenna_nets
report_line $report route_violations  $violations
close_report $report detail_route

save_checkpoint detail_route

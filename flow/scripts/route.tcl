source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SETTINGS)/$level/cts.tcl
source $::env(FLOW_SETTINGS)/$level/route.tcl

read_kit_corners {slow fast}
read_db $out/grt.odb
set ::clock_tree_built 1
read_constraints_checked slow
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_trunk_layers

set block [ord::get_db_block]
set faults {}
set route_options [list -droute_end_iter $drt_end_iteration -verbose 1]

detailed_route {*}$route_options -output_drc $out/route_drc.rpt

# antennas left by the detailed routes
# Diodes need room, so the filler is taken out around each round.
for {set round 0} {$round < $drt_antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $out/route_antennas_$round.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} break
  remove_fillers
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options -output_drc $out/route_drc.rpt
}
global_connect
write_stage route

# checks
set violations [check_antennas -report_file $out/route_antennas.rpt]
if {$violations} {
  lappend faults "antenna rule broken on $violations nets"
}
set drc_count 0
if {[file exists $out/route_drc.rpt]} {
  set channel [open $out/route_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "route: $drc_count violations left"
if {$drc_count} {
  lappend faults "$drc_count routing violations, see route_drc.rpt"
}
if {![design_is_routed]} {
  lappend faults "unrouted nets"
}

estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "%s corner, placement estimate: setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}]]
}

# misses go on to the ECO stage, which repairs and reports them
foreach fault $faults {
  puts "fault: $fault"
}

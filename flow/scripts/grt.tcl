source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SETTINGS)/$level/cts.tcl
source $::env(FLOW_SETTINGS)/$level/route.tcl

read_kit_corners {slow fast}
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints_checked slow
set_propagated_clock [all_clocks]
set_layer_estimates {slow fast}
set_repair_dont_use
set_max_fanout $max_fanout [current_design]

set block [ord::get_db_block]
set faults {}
set repair_options {}
if {[info exists slew_margin]} {
  lappend repair_options -slew_margin $slew_margin
}
if {[info exists cap_margin]} {
  lappend repair_options -cap_margin $cap_margin
}
set placement_options {}
if {[info exists placement_max_displacement]} {
  lappend placement_options -max_displacement $placement_max_displacement
}

# layers
# Trunks take Metal4 and Metal5, where their rule of double width and
# spacing is drawn. Leaf nets and signals use Metal2 up.
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# diodes at the ports
# The abstract that the next level reads has no antenna values, so a long
# wire outside can break the rule on a gate inside. Each input port gets a
# diode on its net beside the pin.
proc port_diodes {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set box [$bterm getBBox]
    set diode [odb::dbInst_create $block $master port_diode_$count]
    [$diode findITerm A] connect $net
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    incr count
  }
  return $count
}
if {$port_diodes} {
  puts "port diodes: [port_diodes $antenna_cell]"
  detailed_placement {*}$placement_options
}

# trunk nets that global routing cannot fit
# Global routing put one trunk net, which ran along a staging bank's pin
# edge, into cells without capacity and never moved it (run T20, 198 extra
# iterations and GRT-0116). Where a level sets grt_trunk_trial, a trial
# route finds each net that is alone in such a cell, and it loses the rule.
if {[info exists grt_trunk_trial] && $grt_trunk_trial} {
  global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $out/grt_trial.rpt
  set channel [open $out/grt_trial.rpt]
  set report [read $channel]
  close $channel
  set unfit {}
  foreach {match name} [regexp -all -inline {srcs: net:(\S+)\n\tcomment: capacity:0 } $report] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL" && $name ni $unfit} {
      $net setNonDefaultRule NULL
      lappend unfit $name
    }
  }
  puts "trunk rule taken off [llength $unfit] nets that global routing cannot fit: $unfit"

  # Left in place, the trial's routes kept the real route from converging.
  grt::clear_route_guides
}

# incremental routes
# At the top the incremental route after hold repair gave up on a little
# congestion (GRT-0232 in run T20), which the detailed router can clear. A
# level that sets grt_incremental_congestion lets those routes end with
# overflow, and the overflow is listed as a fault.
set incremental_options {}
if {[info exists grt_incremental_congestion] && $grt_incremental_congestion} {
  set incremental_options {-allow_congestion}
}
proc end_incremental {report} {
  global incremental_options faults
  utl::teeStringBegin
  global_route -end_incremental {*}$incremental_options -congestion_report_file $report
  if {[string match "*GRT-0115*" [utl::teeStringEnd]]} {
    lappend faults "global-route overflow left, see [file tail $report]"
  }
}

# first route
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $out/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "before repair, %s: setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}]]
}

# repair on routed estimates
repair_design {*}$repair_options
global_route -start_incremental
detailed_placement {*}$placement_options
end_incremental $out/grt_congestion_design.rpt

# setup on routed estimates
# Global-route estimates read the partition's worst path 0.9 ns slower than
# the tree stage did: placement's Steiner trees run straight through the
# banks, and the routes go round them. Full repair on these estimates ran 20
# minutes without finishing a pass. Where a level sets grt_setup_repair,
# repair here only sizes cells and swaps pins, as the repair on extracted
# parasitics did (90 cells sized and 53 swaps took -0.558 ns to +0.003 ns).
estimate_parasitics -global_routing
if {[info exists grt_setup_repair]} {
  set repair_start [clock seconds]
  repair_timing -setup -setup_margin $setup_margin {*}$grt_setup_repair
  puts "setup repair on routed estimates: [expr {[clock seconds] - $repair_start}] s"
  global_route -start_incremental
  detailed_placement {*}$placement_options
  end_incremental $out/grt_congestion_setup.rpt
}

# hold
proc repair_hold_routed {} {
  global out placement_options
  estimate_parasitics -global_routing
  repair_hold
  global_route -start_incremental
  detailed_placement {*}$placement_options
  end_incremental $out/grt_congestion_timing.rpt
}
# Hold comes before antennas here, as the incremental route after a late
# hold repair gave up on congestion at the top (GRT-0232 in run T20).
repair_hold_routed

# antennas
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin

# a diode is a load, and the kit allows eight
# The buffers that split such nets are sized up afterwards, because repair
# picked a buf_1 for 0.24 pF of the scan enable tree (1.2 ns).
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_design {*}$repair_options
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} continue
  if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    replace_cell [$inst getName] $diode_split_buffer
    puts "diode split: [$inst getName] sized up"
  }
}
global_route -start_incremental
detailed_placement {*}$placement_options
end_incremental $out/grt_congestion_diodes.rpt

# electrical repair on the final routes
# Where a level asks for it, repair runs once more, because the last reroute
# can lengthen a net past the slew limit (an inv_1 at the top drove 800 um
# at 1.56 ns).
if {[info exists final_electrical_repair] && $final_electrical_repair} {
  estimate_parasitics -global_routing
  repair_design {*}$repair_options
  global_route -start_incremental
  detailed_placement {*}$placement_options
  end_incremental $out/grt_congestion_final.rpt
}
check_placement -verbose
check_antennas -report_file $out/grt_antennas.rpt

# filler before detailed routing
filler_placement $fill_cells
check_placement -verbose
global_connect

estimate_parasitics -global_routing
write_stage grt
write_guides $out/grt.guide

# checks
foreach corner {slow fast} {
  set setup [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}]
  puts [format "%s corner: setup WNS %.3f ns, hold WNS %.3f ns" $corner $setup $hold]
  if {$setup < -$grt_setup_tolerance} {
    lappend faults [format "setup at %s: %.3f ns" $corner $setup]
  }
  if {$hold < 0} {
    lappend faults [format "hold at %s: %.3f ns" $corner $hold]
  }
}
report_tns
report_checks -path_delay max -group_path_count 5 -format end
set limits [captured report_check_types -max_slew -max_capacitance -max_fanout -violators]
if {[regexp {Pin|Net} $limits]} {
  lappend faults "slew, capacitance or fanout limits broken"
}

foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults] && (![info exists grt_faults_stop] || $grt_faults_stop)} {
  error "grt: [llength $faults] faults"
}

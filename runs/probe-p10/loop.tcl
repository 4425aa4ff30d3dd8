# Probe p10: the repair of the ECO round, with the repair view re-read after each repair (see excerpt.txt).
source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SETTINGS)/$level/cts.tcl
source $::env(FLOW_SETTINGS)/$level/route.tcl
source $::env(FLOW_SETTINGS)/$level/eco.tcl

# one round of the ECO: repair the database ECO_SOURCE on its extraction,
# route the changes and write ECO_STAGE (flow/scripts/eco.tcl runs the rounds)
set eco_source eco_1
set eco_stage probe10
read_kit_corners {slow fast}
read_db $out/$eco_source.odb
set ::clock_tree_built 1
# Repair in the functional mode, as sign-off times it. The flow mode lets
# scan_en switch at the functional period, and its scan-enable paths, which
# sign-off holds at 0 in func and times at 40 ns in shift, led the repair
# of run R4 (worst u_seq.carried_row[173]_reg/SCE at -0.74 ns), whose sizing
# loaded the generator path that sign-off does time. Shift-mode hold is left
# to the stages before and to sign-off.
set ::SIGNOFF_MODE func
read_constraints_checked slow
set_propagated_clock [all_clocks]
# The nets that repair changes are estimated at sign-off's RC of each corner.
set scale_estimates 1
set_layer_estimates {slow fast}
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set faults {}
set eco_start [clock seconds]
proc elapsed {} {
  expr {([clock seconds] - $::eco_start) / 60}
}
set repair_options {}
if {[info exists slew_margin]} {
  lappend repair_options -slew_margin $slew_margin
}
set placement_options {}
if {[info exists placement_max_displacement]} {
  lappend placement_options -max_displacement $placement_max_displacement
}


set probe $::env(PROBE_OUT)
proc timing_summary {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: setup WNS %.3f ns, hold WNS %.3f ns" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  puts [format "%s: %d setup endpoints below 0, TNS %.3f ns" $label [sta::endpoint_violation_count max] \
    [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}]]
}
proc net_signature {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_signature $net]
}
# the extraction for every net whose pins are as extracted, estimates for the others
proc reread {label} {
  global block nets_before probe out eco_source
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
      lappend changed $name
    }
  }
  set channel [open $probe/changed.txt w]
  puts $channel [join $changed \n]
  close $channel
  foreach corner {slow fast} {
    puts [exec python3 $::env(FLOW_SCRIPTS)/spef_drop.py $out/${eco_source}_$corner.spef \
      $probe/kept_$corner.spef --drop $probe/changed.txt]
    read_spef -corner $corner $probe/kept_$corner.spef
  }
  set estimated 0
  foreach name $changed {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    est::estimate_parasitic_net $net
    incr estimated
  }
  puts "PROBE $label: [llength $changed] changed nets, $estimated estimated"
  timing_summary "PROBE $label"
}
proc ref_report {label} {
  set pin [get_pins u_distrib.issue_valid_reg/Q]
  set net [get_nets -of_objects $pin]
  puts "PROBE $label: [get_full_name $net]"
  report_net -digits 4 [get_full_name $net]
}

foreach corner {slow fast} {
  read_spef -corner $corner $out/${eco_source}_$corner.spef
}
est::set_parasitics_src placement
timing_summary "PROBE extracted"
ref_report "extracted"
global_route -start_incremental
repair_design {*}$repair_options
timing_summary "PROBE after repair_design (repair's view)"
ref_report "after repair_design"
reread "after repair_design, re-read"
ref_report "after re-read"
set previous -1e9
for {set pass 1} {$pass <= 4} {incr pass} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
  timing_summary "PROBE pass $pass repair_timing (repair's view)"
  ref_report "pass $pass repair_timing"
  reread "pass $pass re-read"
  set wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
  if {$wns >= 0 || $wns <= $previous + 0.005} break
  set previous $wns
}
report_checks -path_delay max -format end -group_path_count 5

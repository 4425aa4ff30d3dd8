# Probe p10: placement estimate of every net of eco_1, written as SPEF for compare.py and rc.py.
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
est::set_parasitics_src placement
estimate_parasitics -placement -spef_file $probe/estimated.spef

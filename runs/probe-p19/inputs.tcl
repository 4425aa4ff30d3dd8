source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
set level $::env(LEVEL)
read_kit_corners {slow fast}
read_db $out/route.odb
set ::SIGNOFF_MODE func
set ::env(ECO_STAGE) probe
read_constraints_checked slow
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out/route_$corner.spef
}
set channel [open $::env(FLOW_SCRIPTS)/eco_inputs.tcl]
set text [read $channel]
close $channel
eval [string range $text 0 [expr {[string first "rename repair_design" $text] - 1}]]
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {dict set before [$inst getName] 1}
remove_fillers
buffer_macro_inputs
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {$inst setPlacementStatus LOCKED}
  } else {
    puts "new [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts "placed [$inst getName] at [$inst getLocation] [$inst getPlacementStatus]"
  }
}

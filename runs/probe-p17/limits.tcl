# flow/scripts/limits_check.tcl on a partition database, both corners loaded
# as in an ECO round's session
source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/limits_check.tcl
read_kit_corners {slow fast}
read_db $out/route.odb
set ::SIGNOFF_MODE func
read_constraints_checked slow
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out/route_$corner.spef
}
set faults [limit_faults]
puts "LIMIT FAULTS [llength $faults]"
foreach fault $faults {
  puts "LIMIT FAULT $fault"
}

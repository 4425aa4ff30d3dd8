source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
read_kit_corners {slow fast}
read_db $out/route.odb
set ::SIGNOFF_MODE func
read_constraints_checked slow
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out/route_$corner.spef
}
puts "--- annotation"
report_parasitic_annotation -report_unannotated
puts "--- end"

# limits check with both corners loaded, as the ECO round's last check runs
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
set pin [get_pins u_r_odd.u_macro/A_DOUT[31]]
foreach corner {slow fast} {
  puts "corner $corner"
  report_net -corner $corner [get_full_name [get_nets -of_objects $pin]]
}
puts "--- violators"
report_check_types -max_capacitance -violators
puts "--- max_capacitance"
report_check_types -max_capacitance
puts "--- all three, violators"
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "--- end"

source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
read_kit_corners {slow}
read_db $out/route.odb
set ::SIGNOFF_MODE func
read_constraints_checked slow
set_propagated_clock [all_clocks]
read_spef -corner slow $out/route_slow.spef
set pin [get_pins u_r_odd.u_macro/A_DOUT[31]]
puts "pin [get_full_name $pin]"
report_net [get_full_name [get_nets -of_objects $pin]]
report_check_types -max_capacitance -violators
report_check_types -max_capacitance -max_slew

source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
read_kit_corners {slow fast}
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
read_constraints_checked slow
set_propagated_clock [all_clocks]
set_layer_estimates {slow fast}
estimate_parasitics -placement
foreach reg $::env(PROBE_REGS) {
  puts "==== $reg"
  report_checks -to [get_pins $reg/D] -path_delay max -format full_clock_expanded -fields {fanout cap slew} -corner slow -digits 3
}

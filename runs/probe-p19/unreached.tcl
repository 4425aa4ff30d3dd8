source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
read_kit_corners {slow}
read_db $out/route.odb
set eco_stage probe
set eco_source route
set channel [open $::env(FLOW_SCRIPTS)/eco_inputs.tcl]
set text [read $channel]
close $channel
eval [string range $text 0 [expr {[string first "rename repair_design" $text] - 1}]]
reroute_unreached
set net [[ord::get_db_block] findNet {clknet_0_u_stage.u_flags.gen_tone\[237\].tone_clk}]
puts "wire after: [$net getWire]"

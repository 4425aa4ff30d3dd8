source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
read_kit_corners {slow}
read_db /var/cache/qru/build-r14/qru_top/eco_1.odb
set pin [get_pins u_stage_row.u_macro/A_ADDR[3]]
set net [get_nets -of_objects $pin]
puts "net [get_full_name $net]"
foreach p [get_pins -of_objects $net] {
  set c [get_cells -of_objects $p]
  puts "pin [get_full_name $p] [get_property $p direction] [get_property $c ref_name]"
}

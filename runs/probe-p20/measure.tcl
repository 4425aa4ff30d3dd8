source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
read_kit_corners {slow fast}
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
read_constraints_checked slow
set_propagated_clock [all_clocks]
set_layer_estimates {slow fast}
estimate_parasitics -placement
set block [ord::get_db_block]
set rows {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} continue
  if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend rows [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
foreach pin [get_pins -hierarchical */A_CLK] {
  lappend rows [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set rows [lsort -real -index 0 $rows]
puts [format "clk pins %d: earliest %.3f latest %.3f skew %.3f" [llength $rows] [lindex $rows 0 0] [lindex $rows end 0] [expr {[lindex $rows end 0]-[lindex $rows 0 0]}]]
foreach r [lrange $rows 0 8] {puts "early $r"}
foreach r [lrange $rows end-8 end] {puts "late $r"}
# histogram in 0.1 ns bins
set hist [dict create]
foreach r $rows { dict incr hist [format %.1f [expr {floor([lindex $r 0]*10)/10.0}]] }
dict for {k v} $hist {puts "bin $k: $v"}

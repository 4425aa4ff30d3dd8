source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/scan.tcl

read_kit slow
read_db $out/pdn.odb
read_constraints_checked slow
set_layer_estimates
set_repair_dont_use
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $route_min_layer-$route_max_layer

# global placement
# The placer turns timing-driven mode off under -skip_io. A level whose pins
# are placed with the floorplan can leave that flag out and be timing driven.
set placement_options {}
if {[info exists place_max_phi_coef]} {
  lappend placement_options -max_phi_coef $place_max_phi_coef
}
if {[info exists place_padding]} {
  lappend placement_options -pad_left $place_padding -pad_right $place_padding
}
if {[info exists place_timing_driven] && $place_timing_driven} {
  lappend placement_options -timing_driven
} else {
  lappend placement_options -skip_io
}
global_placement -density $place_density {*}$placement_options

# scan chains by location
source $::env(FLOW_SCRIPTS)/chains_$level.tcl

# tie cells beside their loads
# synthesis leaves one tie cell of each kind for the whole netlist
if {[info exists tie_max_fanout]} {
  foreach tie [list $tie_high $tie_low] {
    repair_tie_fanout -max_fanout $tie_max_fanout [get_lib_pins */[join $tie /]]
  }
}

# buffers at the ports
# Sign-off wants a buffer between each switching port and the logic, so
# that the load that a port sees, and the drive that the next level sees,
# do not follow the placement. Scan ports are stitched by now, so they get
# theirs too.
if {[info exists port_buffer]} {
  set cells_before [llength [get_cells -hierarchical *]]
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
  puts "port buffers: [expr {[llength [get_cells -hierarchical *]] - $cells_before}]"
}

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# rebuffer chains
# repair_timing can string single-load buffers in series along a path. Each
# rebuffer that drives only another one is removed by name, never with an
# empty list, which would strip every buffer, and the paths are repaired
# again without buffering.
set chain_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[llength [$net getBTerms]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
    lappend chain_buffers [$inst getName]
  }
}
puts "rebuffer chains: [llength $chain_buffers] buffers removed"
if {[llength $chain_buffers]} {
  # names, not STA handles: remove_buffers drops handles it cannot find and
  # then strips every buffer in the block, the clock tree included
  set buffers_before [llength [get_cells -hierarchical rebuffer*]]
  remove_buffers {*}$chain_buffers
  set removed [expr {$buffers_before - [llength [get_cells -hierarchical rebuffer*]]}]
  if {$removed != [llength $chain_buffers]} {
    error "rebuffer chains: $removed buffers removed, [llength $chain_buffers] named"
  }
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -skip_buffering
}
detailed_placement

# repair on global routes
# At the top, placement estimates draw nets straight across the partitions,
# whose abstracts block Metal1 to Metal5, so a spine net's real load shows
# only once it is routed round them. Such a level repairs on global-route
# parasitics before the clock tree.
if {[info exists place_route_repair] && $place_route_repair} {
  source $::env(FLOW_SETTINGS)/$level/route.tcl
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $out/place_congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  set repair_options {}
  foreach {name option} {slew_margin -slew_margin cap_margin -cap_margin} {
    if {[info exists $name]} {
      lappend repair_options $option [set $name]
    }
  }
  repair_design {*}$repair_options
  repair_timing -setup -setup_margin $setup_margin
  report_worst_slack -max
  detailed_placement
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage place
write_def $out/place.def
write_verilog $out/place.v

source $::env(FLOW_SCRIPTS)/report.tcl

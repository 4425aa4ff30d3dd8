# Last ECO round: launch flops sized up, then one round of flow/scripts/eco_round.tcl
# The ECO's repair keeps the scan flops (sg13g2_sdf*) out, as mapping does,
# so it cannot strengthen a scan flop that launches a failing path. R13c's
# ECO ended at -0.232 ns on the flow's Liberty and sign-off S13 read
# -0.003747 ns on one endpoint, u_seq.op[1]_reg/Q to u_lane.y_q[2]_reg/D,
# whose launch flop (sg13g2_sdfrbpq_1) drives 99 fF at 0.63 ns slew and
# takes 0.79 ns. This round reads ECO_SOURCE (eco.odb), sizes each scan flop
# that launches a setup path under the ECO's margin to its stronger twin
# (flop_size_up, in the level's eco_last.tcl settings), and then runs the
# unchanged round script with no setup pass: its electrical and hold repair,
# the legalisation of the resized flops (the stronger twin is one site
# wider), the routing of their nets, the antenna and open-wire rounds and
# the checks. The sizing runs where the round calls repair_design, that is
# after the round has read its extraction and listed the cells as they
# were, so the resized flops count as changed.
source $::env(FLOW_SETTINGS)/$::env(LEVEL)/eco_last.tcl
if {![info exists flop_size_up] || [dict size $flop_size_up] == 0} {
  error "eco_last: the level's eco_last.tcl names no flop_size_up"
}
set eco_setup_passes 0

proc size_up_launch_flops {} {
  global flop_size_up eco_setup_margin
  set sized {}
  set paths [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set start [get_property $path startpoint]
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![dict exists $flop_size_up $master] || $name in $sized} continue
    set slack [expr {[get_property $path slack] * 1e9}]
    replace_cell $name [dict get $flop_size_up $master]
    lappend sized $name
    puts [format "eco_last: %s launches %s at %.3f ns: %s to %s" $name \
      [get_full_name [get_property $path endpoint]] $slack $master [dict get $flop_size_up $master]]
  }
  puts "eco_last: [llength $sized] launch flops sized up of [llength $paths] paths under the margin"
}

rename repair_design repair_design_of_the_kit
proc repair_design {args} {
  size_up_launch_flops
  rename repair_design {}
  rename repair_design_of_the_kit repair_design
  repair_design {*}$args
}
source $::env(FLOW_SCRIPTS)/eco_round.tcl

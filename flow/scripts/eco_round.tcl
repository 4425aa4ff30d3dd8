source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SETTINGS)/$level/cts.tcl
source $::env(FLOW_SETTINGS)/$level/route.tcl
source $::env(FLOW_SETTINGS)/$level/eco.tcl

# one round of the ECO: repair the database ECO_SOURCE on its extraction,
# route the changes and write ECO_STAGE (flow/scripts/eco.tcl runs the rounds)
set eco_source $::env(ECO_SOURCE)
set eco_stage $::env(ECO_STAGE)
read_kit_corners {slow fast}
read_db $out/$eco_source.odb
set ::clock_tree_built 1
# Repair in the functional mode, as sign-off times it. The flow mode lets
# scan_en switch at the functional period, and its scan-enable paths, which
# sign-off holds at 0 in func and times at 40 ns in shift, led the repair
# of run R4 (worst u_seq.carried_row[173]_reg/SCE at -0.74 ns), whose sizing
# loaded the generator path that sign-off does time. Shift-mode hold is left
# to the stages before and to sign-off.
set ::SIGNOFF_MODE func
read_constraints_checked slow
set_propagated_clock [all_clocks]
# The nets that repair changes are estimated at sign-off's RC of each corner.
set scale_estimates 1
set_layer_estimates {slow fast}
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set faults {}
set eco_start [clock seconds]
proc elapsed {} {
  expr {([clock seconds] - $::eco_start) / 60}
}
set repair_options {}
if {[info exists slew_margin]} {
  lappend repair_options -slew_margin $slew_margin
}
set placement_options {}
if {[info exists placement_max_displacement]} {
  lappend placement_options -max_displacement $placement_max_displacement
}

# extracted parasitics at sign-off's RC
# Extraction rewrites every wire of the database as paths ordered from the
# driver. A router reading such paths takes a turn into a point with an
# extension (a stub of extension 0 at a bank pin or a port, or any point of a
# trunk) for a straight run, and the wire comes out diagonal (DRT-1010, runs
# E5 and E6). Each extraction therefore runs in a session of its own, on a
# database written before it, and this session only reads the SPEF.
proc extract_corners {name database} {
  global out
  exec env EXTRACT_DB=$database EXTRACT_NAME=$name openroad -no_init -exit \
    $::env(FLOW_SCRIPTS)/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $out/${name}_$corner.spef
  }
}

proc timing_summary {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: setup WNS %.3f ns, hold WNS %.3f ns" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  puts [format "%s: %d setup endpoints and %d hold endpoints below 0, %d slew pins over the limit" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}

extract_corners $eco_source $out/$eco_source.odb
# Repair reads the extraction for the nets it leaves and estimates the nets it
# changes. With no source named it estimated them by wire-load models, that
# is with no wire (EST-0027 in each round of run R6); the detailed-routing
# source builds them from global routes, which the database does not hold
# for nets an earlier round changed (RSZ-0074 on eco_1 of R6). Placement
# estimates at the layer RC above stand for them until the next extraction.
est::set_parasitics_src placement
timing_summary "$eco_source"

# estimates scaled to this database's extraction
# Every net that repair touches, even by a pin swap, is estimated again. On
# T29's round-2 input the extraction read 1.20 times the estimate's
# capacitance and 1.87 times its resistance on nets of 0.1 pF and more
# (probe p10), and one pin swap on the load of u_distrib.issue_valid took
# that net from its extracted 0.171 pF to an estimated 0.107 pF: repair read
# -0.404 ns turn into +0.081 ns and stopped, and the routed round read
# -0.467 ns. The estimate of the whole database is therefore compared with
# its extraction (flow/scripts/spef_ratio.py, on the nets of 0.1 pF and
# more, where wire delay counts) and the layer RC of the estimates is scaled
# by the two ratios of each corner, on top of sign-off's RC scale.
proc scale_estimates_to_extraction {} {
  global out eco_source eco_stage wire_rc signoff_rc_scale
  exec env ESTIMATE_DB=$out/$eco_source.odb ESTIMATE_SPEF=$out/${eco_stage}_estimate.spef \
    openroad -no_init -exit $::env(FLOW_SCRIPTS)/eco_estimate.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    set status [catch {exec python3 $::env(FLOW_SCRIPTS)/spef_ratio.py \
      $out/${eco_stage}_estimate_$corner.spef $out/${eco_source}_$corner.spef --min-cap 0.1} result]
    if {$status || [lindex $result 0] ne "ratio" || [llength $result] != 4} {
      error "eco: estimate and extraction at $corner did not compare: $result"
    }
    lassign $result -> cap_ratio res_ratio nets
    puts [format "eco: at %s the extraction reads %.3f times the estimate's capacitance and %.3f times its resistance on %d nets" \
      $corner $cap_ratio $res_ratio $nets]
    set scale [dict get $signoff_rc_scale $corner]
    foreach {layer resistance capacitance} $wire_rc {
      set_layer_rc -layer $layer -resistance [expr {$resistance * $res_ratio}] \
        -capacitance [expr {$capacitance * $scale * $cap_ratio}] -corner $corner
    }
    set_wire_rc -signal -layers {Metal2 Metal3} -corner $corner
    set_wire_rc -clock -layers {Metal4 Metal5} -corner $corner
    file delete $out/${eco_stage}_estimate_$corner.spef
  }
}
scale_estimates_to_extraction
puts "eco: extracted, [elapsed] min"
report_tns

# macro input pins near their slew limit
# repair_design finds such a pin, but buffers and sizes by its own wire
# model: at a bank data pin it read 0.45 ns where the extraction read
# 0.60 ns against the bank's 0.595 ns, and left the net as it was (net36935
# of run R6, round 2, traced with RSZ repair_net). The driver of each macro
# input pin that reads within slew_margin of the macro's limit on the
# extraction (macro_input_slew_limit, from the macro's Liberty) is sized up
# here to the next drive strength of its family that repair may use.
proc next_drive {master} {
  global dont_use
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if {![regexp {_([0-9]+)$} $name -> other]} continue
    if {$other <= $size || ($best ne "" && $other >= $best_size)} continue
    set kept_out 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set kept_out 1
      }
    }
    if {$kept_out} continue
    set best $name
    set best_size $other
  }
  return $best
}

proc size_macro_input_drivers {} {
  global macro_input_slew_limit slew_margin
  if {![info exists macro_input_slew_limit]} {
    return
  }
  set scale [expr {1.0 - $slew_margin / 100.0}]
  set sized 0
  set left 0
  foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_input_slew_limit $master]} continue
    set threshold [expr {[dict get $macro_input_slew_limit $master] * $scale}]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $threshold} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        puts [format "eco: %s at %.3f ns, no single driver cell" [get_full_name $pin] $slew]
        incr left
        continue
      }
      set cell [get_cells -of_objects $driver]
      set from [get_property $cell ref_name]
      set to [next_drive $from]
      if {$to eq ""} {
        puts [format "eco: %s at %.3f ns, driver %s (%s) has no stronger size" \
          [get_full_name $pin] $slew [get_full_name $cell] $from]
        incr left
        continue
      }
      replace_cell [get_full_name $cell] $to
      puts [format "eco: %s at %.3f ns over %.3f, driver %s %s to %s" \
        [get_full_name $pin] $slew $threshold [get_full_name $cell] $from $to]
      incr sized
    }
  }
  puts "eco: $sized macro input drivers sized up, $left left"
}

# cells and connections before repair
proc net_signature {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_signature $net]
}

# the repair's view made honest again
# After each repair the nets whose pins are as extracted take their
# extraction back (flow/scripts/spef_drop.py writes the extraction without
# the others), and the nets that repair changed are estimated at the scaled
# layer RC. Setup repair runs again while this view improves: in probe p10
# the first pass stopped at a view that the extraction did not share.
proc rejudge {label} {
  global block nets_before out eco_source eco_stage
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
      lappend changed $name
    }
  }
  set list_file $out/${eco_stage}_changed.txt
  set channel [open $list_file w]
  puts $channel [join $changed \n]
  close $channel
  foreach corner {slow fast} {
    set kept $out/${eco_stage}_kept_$corner.spef
    if {[catch {exec python3 $::env(FLOW_SCRIPTS)/spef_drop.py $out/${eco_source}_$corner.spef \
      $kept --drop $list_file} result]} {
      error "eco: extraction without the changed nets not written: $result"
    }
    puts $result
    read_spef -corner $corner $kept
    file delete $kept
  }
  set estimated 0
  foreach name $changed {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    est::estimate_parasitic_net $net
    incr estimated
  }
  puts "eco: $label, [llength $changed] nets changed, $estimated estimated"
  timing_summary "$label, extraction and estimates"
  return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
}

# repair
remove_fillers
global_route -start_incremental
repair_design {*}$repair_options
size_macro_input_drivers
set slack [rejudge "electrical repair"]
# Buffer removal merges the global routes of the two nets it joins, and the
# nets that repair_design has just buffered have none, so the first removal
# stopped the round (GRT-0703, first start of run R7). Setup and hold repair
# therefore size, swap pins and buffer, but remove no buffer.
if {![info exists eco_setup_passes]} {
  set eco_setup_passes 4
}
# Setup passes
# Each pass runs in an odb journal and is undone if it leaves the view
# worse (in trial R12b the second pass of round 3 took the first's
# +0.012 ns back to -0.003 ns).
# Repair's rebuffering may also spend the slack of a side branch on load
# isolation: in run R13 four passes strung 46 sg13g2_buf_1 in series from
# u_seq.size[2]_reg to u_seq.bank_address[13]_reg, each stage estimated
# about a fifth lighter than it routed (0.11 to 0.17 ns), so the view read
# +0.005 ns and the routed round -1.305 ns. Without any buffering (R13's
# ECO run again) the first pass stopped at -0.285 ns on u_lane.y_q[2], where
# R12's buffering had closed. So a pass buffers, and if the buffers that
# repair added in this round then form a series of more than
# eco_buffer_series_limit, the pass is undone and run again without
# buffering.
if {![info exists eco_buffer_series_limit]} {
  set eco_buffer_series_limit 3
}
# longest series of buffers that setup repair added in this round, each
# driving the next (electrical repair's buffers are not counted)
set cells_before_setup [dict create]
foreach inst [$block getInsts] {
  dict set cells_before_setup [$inst getName] 1
}
proc new_buffer_series {} {
  global block cells_before_setup
  set added [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before_setup $name]} continue
    set cell [get_cells -quiet $name]
    if {$cell eq ""} continue
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} continue
    dict set added $name 1
  }
  set depth [dict create]
  set longest 0
  set longest_end ""
  foreach name [dict keys $added] {
    # walk back through added buffers to the first one
    set chain [list $name]
    set current $name
    while {1} {
      set input [get_pins -quiet -of_objects [get_cells $current] -filter "direction == input"]
      set net [get_nets -quiet -of_objects $input]
      if {$net eq ""} break
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      set previous [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $added $previous] || [lsearch -exact $chain $previous] >= 0} break
      lappend chain $previous
      set current $previous
    }
    if {[llength $chain] > $longest} {
      set longest [llength $chain]
      set longest_end $name
    }
  }
  return [list $longest $longest_end [dict size $added]]
}

for {set pass 1} {$pass <= $eco_setup_passes && $slack < $eco_setup_margin} {incr pass} {
  set before $slack
  odb::dbDatabase_beginEco $block
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
  lassign [new_buffer_series] series series_end added
  puts "eco: setup pass $pass, $added buffers added by setup repair in this round, longest series $series (ending at $series_end)"
  if {$series > $eco_buffer_series_limit} {
    odb::dbDatabase_undoEco $block
    puts "eco: setup pass $pass strung $series added buffers in series, over $eco_buffer_series_limit: undone, run again without buffering"
    odb::dbDatabase_beginEco $block
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_buffering
  }
  set slack [rejudge "setup pass $pass"]
  if {$slack < $before} {
    set lost [expr {$before - $slack}]
    odb::dbDatabase_undoEco $block
    set slack [rejudge "setup pass $pass undone"]
    puts [format "eco: setup pass %d lost %.3f ns and is undone, now %.3f ns" $pass $lost $slack]
    break
  }
  odb::dbDatabase_commitEco $block
  if {$slack < $before + 0.001} {
    puts [format "eco: setup pass %d gained %.3f ns, no further pass" $pass [expr {$slack - $before}]]
    break
  }
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -skip_buffer_removal
rejudge "hold repair"
# Only new and resized cells move: the others are locked while the placer
# legalises, so that no net is rerouted only because a neighbour made room
# (run E10 changed 707 cells and rerouted 1,087 nets).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement {*}$placement_options
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] cells held in place"

# wires of every net whose pins changed or moved
set touched_cells 0
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  incr touched_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
    dict set touched_nets $name 1
  }
}

set destroyed 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $touched_cells cells changed, wires of $destroyed nets removed, [elapsed] min"
global_route -end_incremental -congestion_report_file $out/${eco_stage}_congestion.rpt
set changed [expr {$touched_cells + [dict size $touched_nets]}]

# route the nets without wires
filler_placement $fill_cells
global_connect
set route_options [list -droute_end_iter $drt_end_iteration -verbose 1 -output_drc $out/${eco_stage}_drc.rpt \
  -drc_report_iter_step 1]
if {$changed == 0} {
  puts "eco: nothing changed, no routing"
  set drt_antenna_rounds 0
  set eco_open_rounds 0
} else {
  detailed_route {*}$route_options
  puts "eco: routed, [elapsed] min"
}

# antennas
# Diodes need room, so the filler is taken out around each round, and the
# nets of every cell that is added or moved are routed again.
for {set round 0} {$round < $drt_antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $out/${eco_stage}_antennas_$round.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} break
  remove_fillers
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
  puts "eco: routed, [elapsed] min"
}

# open wires
# The router of this session left 65 clock-tree nets of R4 with wires that
# do not reach every pin (sign-off S4, check parasitics): on the extraction
# of route.odb every net is whole, on that of eco.odb those 65 fall apart.
# Each round writes the database, extracts it in a session of its own,
# lists the nets whose RC network does not join all their pins, removes
# their wires and routes them again.
if {![info exists eco_open_rounds]} {
  set eco_open_rounds 3
}
set open_nets -1
for {set round 0} {$round < $eco_open_rounds} {incr round} {
  write_db $out/eco_open_check.odb
  extract_corners open_check $out/eco_open_check.odb
  set list_file $out/${eco_stage}_opens_$round.txt
  set status [catch {exec python3 $::env(FLOW_SCRIPTS)/spef_opens.py $out/open_check_slow.spef \
    --list $list_file 2>@1} report]
  puts $report
  if {$status && [lindex $::errorCode 0] ne "CHILDSTATUS"} {
    error "eco: open-wire check did not run: $report"
  }
  if {$status && [lindex $::errorCode 2] != 1} {
    error "eco: open-wire check failed: $report"
  }
  set channel [open $list_file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set open_nets [llength $names]
  puts "open round $round: $open_nets nets"
  if {$open_nets == 0} break
  set removed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: open net $name not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: wires of $removed open nets removed, [elapsed] min"
  detailed_route {*}$route_options
  puts "eco: routed, [elapsed] min"
}
file delete $out/eco_open_check.odb
global_connect
write_stage $eco_stage

# checks on the new extraction
extract_corners $eco_stage $out/$eco_stage.odb
timing_summary "after $eco_stage"
report_tns
report_checks -path_delay max -group_path_count 5 -format end
foreach corner {slow fast} {
  set setup [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}]
  if {$setup < 0} {
    lappend faults [format "setup at %s: %.3f ns" $corner $setup]
  }
  if {$hold < 0} {
    lappend faults [format "hold at %s: %.3f ns" $corner $hold]
  }
}
set limits [captured report_check_types -max_slew -max_capacitance -max_fanout -violators]
if {[regexp {Pin|Net} $limits]} {
  lappend faults "slew, capacitance or fanout limits broken"
}
set violations [check_antennas -report_file $out/${eco_stage}_antennas.rpt]
if {$violations} {
  lappend faults "antenna rule broken on $violations nets"
}
set drc_count 0
if {$changed && [file exists $out/${eco_stage}_drc.rpt]} {
  set channel [open $out/${eco_stage}_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "eco: $drc_count violations left, [elapsed] min"
if {$drc_count} {
  lappend faults "$drc_count routing violations, see ${eco_stage}_drc.rpt"
}
if {![design_is_routed]} {
  lappend faults "unrouted nets"
}
set status [catch {exec python3 $::env(FLOW_SCRIPTS)/spef_opens.py $out/${eco_stage}_slow.spef 2>@1} report]
puts [lindex [split $report "\n"] end]
if {$status} {
  lappend faults "open wires or an unread extraction: [lindex [split $report "\n"] end]"
}

# misses are reported, and the routed database goes on to the next round or
# to sign-off, which judges it
set channel [open $out/$eco_stage.faults w]
foreach fault $faults {
  puts "fault: $fault"
  puts $channel $fault
}
close $channel

# Path ECO round: the partition's last setup paths rebuilt stage by stage,
# then one round of flow/scripts/eco_round.tcl
# After the macro-output round the partition read setup -0.216 ns on the
# flow's Liberty at eight endpoints (probe p21, the kit's slow Liberty on
# sign-off S16's netlist and extraction), and the flat check -0.158 ns in
# u_part3. Two structures set those paths:
# - series of sg13g2_buf_1, each driving only the next buffer over a few
#   femtofarads, that earlier repair left in the generator's trunks
#   (u_rotgen.y1_7[1]_reg to s_q_high_8[30]: rebuffer35549, rebuffer35547
#   and rebuffer33287, 0.43 ns; u_rotgen.y1_7[7]_reg to c_high_8[31]: four
#   in a row, 0.50 ns). They delay every load behind them and drive nothing
#   that needs them.
# - single-size gates (sg13g2_o21ai_1, sg13g2_xnor2_1) driving 25 to 47 fF
#   of wire at 0.41 to 0.67 ns slew (u_seq.size[1]_reg to u_lane.y_q[2]:
#   _105485_, _105493_ and _105512_ take 1.45 ns). The kit has no stronger
#   size of these gates, and the ECO's setup passes, whose buffering the
#   guard on buffer series undid in each round of R13d, left them.
# Where the round calls repair_design, after it has read its extraction and
# listed the cells as they were, this round takes every setup path under
# path_margin on that extraction and, on the data part of each, removes
# each buffer whose output drives one other buffer over less than
# chain_load_limit, and puts a buffer (weak_driver_buffer) beside each
# non-buffer driver whose net reads at least weak_load_limit and whose
# output slew reads at least weak_slew_limit. Then the unchanged round
# script repairs the electrical limits, runs its setup passes while the view
# is under the ECO's margin, repairs hold (the removed series may have held
# short paths of other loads, which hold repair now buffers at their own
# ends), legalises, routes and checks; the electrical limits are judged
# again at the end by flow/scripts/limits_check.tcl.
source $::env(FLOW_SETTINGS)/$::env(LEVEL)/eco_path.tcl
source $::env(FLOW_SCRIPTS)/limits_check.tcl
foreach name {path_margin chain_load_limit weak_driver_buffer weak_load_limit weak_slew_limit path_setup_passes} {
  if {![info exists $name]} {
    error "eco_path: the level's eco_path.tcl names no $name"
  }
}
set eco_setup_passes $path_setup_passes

# worst load of a net over both corners, in pF, from the timer's extraction
proc path_net_load {net} {
  set load 0.0
  foreach corner {slow fast} {
    set text [captured report_net -corner $corner -digits 5 $net]
    if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
      error "eco_path: no load read for $net at $corner"
    }
    set load [expr {max($load, $high eq "" ? $low : $high)}]
  }
  return $load
}

proc is_buffer_cell {cell} {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}
}

# {removals insertions}: cell names and {net location} pairs, from the data
# part of each path under the margin
proc path_changes {} {
  global path_margin chain_load_limit weak_load_limit weak_slew_limit
  set paths [find_timing_paths -path_delay max -slack_max $path_margin \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  set removals [dict create]
  set insertions [dict create]
  set data_pins 0
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    # the session's time unit is ns
    set slack [get_property $path slack]
    set in_data 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set pin_name [get_full_name $pin]
      if {$pin_name eq $start} {
        set in_data 1
      }
      if {!$in_data || $pin_name eq $start || [get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      incr data_pins
      set cell [get_cells -of_objects $pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set net_name [get_full_name $net]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set load [path_net_load $net_name]
      if {[is_buffer_cell $cell]} {
        if {[llength $loads] != 1 || $load >= $chain_load_limit} continue
        if {![is_buffer_cell [get_cells -of_objects $loads]]} continue
        set name [get_full_name $cell]
        if {![dict exists $removals $name]} {
          dict set removals $name 1
          puts [format "eco_path: %s (%s) drives only %s over %.4f pF, on a path at %.3f ns: removed" \
            $name [get_property $cell ref_name] [get_full_name $loads] $load $slack]
        }
      } else {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $load < $weak_load_limit || $slew < $weak_slew_limit} continue
        if {[dict exists $insertions $net_name]} continue
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || $inst eq ""} {
          error "eco_path: [get_full_name $cell] is not in the database"
        }
        set unit [[ord::get_db_block] getDbUnitsPerMicron]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
        dict set insertions $net_name [list $x $y]
        puts [format "eco_path: %s (%s) drives %s, %.4f pF at %.3f ns slew, on a path at %.3f ns: buffered" \
          $pin_name [get_property $cell ref_name] $net_name $load $slew $slack]
      }
    }
  }
  puts "eco_path: [llength $paths] paths under $path_margin ns, $data_pins data outputs read"
  return [list [dict keys $removals] $insertions]
}

# the loads of a buffer moved onto its input net, the buffer and its output
# net deleted
proc remove_series_buffer {name} {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "" || $output eq ""} {
    error "eco_path: $name has no signal input or output"
  }
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
    error "eco_path: $name is not between two internal nets"
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  $input disconnect
  $output disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc rebuild_paths {} {
  global weak_driver_buffer
  lassign [path_changes] removals insertions
  # a buffer beside a weak driver, then the series taken out; a net that
  # both would touch is buffered only
  set kept {}
  foreach name $removals {
    set cell [get_cells $name]
    set out_net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    set in_net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
    if {[dict exists $insertions $out_net] || [dict exists $insertions $in_net]} continue
    lappend kept $name
  }
  set inserted 0
  dict for {net location} $insertions {
    set buffer [insert_buffer -net $net -buffer_cell $weak_driver_buffer -location $location \
      -buffer_name path_buf -net_name path_net]
    incr inserted
  }
  # remove_buffers merges the global routes of the two nets, which stopped
  # the first start of this round (GRT-0703); the loads are moved onto the
  # input net instead, whose wires the round removes and routes again
  foreach name $kept {
    remove_series_buffer $name
  }
  puts "eco_path: $inserted buffers beside weak drivers, [llength $kept] series buffers removed"
}

rename repair_design repair_design_of_the_kit
proc repair_design {args} {
  rebuild_paths
  rename repair_design {}
  rename repair_design_of_the_kit repair_design
  repair_design {*}$args
}
source $::env(FLOW_SCRIPTS)/eco_round.tcl

# the limits judged again, on the session's last extraction
set limit_faults [limit_faults]
if {[llength $limit_faults]} {
  set channel [open $out/$eco_stage.faults a]
  foreach fault $limit_faults {
    puts "fault: $fault"
    puts $channel $fault
  }
  close $channel
}
puts "eco_path: [llength $limit_faults] limit faults"

# Macro-input ECO round: a buffer before each bank input near its slew
# limit, then one round of flow/scripts/eco_round.tcl without setup passes
# T35's ECO left u_stage_row.u_macro/A_ADDR[3] at 0.65 ns against the
# bank's 0.595 ns after its first and second rounds. Its driver is an
# sg13g2_o21ai_1, which has no stronger size in the kit, and the rounds'
# repair_design left the net. This round reads ECO_SOURCE (eco.odb) and,
# where the round calls repair_design, after its extraction is read,
# inserts a buffer before each staging-bank input whose slew reads above
# (1 - macro_input_buffer_margin) of the bank's limit; the legaliser
# places it next to the pin. The round's limits are judged again at the end
# by flow/scripts/limits_check.tcl.
source $::env(FLOW_SETTINGS)/$::env(LEVEL)/eco_inputs.tcl
source $::env(FLOW_SCRIPTS)/limits_check.tcl
set eco_setup_passes 0

proc buffer_macro_inputs {} {
  global macro_input_slew_limit macro_input_buffer_margin macro_input_buffer
  set scale [expr {1.0 - $macro_input_buffer_margin / 100.0}]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  set read 0
  foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_input_slew_limit $master]} continue
    set threshold [expr {[dict get $macro_input_slew_limit $master] * $scale}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        error "eco_inputs: no slew read at $name"
      }
      incr read
      if {$slew <= $threshold} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
      insert_buffer -load_pins $name -buffer_cell $macro_input_buffer -location [list $x $y] \
        -buffer_name macro_in_buf -net_name macro_in
      puts [format "eco_inputs: %s at %.3f ns over %.3f: %s before it" $name $slew $threshold $macro_input_buffer]
      incr inserted
    }
  }
  if {$read == 0} {
    error "eco_inputs: no macro input pin read"
  }
  puts "eco_inputs: $inserted buffers at $read macro input pins"
}

# nets whose extraction leaves out a pin
# T35's second ECO round left one load of
# clknet_0_u_stage.u_flags.gen_tone[237].tone_clk off its wire. The
# extraction then lists two of the net's three pins, which the open-wire
# check (spef_opens.py) does not see, and sign-off TS8 failed parasitics on
# it. Such nets lose their wires here and are routed again with the round's
# changes; the round's own extraction is checked again at the end.
proc unreached_nets {spef label} {
  global out eco_stage
  set list_file $out/${eco_stage}_${label}_pins.txt
  set channel [open $list_file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    puts $channel "[$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]"
  }
  close $channel
  set status [catch {exec python3 $::env(FLOW_SCRIPTS)/spef_unreached.py $spef $list_file} report]
  set nets {}
  foreach line [split $report "\n"] {
    if {[regexp {^unreached (\S+) } $line -> name]} {
      lappend nets $name
    }
  }
  if {![regexp {spef unreached: ([0-9]+) of} $report -> count] || $count != [llength $nets]} {
    error "eco_inputs: unreached pins not read from $spef: $report"
  }
  puts $report
  return $nets
}

proc reroute_unreached {} {
  global out eco_source
  set removed 0
  foreach name [unreached_nets $out/${eco_source}_slow.spef source] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "eco_inputs: net $name not in the database"
    }
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  puts "eco_inputs: wires of $removed nets with unreached pins removed"
}

rename repair_design repair_design_of_the_kit
proc repair_design {args} {
  reroute_unreached
  buffer_macro_inputs
  rename repair_design {}
  rename repair_design_of_the_kit repair_design
  repair_design {*}$args
}
source $::env(FLOW_SCRIPTS)/eco_round.tcl

# the limits and the pins judged again, on the session's last extraction
set limit_faults [limit_faults]
set unreached [unreached_nets $out/${eco_stage}_slow.spef result]
if {[llength $unreached]} {
  lappend limit_faults "[llength $unreached] nets with pins that their wires do not reach"
}
if {[llength $limit_faults]} {
  set channel [open $out/$eco_stage.faults a]
  foreach fault $limit_faults {
    puts "fault: $fault"
    puts $channel $fault
  }
  close $channel
}
puts "eco_inputs: [llength $limit_faults] limit and pin faults"

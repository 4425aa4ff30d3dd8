source $::env(FLOW_SCRIPTS)/util.tcl

# one corner a session: with several loaded the fast view took the slow
# corner's clock-to-output delays
set corner $::env(CORNER)
set views $::env(HANDOFF_VIEWS)
read_kit_liberty $corner
read_db $::env(HANDOFF_ODB)

# parasitics scaled by corner, as in the partition's views
# They are read before the SDC, because at_mean_arrival picks its reference
# register from the arrivals that the timer sees.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set scale [dict get $signoff_rc_scale $corner]
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef

# constraints with the clock ports undriven
# qru_top.sdc puts its driving cell on every input, clocks included, and
# ignores writing_views, so each of its set_driving_cell calls is narrowed
# to the data inputs here. A driven clock port would add the cell's delay
# to every clock-to-output arc and input check of the view.
set ::writing_views 1
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] ni $data_inputs} continue
    set port
  }]
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_constraints_checked $corner
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# no slew at a clock port, so no driving cell
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port_slew [get_property $source slew_max]
    puts [format "clock port %s: slew %.4f ns" [get_full_name $source] $port_slew]
    if {$port_slew != 0.0} {
      error "views: clock port [get_full_name $source] is driven"
    }
  }
}

# derated checks at the inputs
# write_timing_model leaves set_timing_derate out. As in the partition's
# views, each input's setup and hold constraint takes the difference between
# its nominal and its derated slack.
proc input_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach {check delay} {setup max hold min} {
      foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 50] {
        if {[[get_property $path endpoint] is_top_level_port]} continue
        dict set slacks [get_full_name $port] $check [get_property $path slack]
        break
      }
    }
  }
  return $slacks
}
set derated_slacks [input_slacks]
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
set nominal_slacks [input_slacks]

set liberty $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $liberty

set channel [open $liberty]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set check ""
set changed 0
set widest 0.0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {$check ne "" && [regexp {^(\s*values\()(.*)(\);)$} $line -> head body tail]} {
    if {![dict exists $derated_slacks $pin $check] || ![dict exists $nominal_slacks $pin $check]} {
      error "views: no $check slack for input $pin"
    }
    set delta [expr {[dict get $nominal_slacks $pin $check] - [dict get $derated_slacks $pin $check]}]
    set widest [expr {max($widest, $delta)}]
    set body [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $body "\[format %.5f \[expr {&+$delta}\]\]"]
    set line "$head[subst -nobackslashes -novariables $body]$tail"
    incr changed
  }
  lappend result $line
}
set channel [open $liberty w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts [format "derated checks: %d constraint tables, widest change %.3f ns" $changed $widest]

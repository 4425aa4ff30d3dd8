source $::env(FLOW_SCRIPTS)/util.tcl

# one corner a session, so each view keeps its own delays
set corner $::env(CORNER)
read_kit $corner
set source $::env(ABSTRACT_SOURCE)
read_db $out/$source.odb

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# views without the clock port's driving cell, so that no arc counts it
set ::writing_views 1
if {$source ne "place"} {
  set ::clock_tree_built 1
}
read_constraints_checked $corner
if {$source in {route eco final}} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  # capacitance scaled by corner as sign-off scales it, resistance nominal
  set scale [dict get $signoff_rc_scale $corner]
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $out/${level}_$corner.spef
  read_spef $out/${level}_$corner.spef
} else {
  set_layer_estimates
  estimate_parasitics -placement
}

# derated checks at the inputs
# write_timing_model leaves set_timing_derate out, so a view would give the
# top the partition's own clock and data paths at nominal delay, while
# sign-off derates them (a hold check into the partition read 0.14 ns better
# at the top than flat). Each input's setup and hold constraint in the view
# takes the difference between its nominal and its derated slack.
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

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

set channel [open $out/${level}_$corner.lib]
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
      error "abstract: no $check slack for input $pin"
    }
    set delta [expr {[dict get $nominal_slacks $pin $check] - [dict get $derated_slacks $pin $check]}]
    set widest [expr {max($widest, $delta)}]
    set body [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $body "\[format %.5f \[expr {&+$delta}\]\]"]
    set line "$head[subst -nobackslashes -novariables $body]$tail"
    incr changed
  }
  lappend result $line
}
set channel [open $out/${level}_$corner.lib w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts [format "derated checks: %d constraint tables, widest change %.3f ns" $changed $widest]

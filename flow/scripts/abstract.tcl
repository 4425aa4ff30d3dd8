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
  write_spef $out/${level}_$corner.spef
  read_spef $out/${level}_$corner.spef
} else {
  set_layer_estimates
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

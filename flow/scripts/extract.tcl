source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SETTINGS)/$level/route.tcl

read_db $::env(EXTRACT_DB)

# one extraction, capacitance scaled for each corner as sign-off does
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
foreach corner {slow fast} {
  set scale [dict get $eco_capacitance_scale $corner]
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $out/$::env(EXTRACT_NAME)_$corner.spef
}

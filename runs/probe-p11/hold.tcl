# Probe p11: the top's fast-corner hold after its ECO, on the ECO's own
# extraction. Run from the repository root with FLOW_SETTINGS=flow/settings
# FLOW_SCRIPTS=flow/scripts THREADS=2 LEVEL=qru_top LEVEL_BUILD=build/qru_top
# PART_BUILD=build/qru_part PROBE_DB=<eco or eco_1> openroad -no_init -exit.
source $::env(FLOW_SCRIPTS)/util.tcl
set corner fast
read_kit $corner
read_db $out/$::env(PROBE_DB).odb
set ::clock_tree_built 1
read_constraints_checked $corner
set_propagated_clock [all_clocks]
read_spef $out/$::env(PROBE_DB)_fast.spef
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -fields {slew cap input_pins fanout} -digits 3
report_checks -path_delay min -to u_stage.u_input.out_data[25]_reg/D -format full_clock_expanded -digits 3 -fields {cap fanout}

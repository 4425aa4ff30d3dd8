# ECO stage
# rounds of repair and routing, each on the extraction of the one before
# (flow/scripts/eco.tcl); kept apart from route.tcl, so that a change here
# reruns the ECO stage alone
set eco_rounds 2

# slew limits of the macros' inputs, from their slow-corner Liberty
# (max_transition of the banks' input pins); the ECO sizes up the driver of
# each input pin that reads within slew_margin of it (flow/scripts/eco_round.tcl)
set macro_input_slew_limit {RM_IHPSG13_1P_1024x64_c2_bm_bist 0.5952}

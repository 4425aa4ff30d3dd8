# Macro-input ECO round (flow/scripts/eco_inputs.tcl)
# slew limits of the staging banks' inputs, from their slow-corner Liberty
# (max_transition of the banks' input pins); the partitions' inputs are not
# taken here
set macro_input_slew_limit {RM_IHPSG13_1P_1024x64_c2_bm_bist 0.5952}
# a buffer goes in before each such input that reads above
# (100 - macro_input_buffer_margin) % of its limit
set macro_input_buffer_margin 10
set macro_input_buffer sg13g2_buf_4

# Macro-output ECO round (flow/scripts/eco_cap.tcl)
# capacitance limits of the macros' outputs, from their Liberty
# (max_capacitance of the banks' A_DOUT bus, 0.064 pF at slow, typical and
# fast)
set macro_output_cap_limit {RM_IHPSG13_1P_1024x64_c2_bm_bist 0.064}
# a buffer goes in beside each macro output whose net reads above
# (100 - macro_output_cap_margin) % of its limit at either corner; on R13c's
# ecolast.odb one output read above 57.6 fF (A_DOUT[31] of u_r_odd, 64.48 fF)
# and the next 56.59 fF (probe p17)
set macro_output_cap_margin 10
set macro_output_buffer sg13g2_buf_2
# distance of that buffer from the macro's edge, um, before legalisation
set macro_output_offset 2.0

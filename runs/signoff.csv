name,figure,value
qru_part,bench_join_cycles,24001
qru_part,bench_tone_cycles,683
qru_part,cell_area_um2,1.13099e+06
qru_part,core_area_um2,3.02818e+06
qru_part,die_area_um2,3.072e+06
qru_part,excepted_endpoints,0
qru_part,exceptions,4
qru_part,hold_slack_ns,0.06555
qru_part,period_ns,9.435
qru_part,power_mw,51.4896
qru_part,setup_slack_ns,0.025717
qru_part,synth_cells,70718
qru_part,timed_endpoints,24362
qru_part,wire_length_um,4.17412e+06
qru_top,bench_join_cycles,24001
qru_top,bench_tone_cycles,683
qru_top,cell_area_um2,628735
qru_top,core_area_um2,1.52442e+07
qru_top,die_area_um2,1.53446e+07
qru_top,excepted_endpoints,618
qru_top,exceptions,12
qru_top,hold_slack_ns,0.091296
qru_top,max_delays_ns,9.435
qru_top,period_ns,9.435
qru_top,power_mw,238.365
qru_top,setup_slack_ns,0.254261
qru_top,synth_cells,20822
qru_top,timed_endpoints,19228
qru_top,wire_length_um,3.55277e+06

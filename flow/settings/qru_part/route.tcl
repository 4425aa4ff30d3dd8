# global route
# Half of Metal2 and Metal3 is held back for pin access and the detailed
# router's detours. The upper layers keep most of their tracks for trunks.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_congestion_iterations 50
set clock_trunk_layers Metal4-Metal5
# global-route parasitics read setup up to 0.9 ns worse than the tree stage
set grt_setup_tolerance 1.0
# setup repair on global-route parasitics: sizing and pin swaps only
set grt_setup_repair {-sequence "sizeup,swap"}

# electrical repair
# Sign-off reads the slow corner with maximum RC, 12% over the flow's
# nominal. Run S1 found 147 pins up to 1.769 ns against the 1.5 ns slew
# limit, and bank outputs loaded up to 86.85 fF against their 64 fF, so
# repair keeps 20% clear of the slew limit and 30% of the load limit, and
# runs once more on the last routes.
set slew_margin 20
set cap_margin 30
set final_electrical_repair 1

# antennas
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set port_diodes 1
set diode_split_buffer sg13g2_buf_8

# filler, no decap
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# detailed route
set drt_end_iteration 64
set drt_antenna_rounds 3

# eco
set eco_setup_margin 0.03
# capacitance factors of sign-off's extraction, resistance unscaled
set eco_capacitance_scale {slow 1.12 fast 0.88}

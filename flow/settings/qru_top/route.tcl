# global route
# Every east-west bus of the top crosses the strip under the staging banks,
# and the router counts no track over them. With the partition's settings
# the strip overflowed by 18,360 edges before the extra iterations, with
# these by 1,872.
set route_adjustments {Metal2 0.4 Metal3 0.2 Metal4 0.1 Metal5 0.05}
set route_congestion_iterations 50
set clock_trunk_layers Metal4-Metal5
# global-route parasitics read setup up to 0.9 ns worse than the tree stage
set grt_setup_tolerance 1.0

# electrical repair
# A few nets ended global routing at 1.52 ns against the 1.5 ns slew limit,
# so repair keeps 10% clear of it.
set slew_margin 10
set final_electrical_repair 1

# antennas
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set port_diodes 1
# At the top a buf_8 here loaded its driver past the slew limit.
set diode_split_buffer sg13g2_buf_4

# filler, no decap
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# detailed route
set drt_end_iteration 64
set drt_antenna_rounds 3

# eco
set eco_setup_margin 0.03

# faults are listed and the flow goes on to sign-off, as at the clock tree
set grt_faults_stop 0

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

# setup repair on global-route parasitics: sizing and pin swaps only
# Top nets go round the partitions, whose abstracts block Metal1 to Metal5,
# while placement estimates draw them straight across. The routed top read
# its worst path 2.2 ns late at sign-off, mostly buf_1 fanout buffers on
# 0.2 pF.
set grt_setup_repair {-sequence "sizeup,swap"}

# electrical repair
# A few nets ended global routing at 1.52 ns against the 1.5 ns slew limit,
# and sign-off's maximum RC found 465 pins over it, so repair keeps 20% clear
# of the slew and load limits.
set slew_margin 20
set cap_margin 20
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
# capacitance factors of sign-off's extraction, resistance unscaled
set eco_capacitance_scale {slow 1.12 fast 0.88}

# faults are listed and the flow goes on to sign-off, as at the clock tree
set grt_faults_stop 0

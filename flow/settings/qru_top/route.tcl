# global route
# Every east-west bus of the top crosses the strip under the staging banks,
# and the router counts no track over them. With the partition's settings
# the strip overflowed by 18,360 edges before the extra iterations, with
# 40%, 20%, 10% and 5% by 1,872. Once the strips along the die edge were
# closed to routing, those adjustments left no room for hold and antenna
# repair (GRT-0232, run T20), and these converged in 4 extra iterations
# (run T20A).
set route_adjustments {Metal2 0.3 Metal3 0.1 Metal4 0.05 Metal5 0.0}
set route_congestion_iterations 50
set clock_trunk_layers Metal4-Metal5
set grt_trunk_trial 1
set grt_incremental_congestion 1
# global-route parasitics read setup up to 0.9 ns worse than the tree stage
set grt_setup_tolerance 1.0

# setup repair on global-route parasitics
# Top nets go round the partitions, whose abstracts block Metal1 to Metal5,
# while placement estimates draw them straight across. The routed top read
# its worst path 1.8 ns late at sign-off (run TS2), mostly buf_1 fanout
# buffers on 0.2 pF. At the top a full repair takes minutes, so it may
# buffer as well as size.
set grt_setup_repair {}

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
# Run T19 left 45 nets over the antenna ratio after detailed routing, and
# their two rounds of repair took 86 minutes of routing, so global routing
# keeps 30% clear of the ratio.
set antenna_margin 30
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

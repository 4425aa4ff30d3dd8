# estimated wires at the nominal rules
# Resistance is the sheet resistance at minimum width. The capacitance is
# fitted to the extraction: on 300 long nets of the routed partition the
# extracted wire capacitance was 0.928 times the placement estimate at
# 1.7e-4 pF/um (Constraints, section Wire model).
# At the top those figures read light on the signal layers. On T29's
# routed and extracted round-2 ECO input (probe p10), the 1,241 nets over
# 0.1 pF carried 1.205 times the capacitance and 1.870 times the
# resistance that this estimate gave them, and every band of nets from
# 0.005 pF up 1.17 to 1.25 times the capacitance: routes go round the
# partitions and change layer through vias that the estimate leaves out.
# The signal estimate (Metal2 and Metal3, averaged by set_wire_rc -signal)
# is therefore 1.87 x 4.9e-4 kohm/um and 1.20 x 1.58e-4 pF/um. Metal4 and
# Metal5 keep the nominal figures, since the clock estimate is drawn from
# them and the clock trunk runs on its double-width rule.
set wire_rc {
  Metal2 9.16e-4 1.90e-4
  Metal3 9.16e-4 1.90e-4
  Metal4 4.9e-4 1.58e-4
  Metal5 4.9e-4 1.58e-4
}
# The cells gather in the strip under the staging banks, where all
# east-west buses of the spine pass. At 0.60 that strip (1,610 x 238 um)
# held cells on 86% of its area after the clock tree (run T23), 54% of the
# top's cell area on an eighth of the spine. Detailed routing left 1,584
# shorts and spacing faults after nine passes, and 85% of those after the
# second pass lay in that strip (T23's route repeated for two passes, T23r). The spine has five times
# the cell area free (minimum feasible density 0.20), so the target is 0.40
# and each cell is padded by a site while it is placed, which spreads the
# cells along the spine beside the banks.
set place_density 0.40
set place_padding 1
# The cells fill a spine about a tenth of the core. With the stock penalty
# step global placement diverged near 0.2 overflow, once without falling
# back to its best snapshot. The smaller step delays that, and a divergence
# still falls back to the snapshot.
set place_max_phi_coef 1.02
set max_fanout 8
set tie_max_fanout 8
set scan_chains 4
set scan_clock clk
set ring_scan_clock ring_clk
set ring_chain 4
set scan_enable scan_en
set sync_first_stage {*u_*sync*stage1*}
set utilization_band {5 60}
set setup_margin 0.05

# one buffer at each port (sign-off's electrical check)
set port_buffer sg13g2_buf_4

# repair cells
# Run TS2's worst path went through buf_1 fanout buffers on 0.19 to 0.26 pF
# of spine wire (1.35 ns a stage), so repair keeps to buf_2 and inv_2 up.
set repair_dont_use {sg13g2_buf_1 sg13g2_inv_1}

# repair on global routes before the tree
set place_route_repair 1

# estimates at sign-off's RC for each corner
set scale_estimates 1

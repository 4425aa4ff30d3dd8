# estimated wires: sheet resistance at minimum width, capacitance from the
# extraction rules with half the neighbours at minimum spacing
set wire_rc {
  Metal2 4.9e-4 1.7e-4
  Metal3 4.9e-4 1.7e-4
  Metal4 4.9e-4 1.7e-4
  Metal5 4.9e-4 1.7e-4
}
set place_density 0.60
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

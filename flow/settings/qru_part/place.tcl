# estimated wires: sheet resistance at minimum width, capacitance from the
# extraction rules with half the neighbours at minimum spacing
set wire_rc {
  Metal2 4.9e-4 1.7e-4
  Metal3 4.9e-4 1.7e-4
  Metal4 4.9e-4 1.7e-4
  Metal5 4.9e-4 1.7e-4
}
set place_density 0.60
set max_fanout 8
set scan_chains 4
set scan_clock clk
set scan_enable scan_en
set utilization_band {45 60}
set sync_first_stage {*u_*sync*stage1*}
set setup_margin 0.05
# With the stock penalty step global placement diverged at 0.14 overflow and
# fell back to a snapshot at 0.18. The smaller step converges.
set place_max_phi_coef 1.02
set place_timing_driven 1

# one buffer at each port (sign-off's electrical check), strong enough for
# the top's budget load of 20 fF and the wire beyond the pin
set port_buffer sg13g2_buf_4

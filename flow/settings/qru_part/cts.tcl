# tree
# The kit's fanout limit of 8 holds on clock nets too, so leaves are
# clustered by 8 and the root is buffered every 200 um.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_buffer_distance 200

# bank clocks
set bank_clock_buffer sg13g2_buf_8
set bank_clock_pin A_CLK
# A_CLK may lead its registers by 0.4 ns. The feeder is chosen against
# 0.3 ns, because the repairs after it moved the registers' arrivals by up
# to 0.07 ns.
set bank_clock_lead 0.3
set bank_clock_lead_limit 0.4

# clock gate scan enables
set gate_scan_buffer sg13g2_buf_8

# hold
set hold_margin 0.05

# setup after the tree may miss by this much, because it is judged after
# routing on extracted parasitics
set cts_setup_tolerance 0.1

# electrical repair keeps clear of the limits as on the routes (route.tcl)
set slew_margin 20
set cap_margin 30

# hold after the last electrical repair
# The electrical repair after hold repair sized up and buffered paths that
# hold repair had just mended: trial G6 left hold at -0.105 ns, run R6 at
# -0.079 ns slow and -0.042 ns fast after 1,798 hold buffers. G7, with the
# electrical repair first, ended at +0.101 ns and +0.038 ns.
set hold_last 1

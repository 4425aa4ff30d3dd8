# tree
# The kit's fanout limit of 8 holds on clock nets too, so leaves are
# clustered by 8 and the root is buffered every 200 um.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
# Leaves of 7 (trial T25c) gave no bank a nearer feeder: the bank clock
# buffer is hung from one level above the leaves up, whose fanout the tree
# builder sets, so the leaves keep 8.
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
# With the cells spread along the spine no net up to four levels above a
# staging bank's registers had a free load (run T24), so the top searches
# up to six.
set bank_feed_levels {1 2 3 4 5 6}

# clock gate scan enables
set gate_scan_buffer sg13g2_buf_8

# hold
set hold_margin 0.05

# setup after the tree may miss by this much, because it is judged after
# routing on extracted parasitics. Hold cells that share a net with the
# staging inputs cost those paths up to 0.125 ns here.
set cts_setup_tolerance 0.15

# hold cells
# Hold repair with buffers alone put 3,500 cells under the staging banks,
# where detailed placement then found no site for 46 of them.
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# bank clocks
# At the top one bank's A_CLK either trailed its registers by 0.007 ns or
# led them by up to 0.335 ns, so the feeder is chosen against 0.36 ns.
set bank_clock_lead 0.36

# electrical repair
# One staging bank's read enable ended the stage at its 0.6 ns limit, and
# sign-off's maximum RC (12% over nominal) found 465 pins over the 1.5 ns
# limit on the routed top, so repair keeps 20% clear of the slew and load
# limits.
set slew_margin 20
set cap_margin 20

# faults
# The top's tree ended with a partition's scan output at its 1.5 ns slew
# limit and one bank's A_CLK 5 ps behind a register. Such faults are listed
# and the flow goes on, because global routing repairs again and sign-off
# judges the result.
set cts_faults_stop 0

# hold after the last electrical repair
set hold_last 1

# partition clock pins
set partition_clock_buffer sg13g2_buf_16
set partition_clock_pin clk

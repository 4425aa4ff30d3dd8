set sdc_file constraints/qru_top.sdc
set hard_macros {qru_part}

# outline from the partition's own size
set core_margin 4.0
# The staging banks' pins face a strip of the spine that carries the
# registers, clock buffers and hold cells of the banks and every east-west
# bus. With a 420 um spine the strip was 73 um high and legal placement
# failed after the clock tree; with 500 um global routing still overflowed.
set spine_height 600.0
set channel_width 30.0

# partitions in two rows, port windows toward the spine
set part_master qru_part
set part_places {
  u_part0 {west south R0}
  u_part1 {east south MY}
  u_part2 {west north MX}
  u_part3 {east north R180}
}

# staging banks in the spine centre, a gap between them for the clock trunk
set stage_banks {u_stage_row u_stage_col}
set stage_orient R0
set trunk_gap 40.0
set pin_keepout 15.0
set bank_halo 2.0
set part_halo 2.0

# ports on the spine's ends; the clock, scan enable and test mode in the
# south channel, because they reach every partition and every flop
set pin_groups {
  left  {join_* ring_* rst_n ring_rst_n ring_clk scan_in* scan_out*}
  right {coef_*}
  bottom {clk scan_en test_mode}
}
set pin_vertical_layer Metal4
set pin_horizontal_layer Metal3

# flag array
# The 2,048 flags of the stage's duplicate check and their 256 clock gates
# stand as 16 x 16 clusters, one a tone: its gate beside a column of its
# eight flags, each flag with a gap for its tie cell. A cluster takes nine
# rows, the ninth and the columns between clusters left to the lookup's
# gates. The array stands on the spine's full height at its west end, on
# the side of the join ports that feed the stage, and ends 20 um west of
# the west partitions' port window, which the distributor's and merger's
# channels meet (floorplan notes, section Flag array). Placed against the
# west staging bank, over that window, it pushed those channels 500 um
# west, off their ports (trial T28a). At a pitch of 38.4 um the array's box
# held cells on 76% of its area after the tree, the clock buffers of the
# 256 gated branches included (T28a), so the clusters stand 48 um apart.
# The 64 select registers of the lookup (eight copies of the tone) stand
# four to a cluster in the free columns of the central 4 x 4 clusters: left
# free they settled outside the array, and their fanout trees took 2.2 ns
# (T28a).
set flag_array_grid {16 16}
set flag_cluster_pitch_x 48.0
set flag_select_clusters 4
set flag_select_per_cluster 4
set flag_cluster_rows 9
set flag_tie_gap 2.4
set flag_array_gap 20.0

# bank capture registers
# Each staging bank's data output drives one capture register. Left to the
# placer, those registers stood up to 235 um along the strip from their
# pins, and three data outputs carried more than the pins' 64 fF at slow
# with maximum RC (sign-off TS4 on T28). Each capture register stands under
# its pin, below the pin keep-out, in the first of up to four rows in
# which it fits (floorplan notes, section Bank capture registers).
set capture_rows 4

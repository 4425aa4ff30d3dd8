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

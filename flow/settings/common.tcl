# kit
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_lef $kit_ref/sg13g2_sram/lef/$sram_master.lef

# liberty by corner
set cell_lib [dict create \
  slow $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_lib [dict create \
  slow $kit_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib \
  typ  $kit_ref/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib \
  fast $kit_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

# cells kept out of mapping and repair
# the clock gates are instantiated by hand, probe and hold cells are not for logic
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_sdf* sg13g2_dl*
  sg13g2_fill_* sg13g2_decap_*
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set min_buffer {sg13g2_buf_1 A X}

# scan twins of the mapped flops
set scan_twin [dict create \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

# rows and tracks
set site CoreSite
set site_width 0.48
set row_height 3.78
set track_x 0.48
set track_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set route_min_layer Metal2
set route_max_layer Metal5

# clocks for the scratch constraints, used only until the committed ones exist
set clock_period 9.435
set ring_clock_period 40.0

# driver and load (fF) that abc sizes and buffers against
set abc_driver sg13g2_buf_1
set abc_load 6.0

# sign-off's wire model
# Sign-off extracts at the kit's nominal rules and times the slow corner at
# 1.12 times that RC and the fast corner at 0.88 times.
set signoff_rc_scale {slow 1.12 typ 1.0 fast 0.88}

# slow and fast in one session, so that repair sees hold at both
# The grade derates are global in the timer and are read for the slow role,
# which ages the fast corner too.
proc read_kit_corners {corners} {
  global tech_lef cell_lef sram_lef cell_lib sram_lib hard_macros
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  foreach macro $hard_macros {
    read_lef $::env(PART_BUILD)/$macro.lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [dict get $cell_lib $corner]
    read_liberty -corner $corner [dict get $sram_lib $corner]
    foreach macro $hard_macros {
      read_liberty -corner $corner $::env(PART_BUILD)/${macro}_$corner.lib
    }
  }
}


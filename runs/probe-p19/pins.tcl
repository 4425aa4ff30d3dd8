read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef /work/main/build/qru_part/qru_part.lef
read_db $::env(PINS_DB)
set channel [open $::env(PINS_OUT) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  puts $channel "[$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]"
}
close $channel

# probe p21: the partition alone on the kit's slow Liberty with sign-off's netlist and SPEF
# (paths as in the main checkout; the R13e run read the build folder's signoff/qru_part)
set stem $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $stem/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $stem/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog /work/main/build/signoff/qru_part/layout/final.v
link_design qru_part
set ::SIGNOFF_CORNER slow_1p08V_125C
set ::SIGNOFF_ROLE slow
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc /work/main/constraints/qru_part.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef /work/main/build/signoff/qru_part/parasitics/slow_1p08V_125C.spef
puts "wns [worst_slack -max] tns [total_negative_slack -max]"
set f [open viol.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
  set sp [get_full_name [get_property $path startpoint]]
  set ep [get_full_name [get_property $path endpoint]]
  puts $f "[format %.3f [get_property $path slack]]\t$sp\t$ep"
}
close $f
report_checks -path_delay max -digits 3 -fields {fanout cap slew} > worst.txt
foreach s [list 0 -0.05 -0.1] { puts "slack<$s: [llength [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $s]]" }

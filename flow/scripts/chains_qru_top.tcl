# core chains: the partitions' chains in the order the RTL joins them, then
# the top's own clk flops ahead of scan_out; the ring chain alone on ring_clk
set block [ord::get_db_block]

# the flag array, its select registers and the bank capture registers,
# fixed for global placement by the floorplan (macros_qru_top.tcl), are
# legalised and repaired from here on as any cell
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] getType] ne "CORE"} continue
  if {![regexp {^u_stage\.(u_flags\.gen_tone\\?\[\d+\\?\]\.(row\\?\[\d\\?\]_reg|u_gate\.u_cell)|tone_copy\\?\[\d+\\?\]_reg)$|^u_distrib\.(row|col)_capture\\?\[\d+\\?\]_reg$} [$inst getName]]} {
    error "flag array: [$inst getName] is fixed, but no part of the array"
  }
  $inst setPlacementStatus PLACED
  incr released
}
if {$released != 2496} {
  error "flag array: $released cells released, not 2,496"
}
puts "flag array: $released cells released after global placement"
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [[$block findBTerm "scan_out\[$chain\]"] getNet]
  lappend tails "scan_out\[$chain\]"
}
set top_lengths [stitch_chains [scan_flops_of $scan_clock] $scan_chains $heads $tails $sync_first_stage]
set ring_length [stitch_chains [scan_flops_of $ring_scan_clock] 1 \
  [list [[$block findBTerm "scan_in\[$ring_chain\]"] getNet]] [list "scan_out\[$ring_chain\]"] $sync_first_stage]

# whole chain lengths, with the partitions' own
set metrics [interp create]
$metrics eval [list source $::env(PART_BUILD)/place_metrics.tcl]
set part_lengths [$metrics eval {set chain_lengths}]
interp delete $metrics
set part_count 0
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq $part_master} {
    incr part_count
  }
}
set chain_lengths {}
foreach part_length $part_lengths top_length $top_lengths {
  lappend chain_lengths [expr {$part_count * $part_length + $top_length}]
}
lappend chain_lengths {*}$ring_length

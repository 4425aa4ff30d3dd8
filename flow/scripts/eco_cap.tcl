# Macro-output ECO round: a buffer at each bank output whose load is near its
# limit, then one round of flow/scripts/eco_round.tcl without setup passes
# Sign-off S14 failed R13c on one electrical limit: the bank output
# u_r_odd.u_macro/A_DOUT[31] drove 64.32 fF against the bank's 64 fF, a
# 206 um wire to one buffer (wire33108, placed before the ECO). The ECO's
# repair_design did not take that net (ecolast_changed.txt of R13c lists
# five other nets), and the round's last check, report_check_types
# -violators with both corners loaded, printed nothing for it (probe p17).
# This round reads ECO_SOURCE (ecolast.odb) and, where the round calls
# repair_design, that is after it has read its extraction and listed the
# cells as they were, inserts a buffer next to each macro output pin whose
# net reads above (1 - macro_output_cap_margin) of the pin's limit at either
# corner (macro_output_cap_limit, in the level's eco_cap.tcl settings), so
# that the long wire hangs on a standard cell. Then the unchanged round
# script places, routes and checks; the electrical limits are judged again
# at the end by flow/scripts/limits_check.tcl, whose faults join the
# round's list.
source $::env(FLOW_SETTINGS)/$::env(LEVEL)/eco_cap.tcl
source $::env(FLOW_SCRIPTS)/limits_check.tcl
foreach name {macro_output_cap_limit macro_output_cap_margin macro_output_buffer macro_output_offset} {
  if {![info exists $name]} {
    error "eco_cap: the level's eco_cap.tcl names no $name"
  }
}
set eco_setup_passes 0

# load of a net at a corner, in pF, from the timer's extraction
proc net_load {net corner} {
  set text [captured report_net -corner $corner -digits 5 $net]
  if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    error "eco_cap: no load read for $net at $corner"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# a point macro_output_offset um outside the macro edge nearest the pin and
# outside every placement blockage on the way: the banks keep a routing
# channel free of cells along their pin edge (flow/scripts/macros_qru_part.tcl),
# and a buffer placed inside it found no site (probe p17)
proc outside_point {inst iterm} {
  global macro_output_offset
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set offset [expr {$macro_output_offset * $unit}]
  # distance to the edge, and the direction out of it
  set edges [list \
    [list [expr {$x - [$box xMin]}] -1 0] [list [expr {[$box xMax] - $x}] 1 0] \
    [list [expr {$y - [$box yMin]}] 0 -1] [list [expr {[$box yMax] - $y}] 0 1]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance dx dy
  set x [expr {$dx == 0 ? $x : ($dx > 0 ? [$box xMax] : [$box xMin]) + $dx * $offset}]
  set y [expr {$dy == 0 ? $y : ($dy > 0 ? [$box yMax] : [$box yMin]) + $dy * $offset}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {$x < [$b xMin] || $x > [$b xMax] || $y < [$b yMin] || $y > [$b yMax]} continue
      if {$dx > 0} {set x [expr {[$b xMax] + $offset}]}
      if {$dx < 0} {set x [expr {[$b xMin] - $offset}]}
      if {$dy > 0} {set y [expr {[$b yMax] + $offset}]}
      if {$dy < 0} {set y [expr {[$b yMin] - $offset}]}
      set moved 1
    }
  }
  return [list [expr {$x / $unit}] [expr {$y / $unit}]]
}

proc buffer_macro_outputs {} {
  global macro_output_cap_limit macro_output_cap_margin macro_output_buffer
  set scale [expr {1.0 - $macro_output_cap_margin / 100.0}]
  set inserted 0
  set read 0
  foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_output_cap_limit $master]} {
      error "eco_cap: no output capacitance limit given for macro $master"
    }
    set threshold [expr {[dict get $macro_output_cap_limit $master] * $scale}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      set net [[$iterm getNet] getName]
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set load 0.0
      foreach corner {slow fast} {
        set load [expr {max($load, [net_load $net $corner])}]
      }
      incr read
      if {$load <= $threshold} continue
      lassign [outside_point $inst $iterm] x y
      set buffer [insert_buffer -net $net -buffer_cell $macro_output_buffer -location [list $x $y] \
        -buffer_name macro_out_buf -net_name macro_out]
      puts [format "eco_cap: %s drives %.4f pF over %.4f: %s (%s) at %.2f %.2f" \
        $pin_name $load $threshold [get_full_name $buffer] $macro_output_buffer $x $y]
      incr inserted
    }
  }
  if {$read == 0} {
    error "eco_cap: no macro output pin read"
  }
  puts "eco_cap: $inserted buffers at $read macro output pins"
}

rename repair_design repair_design_of_the_kit
proc repair_design {args} {
  buffer_macro_outputs
  rename repair_design {}
  rename repair_design_of_the_kit repair_design
  repair_design {*}$args
}
source $::env(FLOW_SCRIPTS)/eco_round.tcl

# the limits judged again, on the session's last extraction
set limit_faults [limit_faults]
if {[llength $limit_faults]} {
  set channel [open $out/$eco_stage.faults a]
  foreach fault $limit_faults {
    puts "fault: $fault"
    puts $channel $fault
  }
  close $channel
}
puts "eco_cap: [llength $limit_faults] limit faults"

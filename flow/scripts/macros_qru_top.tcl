set block [ord::get_db_block]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

proc add_blockage {x0 y0 x1 y1} {
  global core_x0 core_y0 core_x1 core_y1
  odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu [expr {max($x0, $core_x0)}]] [ord::microns_to_dbu [expr {max($y0, $core_y0)}]] \
    [ord::microns_to_dbu [expr {min($x1, $core_x1)}]] [ord::microns_to_dbu [expr {min($y1, $core_y1)}]]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  lassign [box_um [$inst getBBox]] placed_x placed_y
  if {abs($placed_x - $x) > 0.001 || abs($placed_y - $y) > 0.001} {
    error "[$inst getName] landed at $placed_x $placed_y, not $x $y"
  }
}

# partitions flush with the core corners
foreach {name place} $part_places {
  lassign $place side row orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $part_master} {
    error "partition $name not found"
  }
  set x [expr {$side eq "west" ? [snap $core_x0 $site_width] : floor(($core_x1 - $part_width) / $site_width) * $site_width}]
  set y [expr {$row eq "south" ? $core_y0 : $core_y0 + floor(($core_y1 - $core_y0 - $part_height) / $row_height) * $row_height}]
  place_fixed $inst $x $y $orient
  add_blockage [expr {$x - $part_halo}] [expr {$y - $part_halo}] [expr {$x + $part_width + $part_halo}] [expr {$y + $part_height + $part_halo}]
  puts [format "partition %s at %.2f %.2f %s" $name $x $y $orient]
}

set south [box_um [[$block findInst [lindex $part_places 0]] getBBox]]
set north [box_um [[$block findInst [lindex $part_places 4]] getBBox]]
set spine_y0 [lindex $south 3]
set spine_y1 [lindex $north 1]
set channel [expr {[lindex [box_um [[$block findInst [lindex $part_places 2]] getBBox]] 0] - [lindex $south 2]}]
puts [format "spine %.2f to %.2f um (%.1f um), channel %.1f um" $spine_y0 $spine_y1 [expr {$spine_y1 - $spine_y0}] $channel]

# staging banks against the spine's north side, the trunk gap on the die centre line
set centre [expr {($core_x0 + $core_x1) / 2}]
set bank_boxes {}
foreach bank $stage_banks side {west east} {
  set inst [find_macro $sram_master $bank]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  if {$side eq "west"} {
    set x [expr {floor(($centre - $trunk_gap / 2 - $width) / $site_width) * $site_width}]
  } else {
    set x [expr {ceil(($centre + $trunk_gap / 2) / $site_width) * $site_width}]
  }
  set y [expr {$core_y0 + floor(($spine_y1 - $part_halo - $height - $core_y0) / $row_height) * $row_height}]
  place_fixed $inst $x $y $stage_orient
  add_blockage $x [expr {$y - $pin_keepout}] [expr {$x + $width}] $y
  add_blockage [expr {$x - $bank_halo}] [expr {$y - $bank_halo}] [expr {$x + $width + $bank_halo}] [expr {$y + $height + $bank_halo}]
  puts [format "bank %s at %.2f %.2f %s" $bank $x $y $stage_orient]
  lappend bank_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# trunk gap
# Cells in the gap between the banks reach the rest of the spine only across
# the banks, where no track is free, so the gap takes none.
lassign [lindex $bank_boxes 0] west_x0 west_y0 west_x1
lassign [lindex $bank_boxes 1] east_x0
add_blockage $west_x1 $west_y0 $east_x0 $spine_y1
# rows stop a halo short of every macro, because a Metal1 rail along a
# partition's edge reached half its width into the partition's obstruction
cut_rows -halo_width_x $part_halo -halo_width_y $part_halo

# rows in the trunk gap and beside the partitions
# cut_rows leaves the gap's top row under the corner of the north-west
# partition, whose Metal1 rail then shorts into the partition's obstruction.
# The gap takes no cells, so its rows go, and so does any row left within a
# halo of a partition.
set keepouts [list [list $west_x1 $west_y0 $east_x0 $spine_y1]]
foreach {name place} $part_places {
  lassign [box_um [[$block findInst $name] getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $part_halo}] [expr {$y0 - $part_halo}] [expr {$x1 + $part_halo}] [expr {$y1 + $part_halo}]]
}
set removed_rows 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] row_x0 row_y0 row_x1 row_y1
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$row_x0 < $x1 && $row_x1 > $x0 && $row_y0 < $y1 && $row_y1 > $y0} {
      odb::dbRow_destroy $row
      incr removed_rows
      break
    }
  }
}
puts "rows removed in the trunk gap and beside partitions: $removed_rows"

# no routes round the partitions
# Global routing led spine nets out of the crowded spine, round the south
# partitions along the die edge and back up the channel, and electrical
# repair then strung repeaters along those detours (run T20a, 0.67 ns for
# one such net). The strips between each partition and the die edge get a
# routing obstruction on every signal layer. The channels stay open, since
# the south ports reach the spine through them.
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set strips 0
foreach {name place} $part_places {
  lassign [box_um [[$block findInst $name] getBBox]] x0 y0 x1 y1
  lassign $place side row
  set outer [list]
  if {$side eq "west"} {
    lappend outer [list $die_x0 $y0 $x0 $y1]
  } else {
    lappend outer [list $x1 $y0 $die_x1 $y1]
  }
  if {$row eq "south"} {
    lappend outer [list $x0 $die_y0 $x1 $y0]
  } else {
    lappend outer [list $x0 $y1 $x1 $die_y1]
  }
  foreach box $outer {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 - $bx0 <= 0 || $by1 - $by0 <= 0} continue
    foreach layer_name $signal_layers {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
        [ord::microns_to_dbu $bx0] [ord::microns_to_dbu $by0] [ord::microns_to_dbu $bx1] [ord::microns_to_dbu $by1]
    }
    incr strips
  }
}
puts "routing obstructions between partitions and the die edge: $strips strips"


# flag array
# Left to the placer, the flags of u_stage.u_flags lay spread over 3.4 mm
# of spine at the placement density, and each row bit's 256-way lookup was
# set by its wires (setup -0.7925 ns in run TS3 on T27, probe P5). A
# placement region collapsed the group to one point under this placer (P5),
# so the flags and their gates are placed here by name, as clusters of a
# tone, and fixed for global placement with the lookup's select registers;
# the lookup's gates stay free and settle among them. The chain script releases them after global placement,
# so that legalisation and repair treat them as any cell.
set flag_flops [dict create]
set flag_gates [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_stage\.u_flags\.gen_tone\\?\[(\d+)\\?\]\.row\\?\[(\d)\\?\]_reg$} $name -> tone bit]} {
    dict set flag_flops $tone $bit $inst
  } elseif {[regexp {^u_stage\.u_flags\.gen_tone\\?\[(\d+)\\?\]\.u_gate\.u_cell$} $name -> tone]} {
    dict set flag_gates $tone $inst
  }
}
lassign $flag_array_grid flag_columns flag_rows
set flag_tones [expr {$flag_columns * $flag_rows}]
if {[dict size $flag_gates] != $flag_tones || [dict size $flag_flops] != $flag_tones} {
  error "flag array: [dict size $flag_flops] tones of flags and [dict size $flag_gates] gates, not $flag_tones"
}
set flag_bits [dict size [dict get $flag_flops 0]]
dict for {tone bits} $flag_flops {
  if {[dict size $bits] != $flag_bits} {
    error "flag array: tone $tone has [dict size $bits] flags, not $flag_bits"
  }
}
if {$flag_bits + 1 > $flag_cluster_rows} {
  error "flag array: $flag_bits flags do not fit a cluster of $flag_cluster_rows rows"
}
set gate_width [ord::dbu_to_microns [[[dict get $flag_gates 0] getMaster] getWidth]]
set flop_width [ord::dbu_to_microns [[[dict get $flag_flops 0 0] getMaster] getWidth]]
set cluster_width [expr {$gate_width + $site_width + $flop_width + $flag_tie_gap}]
if {$cluster_width > $flag_cluster_pitch_x} {
  error "flag array: a cluster is $cluster_width um wide, over its pitch of $flag_cluster_pitch_x um"
}
# east edge: the port window of the west partitions, whose ports the
# distributor's and merger's channels meet
set window_x0 1e9
foreach {name place} $part_places {
  if {[lindex $place 0] ne "west"} continue
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set window_x0 [expr {min($window_x0, [ord::dbu_to_microns [[$iterm getBBox] xMin]])}]
  }
}
set array_x1 [expr {$window_x0 - $flag_array_gap}]
set array_x0 [expr {$array_x1 - $flag_columns * $flag_cluster_pitch_x}]
# rows that span the array, from south to north
set array_rows {}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] row_x0 row_y0 row_x1 row_y1
  if {$row_x0 <= $array_x0 && $row_x1 >= $array_x1 && $row_y0 >= $spine_y0 && $row_y1 <= $spine_y1} {
    lappend array_rows [list $row_y0 $row]
  }
}
set array_rows [lsort -real -index 0 $array_rows]
set rows_needed [expr {$flag_rows * $flag_cluster_rows}]
if {[llength $array_rows] < $rows_needed} {
  error "flag array: [llength $array_rows] rows across the spine, $rows_needed needed"
}
set first_row [expr {([llength $array_rows] - $rows_needed) / 2}]
proc place_in_row {inst row x} {
  lassign [box_um [$row getBBox]] row_x0 row_y0
  set x [expr {$row_x0 + round(($x - $row_x0) / $::site_width) * $::site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y0]
  $inst setPlacementStatus FIRM
}
# tone t in column t mod 16 and cluster row t / 16, so that tones that share
# their upper bits, and with them a branch of each lookup, stand together
set gate_row [expr {$flag_bits / 2}]
for {set tone 0} {$tone < $flag_tones} {incr tone} {
  set x [expr {$array_x0 + ($tone % $flag_columns) * $flag_cluster_pitch_x}]
  set base [expr {$first_row + ($tone / $flag_columns) * $flag_cluster_rows}]
  place_in_row [dict get $flag_gates $tone] [lindex $array_rows [expr {$base + $gate_row}] 1] $x
  for {set bit 0} {$bit < $flag_bits} {incr bit} {
    place_in_row [dict get $flag_flops $tone $bit] [lindex $array_rows [expr {$base + $bit}] 1] \
      [expr {$x + $gate_width + $site_width}]
  }
}
# the lookup's select registers in the free columns of the central clusters
set selects {}
foreach inst [$block getInsts] {
  if {[regexp {^u_stage\.tone_copy\\?\[(\d+)\\?\]_reg$} [$inst getName] -> index]} {
    lappend selects [list $index $inst]
  }
}
set selects [lsort -integer -index 0 $selects]
set centre_first_column [expr {($flag_columns - $flag_select_clusters) / 2}]
set centre_first_row [expr {($flag_rows - $flag_select_clusters) / 2}]
if {[llength $selects] != $flag_select_clusters * $flag_select_clusters * $flag_select_per_cluster} {
  error "flag array: [llength $selects] select registers, not [expr {$flag_select_clusters * $flag_select_clusters * $flag_select_per_cluster}]"
}
set select_width [ord::dbu_to_microns [[[lindex $selects 0 1] getMaster] getWidth]]
if {$cluster_width + $site_width + $select_width > $flag_cluster_pitch_x} {
  error "flag array: no room for a select register beside a cluster"
}
set slot 0
foreach entry $selects {
  set cluster [expr {$slot / $flag_select_per_cluster}]
  set column [expr {$centre_first_column + $cluster % $flag_select_clusters}]
  set cluster_row [expr {$centre_first_row + $cluster / $flag_select_clusters}]
  set row_index [expr {$first_row + $cluster_row * $flag_cluster_rows + 2 * ($slot % $flag_select_per_cluster)}]
  place_in_row [lindex $entry 1] [lindex $array_rows $row_index 1] \
    [expr {$array_x0 + $column * $flag_cluster_pitch_x + $cluster_width + $site_width}]
  incr slot
}
set array_y0 [lindex $array_rows $first_row 0]
set array_y1 [expr {[lindex $array_rows [expr {$first_row + $rows_needed - 1}] 0] + $row_height}]
puts [format "flag array: %d flags, %d gates and %d select registers in %.2f %.2f %.2f %.2f" \
  [expr {$flag_tones * $flag_bits}] $flag_tones [llength $selects] $array_x0 $array_y0 $array_x1 $array_y1]

# bank capture registers
# The register that a staging bank's data output drives stands under the
# pin, just below the pin keep-out, so that the output's net is a few
# microns long (sign-off TS4 on T28: 71.24 fF against 64 fF on a net to a
# register 235 um away). Pins are taken from west to east; each register
# goes into the first of the rows under the bank where it fits beside the
# one before it, a tie-cell gap included.
set captures 0
foreach bank $stage_banks {
  set inst [find_macro $sram_master $bank]
  lassign [box_um [$inst getBBox]] bank_x0 bank_y0 bank_x1 bank_y1
  set under {}
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] row_x0 row_y0 row_x1 row_y1
    if {$row_y1 <= $bank_y0 - $pin_keepout + 0.001 && $row_x0 <= $bank_x0 && $row_x1 >= $bank_x1} {
      lappend under [list $row_y0 $row]
    }
  }
  set under [lrange [lsort -real -decreasing -index 0 $under] 0 [expr {$capture_rows - 1}]]
  if {[llength $under] < $capture_rows} {
    error "capture registers: [llength $under] rows under [$inst getName], $capture_rows needed"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} {
        lappend loads [$other getInst]
      }
    }
    if {[llength $loads] != 1 || ![regexp {^u_distrib\.(row|col)_capture\\?\[\d+\\?\]_reg$} [[lindex $loads 0] getName]]} {
      error "capture registers: [$inst getName]/[[$iterm getMTerm] getName] drives [llength $loads] loads, not one capture register"
    }
    lassign [box_um [$iterm getBBox]] pin_x0 pin_y0 pin_x1
    lappend pins [list [expr {($pin_x0 + $pin_x1) / 2}] [lindex $loads 0]]
  }
  set ends [lrepeat $capture_rows -1e9]
  foreach entry [lsort -real -index 0 $pins] {
    lassign $entry centre register
    set width [ord::dbu_to_microns [[$register getMaster] getWidth]]
    set x [expr {$centre - $width / 2}]
    set placed 0
    for {set r 0} {$r < $capture_rows} {incr r} {
      set at [expr {max($x, [lindex $ends $r])}]
      if {$at - $x > $width} continue
      place_in_row $register [lindex $under $r 1] $at
      lassign [box_um [$register getBBox]] reg_x0 reg_y0 reg_x1
      lset ends $r [expr {$reg_x1 + $flag_tie_gap}]
      set placed 1
      break
    }
    if {!$placed} {
      error "capture registers: no room under [$inst getName] for [$register getName]"
    }
    incr captures
  }
}
puts "capture registers: $captures under their banks' data pins"

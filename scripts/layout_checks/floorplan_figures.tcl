# openroad -no_init -exit scripts/layout_checks/floorplan_figures.tcl, with the
# FLOORPLAN_* variables of mk/own_layout.mk in the environment
foreach name {FLOORPLAN_FIGURE FLOORPLAN_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "floorplan figures: $name is not set"
  }
}
set figure $::env(FLOORPLAN_FIGURE)
if {![file readable $::env(FLOORPLAN_ODB)]} {
  error "floorplan figures: no file $::env(FLOORPLAN_ODB)"
}
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set faults {}

proc um {value} {
  ord::dbu_to_microns $value
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "floorplan figures: $name is not set"
  }
  return $::env($name)
}

proc area_um2 {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

if {$figure eq "utilization"} {
  # plan
  # A placed database is judged against the plan within the tolerance. A
  # routed one is only reported beside it.
  set plan [setting UTIL_PLAN]
  set tolerance [setting UTIL_TOLERANCE]
  set judged [setting UTIL_JUDGE]

  # areas
  # Filler and decap are left out of the cell area. Antenna diodes, tie
  # cells and the tree's buffers stay in.
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_um2 $master]}]
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match *decap* [$master getName]]} {
      incr left_out
    } else {
      set cell_area [expr {$cell_area + [area_um2 $master]}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$cells == 0 || $core_area <= $macro_area} {
    error "floorplan figures: no standard cell or no free core area in $::env(FLOORPLAN_ODB)"
  }
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  puts [format "%-28s %14s" figure value]
  puts [format "%-28s %14.1f" "core area um2" $core_area]
  puts [format "%-28s %14.1f" "macro area um2" $macro_area]
  puts [format "%-28s %14.1f" "standard-cell area um2" $cell_area]
  puts [format "%-28s %14d" "standard cells" $cells]
  puts [format "%-28s %14d" "filler and decap left out" $left_out]
  puts [format "%-28s %14.2f" "utilization %" $utilization]
  set offset [expr {$utilization - $plan}]
  puts [format "plan %.1f%%, %+.2f points, tolerance %.1f points, %s" $plan $offset $tolerance \
    [expr {$judged ? "judged" : "reported only"}]]
  if {$judged && abs($offset) > $tolerance} {
    lappend faults [format "utilization %.2f%% is %+.2f points from the plan of %.1f%%, over %.1f" \
      $utilization $offset $plan $tolerance]
  }
} elseif {$figure eq "channels"} {
  set part_master [setting CHANNEL_PART_MASTER]
  set channel_max [setting CHANNEL_MAX]
  set region_min [setting CHANNEL_REGION_MIN]
  set boxes [dict create]
  set parts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[$master getName] eq $part_master} {
      lappend parts [$inst getName]
    }
  }
  if {[llength $parts] == 0} {
    error "floorplan figures: no $part_master instance in $::env(FLOORPLAN_ODB)"
  }

  # free length of a span once the macros that stand in a gap are taken out
  proc free_length {low high across_low across_high axis skip} {
    set pieces [list [list $low $high]]
    dict for {name box} $::boxes {
      if {$name in $skip} continue
      lassign $box x0 y0 x1 y1
      if {$axis eq "x"} {
        lassign [list $y0 $y1 $x0 $x1] along_low along_high block_low block_high
      } else {
        lassign [list $x0 $x1 $y0 $y1] along_low along_high block_low block_high
      }
      if {$block_high <= $across_low || $block_low >= $across_high} continue
      set kept {}
      foreach piece $pieces {
        lassign $piece from to
        if {$along_high <= $from || $along_low >= $to} {
          lappend kept $piece
          continue
        }
        if {$along_low > $from} { lappend kept [list $from $along_low] }
        if {$along_high < $to} { lappend kept [list $along_high $to] }
      }
      set pieces $kept
    }
    set total 0.0
    foreach piece $pieces {
      set total [expr {$total + [lindex $piece 1] - [lindex $piece 0]}]
    }
    return $total
  }

  # facing edges
  # Two macros face each other where their spans overlap and no third
  # macro fills the gap between them.
  set gaps {}
  foreach part $parts {
    lassign [dict get $boxes $part] ax0 ay0 ax1 ay1
    dict for {other box} $boxes {
      if {$other eq $part || ($other in $parts && [string compare $other $part] < 0)} continue
      lassign $box bx0 by0 bx1 by1
      set overlap_y [list [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]]
      set overlap_x [list [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}]]
      if {[lindex $overlap_y 1] > [lindex $overlap_y 0]} {
        set low [expr {min($ax1, $bx1)}]
        set high [expr {max($ax0, $bx0)}]
        set axis x
        lassign $overlap_y from to
      } elseif {[lindex $overlap_x 1] > [lindex $overlap_x 0]} {
        set low [expr {min($ay1, $by1)}]
        set high [expr {max($ay0, $by0)}]
        set axis y
        lassign $overlap_x from to
      } else {
        continue
      }
      if {$high <= $low} {
        lappend faults [format "%s and %s overlap" $part $other]
        continue
      }
      set facing [free_length $from $to $low $high $axis [list $part $other]]
      if {$facing <= 0} continue
      lappend gaps [list $part $other $axis [expr {$high - $low}] $facing]
    }
  }
  if {[llength $gaps] == 0} {
    error "floorplan figures: no two macros face each other"
  }

  # A gap wider than the region width is a placement region (the spine, or
  # the logic strip south of the staging banks) and is listed, not judged.
  puts [format "%-10s %-20s %4s %10s %10s  %s" partition neighbour axis "width um" "facing um" kind]
  foreach gap [lsort -real -index 3 $gaps] {
    lassign $gap part other axis width facing
    set kind [expr {$width < $region_min ? "channel" : "region"}]
    puts [format "%-10s %-20s %4s %10.2f %10.1f  %s" $part $other $axis $width $facing $kind]
    if {$kind eq "channel" && $width > $channel_max} {
      lappend faults [format "channel between %s and %s is %.2f um, over %s um" $part $other $width $channel_max]
    }
  }
  puts "bar: channels at most $channel_max um; gaps of $region_min um and more are placement regions"
} else {
  error "floorplan figures: unknown figure $figure"
}

foreach fault $faults {
  puts "FAIL $fault"
}
puts "$figure: [expr {[llength $faults] ? "FAIL" : "PASS"}]"
if {[llength $faults]} {
  exit 1
}

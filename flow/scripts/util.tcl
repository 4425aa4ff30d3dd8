source $::env(FLOW_SETTINGS)/common.tcl
set level $::env(LEVEL)
set out $::env(LEVEL_BUILD)
foreach stage {floorplan pdn place abstract} {
  if {[file exists $::env(FLOW_SETTINGS)/$level/$stage.tcl]} {
    source $::env(FLOW_SETTINGS)/$level/$stage.tcl
  }
}
set_thread_count $::env(THREADS)

proc read_kit {corner} {
  global tech_lef cell_lef sram_lef cell_lib sram_lib hard_macros
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  foreach macro $hard_macros {
    read_lef $::env(PART_BUILD)/$macro.lef
  }
  read_kit_liberty $corner
}

proc read_kit_liberty {corner} {
  global cell_lib sram_lib hard_macros
  read_liberty [dict get $cell_lib $corner]
  read_liberty [dict get $sram_lib $corner]
  foreach macro $hard_macros {
    read_liberty $::env(PART_BUILD)/${macro}_$corner.lib
  }
}

# the grade script takes its derates from the corner named here
proc read_constraints {corner} {
  global sdc_file
  set ::SIGNOFF_CORNER $corner
  read_sdc $sdc_file
}

# wire estimates
# A level that sets scale_estimates scales each corner's capacitance as
# sign-off scales its extraction; resistance stays nominal, as in sign-off.
# A session with one corner loaded is the slow one.
proc set_layer_estimates {{corners {}}} {
  global wire_rc scale_estimates signoff_rc_scale
  if {[llength $corners] == 0} {
    set scenes {{} slow}
  } else {
    set scenes [concat {*}[lmap corner $corners {list [list -corner $corner] $corner}]]
  }
  foreach {corner_option corner} $scenes {
    set scale 1.0
    if {[info exists scale_estimates] && $scale_estimates} {
      set scale [dict get $signoff_rc_scale $corner]
    }
    foreach {layer resistance capacitance} $wire_rc {
      set_layer_rc -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}] {*}$corner_option
    }
    set_wire_rc -signal -layers {Metal2 Metal3} {*}$corner_option
    set_wire_rc -clock -layers {Metal4 Metal5} {*}$corner_option
  }
}

# cells kept out of repair
# A level's repair_dont_use adds cells that repair must never pick, because
# a buf_1 left on a routed spine net read over a nanosecond at sign-off.
proc set_repair_dont_use {} {
  global dont_use repair_dont_use
  set_dont_use $dont_use
  if {[info exists repair_dont_use]} {
    set_dont_use $repair_dont_use
  }
}

# hold repair
# Where a level sets hold_cells, delay cells are freed for hold repair alone.
# One of them stands for several buffers in a crowded region.
proc repair_hold {} {
  global hold_cells hold_margin setup_margin
  if {[info exists hold_cells]} {
    unset_dont_use [get_lib_cells -quiet [lmap cell $hold_cells {string cat */ $cell}]]
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  if {[info exists hold_cells]} {
    set_dont_use [get_lib_cells -quiet [lmap cell $hold_cells {string cat */ $cell}]]
  }
}

# hold after electrical repair
# Electrical repair after hold repair can undo the hold buffers, so a level
# that sets hold_last repairs hold at the tree stage once the last
# electrical repair is done.
proc hold_last {} {
  global hold_last
  expr {[info exists hold_last] && $hold_last}
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc box_um {box} {
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# one instance of the master whose hierarchical name holds the given part
proc find_macro {master_name name_part} {
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*$name_part*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $master_name $name_part: [llength $found] matches"
  }
  return [lindex $found 0]
}

proc write_stage {name} {
  global out
  write_db $out/$name.odb
}

# supply shapes of a net: layer names and boxes in dbu, a via on both its layers
proc supply_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend shapes [list [[$via getBottomLayer] getName] {*}$box]
        lappend shapes [list [[$via getTopLayer] getName] {*}$box]
      } else {
        lappend shapes [list [[$sbox getTechLayer] getName] {*}$box]
      }
    }
  }
  return $shapes
}

# macro supply pin shapes that no grid shape of their net touches
proc unconnected_supply_pins {} {
  set faults {}
  set cache [dict create]
  foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "$pin on no net"
        continue
      }
      if {![dict exists $cache [$net getName]]} {
        dict set cache [$net getName] [supply_shapes $net]
      }
      set shapes [dict get $cache [$net getName]]
      set missed 0
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set layer_name [$layer getName]
        set x0 [$rect xMin]; set y0 [$rect yMin]; set x1 [$rect xMax]; set y1 [$rect yMax]
        set hit 0
        foreach shape $shapes {
          lassign $shape name sx0 sy0 sx1 sy1
          if {$name eq $layer_name && $sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
            set hit 1
            break
          }
        }
        if {!$hit} {
          incr missed
        }
      }
      if {$missed} {
        lappend faults "$pin: $missed of [llength [$iterm getGeometries]] shapes off the grid"
      }
    }
  }
  return $faults
}

# run a command with its report output captured, and return that text
proc captured {args} {
  set file [file join $::out capture.txt]
  sta::redirect_file_begin $file
  set failed [catch {uplevel 1 $args} message]
  sta::redirect_file_end
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  return $text
}

# sdc read with a fault on any name that matches nothing
proc read_constraints_checked {corner} {
  set text [captured read_constraints $corner]
  set missing [regexp -all -line {STA-0(36[0-9]|35[0-9])|not found} $text]
  if {$missing} {
    error "constraints: $missing names match nothing"
  }
}

# every strap of the layer becomes a pin of its net
proc straps_to_pins {layer_name} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set count 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
    puts "supply pins: $count on $layer_name for $net_name"
  }
}

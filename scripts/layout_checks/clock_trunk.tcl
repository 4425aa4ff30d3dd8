# openroad -no_init -exit scripts/layout_checks/clock_trunk.tcl, with the TRUNK_*
# variables of mk/own_layout.mk in the environment
foreach name {TRUNK_LEVEL TRUNK_ODB TRUNK_LIBS TRUNK_PORT TRUNK_PART_MASTER TRUNK_RULE TRUNK_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock trunk: $name is not set"
  }
}
set result $::env(TRUNK_RESULT)
set level $::env(TRUNK_LEVEL)
set part_master $::env(TRUNK_PART_MASTER)
set rule_name $::env(TRUNK_RULE)
set trunk_layers {Metal4 Metal5}
file delete -force $result
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
foreach file [list $::env(TRUNK_ODB) {*}$::env(TRUNK_LIBS)] {
  if {![file readable $file]} {
    error "clock trunk: no file $file"
  }
}
foreach lib $::env(TRUNK_LIBS) {
  read_liberty $lib
}
read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set faults {}

proc is_buffer {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock network
# Buffers, inverters and clock gates pass the clock on. A partition pin
# passes it on too, into the partition's own tree. Any other load is a sink.
set port [$block findBTerm $::env(TRUNK_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock trunk: no port $::env(TRUNK_PORT) with a net in $::env(TRUNK_ODB)"
}
set root [$port getNet]
set queue [list $root]
set parent [dict create [$root getName] ""]
set nets [dict create]
set reached [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  set sinks 0
  set partitions 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $part_master} {
      incr partitions
      dict set reached [$inst getName] [$net getName]
      continue
    }
    if {[$master findMTerm GCLK] eq "NULL" && ![is_buffer $master]} {
      incr sinks
      continue
    }
    set next [output_net $inst]
    if {$next eq "NULL" || [dict exists $parent [$next getName]]} continue
    dict set parent [$next getName] [$net getName]
    lappend queue $next
  }
  # flat: a partition pin leads to buffers. level: buffers, inverters and
  # clock gates alone, the nets that every level's rule must cover
  dict set nets [$net getName] [list $net [expr {$loads > 0 && $sinks == 0}] \
    [expr {$loads > 0 && $sinks == 0 && $partitions == 0}]]
}

# rule
set rule [$block findNonDefaultRule $rule_name]
set rule_wide 1
if {$rule eq "NULL"} {
  lappend faults "no non-default rule $rule_name in the block"
  set rule_wide 0
} else {
  foreach layer_name $trunk_layers {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      lappend faults "$rule_name has no $layer_name width"
      set rule_wide 0
      continue
    }
    set width [$layer_rule getWidth]
    set minimum [$layer getMinWidth]
    puts [format "%s on %s: width %.3f um, minimum %.3f um" $rule_name $layer_name \
      [ord::dbu_to_microns $width] [ord::dbu_to_microns $minimum]]
    if {$width < 2 * $minimum} {
      lappend faults "$rule_name on $layer_name is narrower than twice the minimum width"
      set rule_wide 0
    }
  }
}

# wire lengths
# A segment counts as trunk wire of the rule when it is on Metal4 or Metal5,
# its net carries the rule and the segment is drawn at least twice as wide
# as the layer's minimum, so tapers at the pins do not count.
proc wire_lengths {net} {
  global trunk_layers
  set lengths [dict create]
  set credited 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set with_rule [expr {$::rule_wide && [$net getNonDefaultRule] ne "NULL" \
    && [[$net getNonDefaultRule] getName] eq $::rule_name}]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set segment [$shape cget -shape]
      if {[$segment isVia]} continue
      set layer [$shape cget -layer]
      set length [expr {max([$segment getDX], [$segment getDY])}]
      set width [expr {min([$segment getDX], [$segment getDY])}]
      dict incr lengths [$layer getName] $length
      if {$with_rule && [$layer getName] in $trunk_layers && $width >= 2 * [$layer getMinWidth]} {
        incr credited $length
      }
    }
  }
  list $lengths $credited
}

# nets on the way to each partition
set ways [dict create]
dict for {inst_name net_name} $reached {
  while {$net_name ne ""} {
    dict lappend ways $net_name $inst_name
    set net_name [dict get $parent $net_name]
  }
}

# nets shorter than the level's TRUNK_MIN_SPAN keep the default rule, as the
# flow assigns it
set min_span 0.0
if {[info exists ::env(TRUNK_MIN_SPAN)] && $::env(TRUNK_MIN_SPAN) ne ""} {
  set min_span $::env(TRUNK_MIN_SPAN)
}
proc span_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set rows {}
set unrouted {}
set off_rule {}
set counts [dict create flat 0 level 0]
dict for {net_name entry} $nets {
  lassign $entry net flat_trunk level_trunk
  if {$level_trunk && [span_um $net] >= $min_span} {
    dict incr counts level
    set net_rule [$net getNonDefaultRule]
    if {$net_rule eq "NULL" || [$net_rule getName] ne $rule_name} {
      lappend off_rule $net_name
    }
  }
  if {!$flat_trunk} continue
  # at the top, only the way to each partition counts
  if {$level eq "top" && ![dict exists $ways $net_name]} continue
  dict incr counts flat
  set measured [wire_lengths $net]
  if {![llength $measured]} {
    lappend unrouted $net_name
    continue
  }
  lassign $measured lengths credited
  set total 0
  set by_layer {}
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set length [expr {[dict exists $lengths $layer_name] ? [dict get $lengths $layer_name] : 0}]
    incr total $length
    lappend by_layer [format %.3f [ord::dbu_to_microns $length]]
  }
  set on_way [expr {$level eq "top" ? [join [lsort [dict get $ways $net_name]] ,] : "*"}]
  lappend rows [join [list net $net_name $on_way $level_trunk \
    [format %.3f [ord::dbu_to_microns $total]] [format %.3f [ord::dbu_to_microns $credited]] {*}$by_layer] \t]
}
puts [format "clock network from %s: %d nets, %d trunk nets flat, %d at this level, %d partition pins" \
  $::env(TRUNK_PORT) [dict size $nets] [dict get $counts flat] [dict get $counts level] [dict size $reached]]
if {$level eq "top" && [dict size $reached] == 0} {
  lappend faults "no $part_master pin on the clock network"
} elseif {$level ne "top" && [dict get $counts flat] == 0} {
  lappend faults "no trunk net found below $::env(TRUNK_PORT)"
}
if {[llength $unrouted]} {
  lappend faults [format "%d of %d trunk nets have no routed wire, such as %s" \
    [llength $unrouted] [dict get $counts flat] [lindex $unrouted 0]]
}
if {[llength $off_rule]} {
  lappend faults [format "%d of %d trunk nets without %s, such as %s" \
    [llength $off_rule] [dict get $counts level] $rule_name [lindex [lsort $off_rule] 0]]
}

set channel [open $result.new w]
set columns {kind net partitions level_trunk total_um credited_um
  Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
puts $channel [join $columns \t]
foreach row $rows {
  puts $channel $row
}
foreach fault $faults {
  puts $channel "fault\t$fault"
  puts "FAIL $fault"
}
close $channel
file rename -force $result.new $result

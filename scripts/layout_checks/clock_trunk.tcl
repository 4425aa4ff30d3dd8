# openroad -no_init -exit scripts/layout_checks/clock_trunk.tcl, with the TRUNK_*
# variables of mk/own_layout.mk in the environment
foreach name {TRUNK_LEVEL TRUNK_ODB TRUNK_LIBS TRUNK_PORTS TRUNK_PART_MASTER TRUNK_RULE TRUNK_RESULT} {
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
# passes it on too, into the partition's own tree. Any other load is a sink,
# and a net with no sink is a trunk net.
set queue {}
set parent [dict create]
foreach port_name $::env(TRUNK_PORTS) {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock trunk: no port $port_name with a net in $::env(TRUNK_ODB)"
  }
  lappend queue [$port getNet]
  dict set parent [[$port getNet] getName] ""
}
set trunk_nets [dict create]
set reached [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $part_master} {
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
  if {$loads > 0 && $sinks == 0} {
    dict set trunk_nets [$net getName] $net
  }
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
    set spacing [$layer_rule getSpacing]
    puts [format "%s on %s: width %.3f um (minimum %.3f), spacing %.3f um (minimum %.3f)" \
      $rule_name $layer_name [ord::dbu_to_microns $width] [ord::dbu_to_microns [$layer getMinWidth]] \
      [ord::dbu_to_microns $spacing] [ord::dbu_to_microns [$layer getSpacing]]]
    if {$width < 2 * [$layer getMinWidth]} {
      lappend faults "$rule_name on $layer_name is narrower than twice the minimum width"
      set rule_wide 0
    }
    if {$spacing < 2 * [$layer getSpacing]} {
      lappend faults "$rule_name on $layer_name spaces under twice the minimum spacing"
      set rule_wide 0
    }
  }
}

# wire lengths
# A segment counts as trunk wire of the rule when it is on Metal4 or Metal5,
# its net carries the rule and the segment is drawn at least twice as wide
# as the layer's minimum, so tapers at the pins do not count.
proc wire_lengths {net with_rule} {
  global trunk_layers
  set lengths [dict create]
  set credited 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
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

# half perimeter of the pins, as the tree stage measures it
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

# nets on the way to each partition
set ways [dict create]
dict for {inst_name net_name} $reached {
  while {$net_name ne ""} {
    dict lappend ways $net_name $inst_name
    set net_name [dict get $parent $net_name]
  }
}

# one row per trunk net
# The partition's rows count for every instance (*). At the top a row names
# the instances it leads to, or - for the top's own trunk.
set rows {}
set unrouted {}
dict for {net_name net} $trunk_nets {
  set net_rule [$net getNonDefaultRule]
  set carried [expr {$net_rule eq "NULL" ? "-" : [$net_rule getName]}]
  set with_rule [expr {$rule_wide && $carried eq $rule_name}]
  set lengths [dict create]
  set credited 0
  set measured [wire_lengths $net $with_rule]
  if {[llength $measured]} {
    lassign $measured lengths credited
  } else {
    lappend unrouted $net_name
  }
  set total 0
  set by_layer {}
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set length [expr {[dict exists $lengths $layer_name] ? [dict get $lengths $layer_name] : 0}]
    incr total $length
    lappend by_layer [format %.3f [ord::dbu_to_microns $length]]
  }
  if {$level ne "top"} {
    set on_way "*"
  } elseif {[dict exists $ways $net_name]} {
    set on_way [join [lsort [dict get $ways $net_name]] ,]
  } else {
    set on_way "-"
  }
  lappend rows [join [list net $net_name $on_way $carried [format %.3f [span_um $net]] \
    [format %.3f [ord::dbu_to_microns $total]] [format %.3f [ord::dbu_to_microns $credited]] {*}$by_layer] \t]
}

puts [format "clock network from %s: %d trunk nets, %d partition pins" \
  [join $::env(TRUNK_PORTS) " and "] [dict size $trunk_nets] [dict size $reached]]
if {$level eq "top" && [dict size $reached] == 0} {
  lappend faults "no $part_master pin on the clock network"
}
if {[dict size $trunk_nets] == 0} {
  lappend faults "no trunk net found below [join $::env(TRUNK_PORTS) {, }]"
}
if {[llength $unrouted]} {
  lappend faults [format "%d of %d trunk nets have no routed wire, such as %s" \
    [llength $unrouted] [dict size $trunk_nets] [lindex [lsort $unrouted] 0]]
}

set channel [open $result.new w]
set columns {kind net partitions rule span_um total_um credited_um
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

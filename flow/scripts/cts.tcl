source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SETTINGS)/$level/cts.tcl

read_kit_corners {slow fast}
read_db $out/place.odb
read_constraints_checked slow
set_layer_estimates {slow fast}
set_repair_dont_use
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $route_min_layer-$route_max_layer

set block [ord::get_db_block]
set faults {}
set placement_options {}
if {[info exists placement_max_displacement]} {
  lappend placement_options -max_displacement $placement_max_displacement
}

proc arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc is_register {inst} {
  expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}
}

# registers at the far end of a net, through buffers and inverters
proc registers_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {[is_buffer $inst]} {
      lappend found {*}[registers_after [[output_iterm $inst] getNet]]
    }
  }
  return $found
}

proc register_before {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return [list [$inst getName]]
  }
  if {[is_buffer $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        return [register_before [$iterm getNet]]
      }
    }
  }
  return {}
}

# capture and write registers of a bank
# Capture registers take A_DOUT, write registers drive the address, data,
# mask and control inputs, with at most buffers between.
proc bank_registers {bank_name} {
  set names {}
  foreach iterm [[[ord::get_db_block] findInst $bank_name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[string match A_DOUT* $pin]} {
      lappend names {*}[registers_after $net]
    } elseif {[regexp {^A_(ADDR|DIN|BM|WEN|REN|MEN)} $pin]} {
      lappend names {*}[register_before $net]
    }
  }
  lsort -unique $names
}

# buffers without a load
# Placement repair can leave a buffer whose net lost its last load (one
# sg13g2_buf_1 in R12). Such a net is never routed, so it has no
# parasitics at sign-off, and the buffer is removed with it.
set dead_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![is_buffer $inst]} continue
  set output [output_iterm $inst]
  if {$output eq "NULL"} continue
  set net [$output getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
  puts "buffer without a load removed: [$inst getName]"
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr dead_buffers
}
puts "buffers without a load: $dead_buffers removed"

# bank clock pins off the tree
# The tree builder balances macros on a tree of their own. Each bank is
# taken off clk and hung after the tree on the subtree of its own registers.
set bank_names {}
set bank_registers {}
set bank_clock_nets {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  lappend bank_names $name
  dict set bank_registers $name [bank_registers $name]
  dict set bank_clock_nets $name [[$inst findITerm $bank_clock_pin] getNet]
  puts "bank $name: [llength [dict get $bank_registers $name]] capture and write registers"
  [$inst findITerm $bank_clock_pin] disconnect
}

# tree
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none \
  -repair_clock_nets

# clock fanout
# On a gate's branch of 64 registers the tree builder can leave one root
# buffer driving 16 leaf buffers. Such loads are split by x into groups of
# at most 8, each behind a new buffer at the group's centre.
set split_nets 0
foreach net [sta::find_all_clk_nets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] <= $max_fanout} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  set group_size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set name clock_split_${split_nets}_$group
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set x 0
    set y 0
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $branch
      set location [[$iterm getInst] getLocation]
      incr x [lindex $location 0]
      incr y [lindex $location 1]
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  puts "clock fanout: [$net getName] split from [llength $loads] loads into $groups groups"
  incr split_nets
}

# partition clock pins
# The global router takes a net into a hardened block's clk pin for a leaf,
# because the block's clock pin is a register clock to it, and leaves it on
# the lower layers however long it is (probe p13). A buffer at each such
# pin makes the long net a trunk net, and only a few microns stay a leaf.
if {[info exists partition_clock_buffer]} {
  set buffer_master [[ord::get_db] findMaster $partition_clock_buffer]
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ni $hard_macros} continue
    set pin [$inst findITerm $partition_clock_pin]
    set net [$pin getNet]
    set name clock_pin_[$inst getName]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set pin_net [odb::dbNet_create $block $name]
    $pin_net setSigType CLOCK
    $pin disconnect
    $pin connect $pin_net
    [$buffer findITerm X] connect $pin_net
    [$buffer findITerm A] connect $net
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "partition clock pin: $name drives [$inst getName]/$partition_clock_pin from [$net getName]"
  }
}

set ::clock_tree_built 1
read_constraints_checked slow
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# bank clocks
# A_CLK takes its own buffer, fed from the net that feeds most of the
# bank's registers some levels up. The highest level is taken at which
# A_CLK still trails none of them and leads none by more than the limit,
# because an early A_CLK eases the read path and the write-side hold.
# A feeder must carry the bank's own clock through buffers alone. The top's
# staging banks capture into registers behind clock gates, and a feeder
# below a gate stopped the bank's clock whenever the gate was shut.
proc buffered_from {net source} {
  while {$net ne "NULL"} {
    if {$net eq $source} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
    if {$cell eq "" || ![$cell is_buffer]} {
      return 0
    }
    set net [[clock_input_iterm [$driver getInst]] getNet]
  }
  return 0
}

proc feeder_nets {register_names levels source} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach name $register_names {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    for {set level 0} {$level < $levels && $net ne "NULL"} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set net NULL
        break
      }
      set input [clock_input_iterm [$driver getInst]]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    if {$net ne "NULL" && [buffered_from $net $source]} {
      dict incr counts [$net getName]
    }
  }
  lsort -stride 2 -index 1 -integer -decreasing $counts
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc hang_bank_clock {bank_name levels} {
  global bank_clock_buffer bank_clock_pin bank_registers bank_clock_nets max_fanout
  set block [ord::get_db_block]
  set bank [$block findInst $bank_name]
  set feeder NULL
  set source [dict get $bank_clock_nets $bank_name]
  foreach {net_name count} [feeder_nets [dict get $bank_registers $bank_name] $levels $source] {
    set net [$block findNet $net_name]
    if {[net_loads $net] < $max_fanout} {
      set feeder $net
      break
    }
  }
  if {$feeder eq "NULL"} {
    return {}
  }
  set suffix [string map {. _} $bank_name]
  set master [[ord::get_db] findMaster $bank_clock_buffer]
  set buffer [odb::dbInst_create $block $master clock_bank_$suffix]
  set net [odb::dbNet_create $block clock_bank_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feeder
  [$buffer findITerm X] connect $net
  [$bank findITerm $bank_clock_pin] connect $net
  set pin_box [[$bank findITerm $bank_clock_pin] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  return [list $buffer $net [$feeder getName]]
}

proc unhang_bank_clock {bank_name hung} {
  global bank_clock_pin
  lassign $hung buffer net
  [[[ord::get_db_block] findInst $bank_name] findITerm $bank_clock_pin] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc register_arrivals {register_names} {
  lmap name $register_names {arrival $name/CLK}
}

set bank_levels [dict create]
set bank_fed [dict create]
foreach bank_name $bank_names {
  set arrivals [register_arrivals [dict get $bank_registers $bank_name]]
  dict set bank_spans $bank_name [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
# Levels searched above a bank's registers for a net with a free load
# (setting bank_feed_levels, four unless a level's settings say more).
if {![info exists bank_feed_levels]} {
  set bank_feed_levels {1 2 3 4}
}
# For a bank whose feeders all miss the lead, the fallback takes the level
# whose A_CLK came nearest to the window (smallest excess), not the last
# level that had a feeder.
set bank_miss [dict create]
foreach levels $bank_feed_levels {
  set trials [dict create]
  foreach bank_name $bank_names {
    set hung [hang_bank_clock $bank_name $levels]
    if {$hung ne ""} {
      dict set trials $bank_name $hung
      dict set bank_fed $bank_name $levels
    }
  }
  estimate_parasitics -placement
  dict for {bank_name hung} $trials {
    lassign [dict get $bank_spans $bank_name] earliest latest
    set bank_arrival [arrival $bank_name/$bank_clock_pin]
    puts [format "bank %s: A_CLK %.3f ns from %s (%d up), registers %.3f to %.3f ns" \
      $bank_name $bank_arrival [lindex $hung 2] $levels $earliest $latest]
    if {$bank_arrival <= $earliest && $latest - $bank_arrival <= $bank_clock_lead} {
      dict set bank_levels $bank_name $levels
    }
    set excess [expr {max($bank_arrival - $earliest, $latest - $bank_arrival - $bank_clock_lead)}]
    if {![dict exists $bank_miss $bank_name] || $excess < [lindex [dict get $bank_miss $bank_name] 1]} {
      dict set bank_miss $bank_name [list $levels $excess]
    }
  }
  dict for {bank_name hung} $trials {
    unhang_bank_clock $bank_name $hung
  }
}
foreach bank_name $bank_names {
  if {![dict exists $bank_levels $bank_name]} {
    if {![dict exists $bank_fed $bank_name]} {
      error "bank $bank_name: no net of its own clock feeds its registers"
    }
    lappend faults "bank $bank_name: no feeder gives A_CLK within $bank_clock_lead ns ahead of its registers"
    dict set bank_levels $bank_name [lindex [dict get $bank_miss $bank_name] 0]
  }
  if {[hang_bank_clock $bank_name [dict get $bank_levels $bank_name]] eq ""} {
    error "bank $bank_name: no feeder at [dict get $bank_levels $bank_name] levels up"
  }
}
detailed_placement {*}$placement_options
estimate_parasitics -placement
foreach bank_name $bank_names {
  puts [format "bank %s: A_CLK %.3f ns" $bank_name [arrival $bank_name/$bank_clock_pin]]
}

# clock gate scan enables
# The gates sit above their subtrees and are clocked about 1.6 ns ahead of
# the registers, which the flow's scan_en budget does not allow for. Each
# gate's scan_en pin is moved off the registers' scan_en tree onto a
# buffer of its own group, fed straight from the port.
proc driven_from {net port_net} {
  while {$net ne "NULL"} {
    if {$net eq $port_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set gate_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
  foreach pin_name {SCE GATE} {
    set iterm [$inst findITerm $pin_name]
    if {[driven_from [$iterm getNet] $scan_enable_net]} {
      lappend gate_pins [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] $iterm]
    }
  }
}
puts "clock gates on scan_en: [llength $gate_pins]"
set gate_pins [lsort -real -index 0 $gate_pins]
set groups [expr {([llength $gate_pins] + $max_fanout - 1) / $max_fanout}]
set group_size [expr {$groups ? ([llength $gate_pins] + $groups - 1) / $groups : 0}]
set buffer_master [[ord::get_db] findMaster $gate_scan_buffer]
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $gate_pins [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
  set buffer [odb::dbInst_create $block $buffer_master scan_gate_$group]
  set net [odb::dbNet_create $block scan_gate_$group]
  [$buffer findITerm A] connect $scan_enable_net
  [$buffer findITerm X] connect $net
  set x 0
  set y 0
  foreach member $members {
    set iterm [lindex $member 1]
    $iterm disconnect
    $iterm connect $net
    set location [[$iterm getInst] getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $buffer setPlacementStatus PLACED
}

# trunk rule
set trunk_min_span 0
if {[info exists trunk_min_length]} {
  set trunk_min_span $trunk_min_length
}
if {[assign_clock_trunk_rule clock_trunk $hard_macros $trunk_min_span] == 0} {
  lappend faults "trunk rule on no net"
}

# timing repair
# Timing repair left the enables of two clock gates over the slew limit,
# so electrical repair runs again after it.
detailed_placement {*}$placement_options
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $setup_margin

# rebuffer chains
# Setup repair strung 20 single-load rebuffers in series on one path. As at
# placement, each new rebuffer that drives only another one is removed by
# name and the paths are repaired again without buffering.
set chain_buffers {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set output [output_iterm $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
    lappend chain_buffers [$inst getName]
  }
}
puts "rebuffer chains: [llength $chain_buffers] buffers removed"
if {[llength $chain_buffers]} {
  set count_before [llength [get_cells -quiet -hierarchical rebuffer*]]
  remove_buffers {*}$chain_buffers
  set removed [expr {$count_before - [llength [get_cells -quiet -hierarchical rebuffer*]]}]
  if {$removed != [llength $chain_buffers]} {
    error "rebuffer chains: $removed buffers removed, [llength $chain_buffers] named"
  }
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -skip_buffering
}

# hold and electrical repair
set repair_options {}
if {[info exists slew_margin]} {
  lappend repair_options -slew_margin $slew_margin
}
if {[info exists cap_margin]} {
  lappend repair_options -cap_margin $cap_margin
}
if {[hold_last]} {
  repair_design {*}$repair_options
}
set holds_before [llength [get_cells -quiet -hierarchical hold*]]
repair_hold
puts "hold repair: [expr {[llength [get_cells -quiet -hierarchical hold*]] - $holds_before}] hold buffers"
if {![hold_last]} {
  repair_design {*}$repair_options
}

detailed_placement {*}$placement_options
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage cts

# checks
foreach corner {slow fast} {
  set setup [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}]
  puts [format "%s corner: setup WNS %.3f ns, hold WNS %.3f ns" $corner $setup $hold]
  if {$setup < -$cts_setup_tolerance} {
    lappend faults [format "setup at %s: %.3f ns" $corner $setup]
  }
  if {$hold < 0} {
    lappend faults [format "hold at %s: %.3f ns" $corner $hold]
  }
}
set limits [captured report_check_types -max_slew -max_capacitance -max_fanout -violators]
if {[regexp {Pin|Net} $limits]} {
  lappend faults "slew, capacitance or fanout limits broken"
}
foreach bank_name $bank_names {
  set iterm [[$block findInst $bank_name] findITerm $bank_clock_pin]
  if {[$iterm getNet] eq "NULL"} {
    lappend faults "bank $bank_name: A_CLK on no net"
    continue
  }
  set arrivals [register_arrivals [dict get $bank_registers $bank_name]]
  set bank_arrival [arrival $bank_name/$bank_clock_pin]
  set lead [expr {[tcl::mathfunc::min {*}$arrivals] - $bank_arrival}]
  set widest_lead [expr {[tcl::mathfunc::max {*}$arrivals] - $bank_arrival}]
  puts [format "bank %s: A_CLK leads its registers by %.3f to %.3f ns" $bank_name $lead $widest_lead]
  if {$lead < 0 || $widest_lead > $bank_clock_lead_limit} {
    lappend faults "bank $bank_name: A_CLK lead $lead to $widest_lead ns"
  }
}

foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults] && (![info exists cts_faults_stop] || $cts_faults_stop)} {
  error "cts: [llength $faults] faults"
}

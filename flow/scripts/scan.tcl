proc swap_scan_flops {twins enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} continue
    set twin [$db findMaster [dict get $twins $master_name]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to their scan twins"
  return $swapped
}

proc scan_flops_of {clock_name} {
  set flops {}
  foreach cell [all_registers -clock $clock_name -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# serpentine over horizontal bands, so neighbours in the chain sit close
proc serpentine_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Cut the flops into count chains of near equal length and hang each between
# its head net and its tail port. A synchroniser's first stage never ends a chain.
proc stitch_chains {flops count heads tails first_stage_pattern} {
  set block [ord::get_db_block]
  set band [expr {[ord::microns_to_dbu 40.0]}]
  set ordered [serpentine_order $flops $band]
  set total [llength $ordered]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]
    set guard 0
    while {[llength $members] > 1 && [string match $first_stage_pattern [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
      if {[incr guard] > [llength $members]} {
        error "scan chain $chain: every flop is a synchroniser first stage"
      }
    }
    set previous [lindex $heads $chain]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
    set tail [$block findBTerm [lindex $tails $chain]]
    set replaced [$tail getNet]
    $tail disconnect
    $tail connect $previous
    if {$replaced ne "NULL"} {
      incr ::scan_dead_ties [remove_dead_ties $replaced]
    }
    lappend lengths [llength $members]
  }
  puts "scan: [llength $lengths] chains, lengths $lengths"
  puts "scan: $::scan_dead_ties dead tie cells removed"
  return $lengths
}

# The RTL ties each scan output to a constant until the chains are stitched.
# Once the port hangs on its chain, the net that held it is left with a tie
# cell driving nothing: such a cell has no load to time and no wire to
# extract, so it goes, with its net. A net that still reaches a port or an
# input pin stays.
set ::scan_dead_ties 0
proc remove_dead_ties {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
    set master [[$iterm getInst] getMaster]
    if {[lsearch -exact [list [lindex $::tie_high 0] [lindex $::tie_low 0]] [$master getName]] < 0} {
      return 0
    }
    lappend ties [$iterm getInst]
  }
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  return [llength $ties]
}

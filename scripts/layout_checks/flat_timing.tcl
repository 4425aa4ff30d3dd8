# sta -no_init -exit scripts/layout_checks/flat_timing.tcl, with the FLAT_* variables
# of mk/own_layout.mk in the environment
foreach name {FLAT_CORNER FLAT_CORNER_NAME FLAT_MODE FLAT_LIBS FLAT_PART_NETLIST FLAT_TOP_NETLIST FLAT_PART_SPEF
              FLAT_TOP_SPEF FLAT_SDC FLAT_INSTANCES FLAT_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set result $::env(FLAT_RESULT)
set extra_sdc [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]
set arrivals [expr {[info exists ::env(FLAT_ARRIVALS)] ? $::env(FLAT_ARRIVALS) : ""}]
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
file delete -force $result
set start [clock seconds]
proc progress {step} {
  puts "flat timing: $step after [expr {[clock seconds] - $::start}] s"
}
foreach file [list {*}$::env(FLAT_LIBS) $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_NETLIST) \
                $::env(FLAT_PART_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC) {*}$extra_sdc] {
  if {![file readable $file]} {
    error "flat timing: no file $file"
  }
}

puts "flat timing: $corner corner, $mode mode"
foreach name {FLAT_LIBS FLAT_PART_NETLIST FLAT_TOP_NETLIST FLAT_PART_SPEF FLAT_TOP_SPEF FLAT_SDC FLAT_EXTRA_SDC} {
  if {[info exists ::env($name)]} {
    puts "  $name $::env($name)"
  }
}

# cells and netlists
# The partition is linked as its netlist, so no Liberty view of qru_part is read.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design qru_top
set instances $::env(FLAT_INSTANCES)
foreach instance $instances {
  set found [get_cells -quiet $instance]
  if {$found eq "" || [get_property $found ref_name] ne "qru_part"} {
    error "flat timing: $instance is not a qru_part instance of qru_top"
  }
}
if {[llength [get_lib_cells -quiet */qru_part]]} {
  error "flat timing: a Liberty view of qru_part was read"
}

progress "netlists linked"

# parasitics
# Sign-off writes the SPEF with a divider of | where the layout's names hold
# slashes, so each file is read with its own divider.
proc read_level_spef {file {instance ""}} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $channel
  sta::set_path_divider $divider
  if {$instance eq ""} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
  sta::set_path_divider /
}

proc read_all_spef {} {
  read_level_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::instances {
    read_level_spef $::env(FLAT_PART_SPEF) $instance
  }
}
read_all_spef

progress "parasitics read"

# constraints
# grade.tcl takes the corner's role from SIGNOFF_ROLE, and the top SDC its
# mode from SIGNOFF_MODE. The budgets refer to the tree's mean arrival, so
# the tree counts as built.
set ::SIGNOFF_CORNER $::env(FLAT_CORNER_NAME)
set ::SIGNOFF_ROLE $corner
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
# The port budgets' reference
# The top's SDC counts each port delay from the mean clock arrival at the
# top's own registers (Integration notes, section Port timing): the query
# that it calls (at_mean_arrival, from the sign-off command's sdc.tcl)
# leaves out the instances of block masters, that is the partitions and the
# banks, in the OpenROAD sessions of the flow and of sign-off. This session
# links the partitions as netlists and has no block masters, so their flops
# would join the mean and move the reference: run TS10 with S16 read the
# input hold paths 0.59 ns early that way (u_part2's fetched_column[465]_reg
# as the reference, at 3.463 ns, where the top's own registers average
# 4.057 ns). While the SDC is read, the register query of this session
# therefore lists the top's own registers only.
rename ::sta::all_registers ::sta::all_registers_of_sta
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [::sta::all_registers_of_sta {*}$args] {
    set name [get_full_name $object]
    if {[lindex [split $name /] 0] in $::instances} continue
    if {[catch {$object instance} instance]} {
      set instance $object
    }
    if {[string match RM_IHPSG13_* [[$instance cell] name]]} continue
    lappend kept $object
  }
  if {![llength $kept]} {
    error "flat timing: no register of the top's own for the port budgets' reference"
  }
  return $kept
}
set sdc_status [catch {read_sdc $::env(FLAT_SDC)} sdc_message sdc_options]
rename ::sta::all_registers {}
rename ::sta::all_registers_of_sta ::sta::all_registers
if {$sdc_status} {
  return -options $sdc_options $sdc_message
}
if {![array size ::clock_arrival::chosen]} {
  error "flat timing: the SDC took no port budget reference"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock_name label
  puts "port budget reference of $clock_name: $label"
}
foreach file $extra_sdc {
  read_sdc $file
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

progress "constraints read"

# The timer keeps the reduced nets that the SDC's arrival query made, so the
# parasitics are read again after it.
read_all_spef

progress "parasitics read again"

# annotation
# Each driver without parasitics is listed beside the result. Outputs that
# drive nothing, such as the tree's dummy loads, have no net and are left out.
proc annotation_count {kind listing} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set names {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
      continue
    }
    # loads of a partly annotated driver are indented once more
    if {$section ne $kind || ![regexp {^ (\S+)$} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    lappend names $pin_name
  }
  set channel [open $listing w]
  puts -nonewline $channel [join $names \n]
  close $channel
  llength $names
}
set unannotated [annotation_count none [file rootname $result]_unannotated.txt]
set partial [annotation_count partial [file rootname $result]_partial.txt]

# slack
set figures [dict create corner $corner mode $mode unannotated $unannotated partial $partial]
foreach {check side} {setup max hold min} {
  dict set figures ${check}_wns [worst_slack -$side]
  dict set figures ${check}_tns [total_negative_slack -$side]
}
report_checks -path_delay max -digits 3 -format full_clock_expanded
report_checks -path_delay min -digits 3 -format full_clock_expanded

progress "slack reported"

# register clock arrivals
# Every flop's clock pin and every SRAM's A_CLK, at both levels, with one
# line for each clock that reaches it. A pin that no clock reaches gets a
# line of - so that the clock check fails on it. The wrapper ties the banks'
# A_BIST_CLK to 0, so it is not listed.
proc active_edge {vertex} {
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# {clock {late early}} in ns from the clock's edge at its source
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set found [dict create]
  foreach side {max min} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock_name mark]} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock_name] time $source_edge]) * 1e9}]
      if {![dict exists $found $clock_name]} {
        dict set found $clock_name [list -inf inf]
      }
      lassign [dict get $found $clock_name] late early
      if {$side eq "max"} {
        set late [expr {max($late, $time)}]
      } else {
        set early [expr {min($early, $time)}]
      }
      dict set found $clock_name [list $late $early]
    }
    $paths finish
  }
  return $found
}

if {$arrivals ne ""} {
  file delete -force $arrivals
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
      lappend sinks flop $pin
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == A_CLK"]
    if {$pin eq ""} {
      error "flat timing: SRAM [get_full_name $cell] has no A_CLK pin"
    }
    lappend sinks sram $pin
  }
  set lines {}
  foreach {kind pin} $sinks {
    set pin_name [get_full_name $pin]
    set instance [lindex [split $pin_name /] 0]
    if {$instance ni $instances} {
      set instance top
    }
    set found [clock_arrivals $pin]
    if {![dict size $found]} {
      lappend lines [join [list $instance $pin_name $kind - - -] \t]
    }
    dict for {clock_name times} $found {
      lassign $times late early
      lappend lines [join [list $instance $pin_name $kind $clock_name \
        [format %.4f $late] [format %.4f $early]] \t]
    }
  }
  set channel [open $arrivals.new w]
  puts $channel [join {instance pin kind clock late_ns early_ns} \t]
  puts $channel [join $lines \n]
  close $channel
  file rename -force $arrivals.new $arrivals
  puts "clock arrivals: [expr {[llength $sinks] / 2}] pins, [llength $lines] lines"
}

set channel [open $result.new w]
dict for {name value} $figures {
  puts $channel "$name\t$value"
}
close $channel
file rename -force $result.new $result
dict for {name value} $figures {
  puts "$name $value"
}

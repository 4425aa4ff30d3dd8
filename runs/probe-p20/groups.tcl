source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
read_kit_corners {slow fast}
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
read_constraints_checked slow
set_propagated_clock [all_clocks]
set_layer_estimates {slow fast}
estimate_parasitics -placement
set block [ord::get_db_block]
# gate above each clk register: follow drivers up through buffers
proc gate_of {iterm} {
  set net [$iterm getNet]
  set depth 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list none $depth] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set name [$inst getName]
      regsub {gen_tone\[[0-9]+\]} $name {gen_tone[*]} name
      return [list $name $depth]
    }
    incr depth
    set in [$inst findITerm A]
    if {$in eq "NULL"} { return [list "other:$master" $depth] }
    set net [$in getNet]
  }
  return [list root $depth]
}
set stats [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} continue
  set cell [get_cells -of_objects $pin]
  if {[string match *lgcp* [get_property $cell ref_name]]} continue
  set inst [sta::sta_to_db_inst $cell]
  set clk [$inst findITerm CLK]
  lassign [gate_of $clk] gate depth
  set a [get_property $pin arrival_max_rise]
  dict lappend stats $gate [list $a $depth]
}
dict for {gate rows} $stats {
  set as [lmap r $rows {lindex $r 0}]
  set ds [lsort -unique [lmap r $rows {lindex $r 1}]]
  set mean [expr {[tcl::mathop::+ {*}$as] / [llength $as]}]
  puts [format "%-45s %5d regs  %.3f .. %.3f  mean %.3f  levels below gate %s" $gate [llength $as] [tcl::mathfunc::min {*}$as] [tcl::mathfunc::max {*}$as] $mean $ds]
}

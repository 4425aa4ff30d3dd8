# load on each macro output pin, both corners loaded, from the extraction
source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
read_kit_corners {slow fast}
read_db $out/route.odb
set ::SIGNOFF_MODE func
read_constraints_checked slow
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out/route_$corner.spef
}
puts "count max_capacitance_violation_count [sta::max_capacitance_violation_count]"
puts "count max_slew_violation_count [sta::max_slew_violation_count]"
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set net [[$iterm getNet] getName]
    foreach corner {slow fast} {
      set text [captured report_net -corner $corner -digits 5 $net]
      if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {error "unparsed $text"}
      if {$high eq ""} {set high $low}
      lappend rows [list $high $corner [$inst getName]/[[$iterm getMTerm] getName] $net]
    }
  }
}
puts "pins [expr {[llength $rows] / 2}]"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 29] {
  puts "cap $row"
}

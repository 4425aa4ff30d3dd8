# electrical limits, read from each check's worst-pin report
# With the slow and fast corners loaded in one session, report_check_types
# -violators printed nothing and sta::max_capacitance_violation_count gave 0
# on R13c's ecolast.odb, while the same report without -violators listed
# u_r_odd.u_macro/A_DOUT[31] as VIOLATED, the pin that sign-off S14 read at
# 64.32 fF against 64 fF (probe p17). So each limit is read from its report
# without -violators, which names the worst pin with MET or VIOLATED. A
# report that names no pin, or a row that is neither, is a fault too.
# Returns a list of faults, empty when every limit holds.
proc limit_faults {} {
  set faults {}
  foreach {option title} {-max_capacitance "max capacitance" -max_slew "max slew" -max_fanout "max fanout"} {
    set text [captured report_check_types $option]
    if {[string first $title $text] < 0} {
      lappend faults "limits: the $title report has no heading"
      continue
    }
    set rows [regexp -all -inline -line {^\S+\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \((MET|VIOLATED)\)$} $text]
    if {[llength $rows] == 0} {
      lappend faults "limits: the $title report names no pin"
      continue
    }
    foreach {row verdict} $rows {
      if {$verdict eq "VIOLATED"} {
        lappend faults "limits: $title broken at [lindex $row 0]"
      }
    }
  }
  return $faults
}

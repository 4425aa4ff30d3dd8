# openroad -no_init -exit scripts/layout_checks/remove_trunk_rule.tcl, with
# RULE_ODB, RULE_NAME, RULE_OUT and RULE_PICK (longest or shortest) in the
# environment
read_db $::env(RULE_ODB)
set block [ord::get_db_block]
set rule [$block findNonDefaultRule $::env(RULE_NAME)]
if {$rule eq "NULL"} {
  error "remove trunk rule: no rule $::env(RULE_NAME) in $::env(RULE_ODB)"
}
set pick [expr {[info exists ::env(RULE_PICK)] ? $::env(RULE_PICK) : "longest"}]
if {$pick ni {longest shortest}} {
  error "remove trunk rule: RULE_PICK is $pick, not longest or shortest"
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

# longest: the trunk net with the most wire entries; shortest: the one whose
# pins span the least. Its wires stay as routed.
set chosen NULL
set chosen_key 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $rule} continue
  set entries 0
  if {[$net getWire] ne "NULL"} {
    set entries [[$net getWire] length]
  }
  set key [expr {$pick eq "longest" ? -$entries : [span_um $net]}]
  if {$chosen eq "NULL" || $key < $chosen_key} {
    set chosen $net
    set chosen_key $key
    set chosen_entries $entries
  }
}
if {$chosen eq "NULL"} {
  error "remove trunk rule: no net carries $::env(RULE_NAME)"
}
$chosen setNonDefaultRule NULL
puts [format "rule %s taken off %s (span %.3f um, %d wire entries)" $::env(RULE_NAME) [$chosen getName] \
  [span_um $chosen] $chosen_entries]
write_db $::env(RULE_OUT)

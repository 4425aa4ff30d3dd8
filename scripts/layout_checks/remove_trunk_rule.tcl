# openroad -no_init -exit scripts/layout_checks/remove_trunk_rule.tcl, with
# RULE_ODB, RULE_NAME and RULE_OUT in the environment
read_db $::env(RULE_ODB)
set block [ord::get_db_block]
set rule [$block findNonDefaultRule $::env(RULE_NAME)]
if {$rule eq "NULL"} {
  error "remove trunk rule: no rule $::env(RULE_NAME) in $::env(RULE_ODB)"
}

# the trunk net with the most wire entries loses its rule; its wires stay as routed
set longest NULL
set longest_size -1
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $rule} continue
  set size 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set size [$wire length]
  }
  if {$size > $longest_size} {
    set longest $net
    set longest_size $size
  }
}
if {$longest eq "NULL"} {
  error "remove trunk rule: no net carries $::env(RULE_NAME)"
}
$longest setNonDefaultRule NULL
puts "rule $::env(RULE_NAME) taken off [$longest getName] ($longest_size wire entries)"
write_db $::env(RULE_OUT)

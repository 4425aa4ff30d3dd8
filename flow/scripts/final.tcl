source $::env(FLOW_SCRIPTS)/util.tcl

read_kit slow
# the ECO stage's database, or the routed one where a trial leaves the ECO out
set source route
if {[info exists ::env(FINAL_SOURCE)]} {
  set source $::env(FINAL_SOURCE)
}
read_db $out/$source.odb
puts "final: from $source.odb"

set block [ord::get_db_block]

# nets that a port left
# Scan stitching moved each scan_out port to the last flop of its chain, and
# the net that the port left kept the port's name, which a netlist writer
# prints as the port. Such a net is renamed.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    $net rename [string map {[ _ ] {}} [$bterm getName]]_left
    puts "final: net [$bterm getName] renamed"
  }
}

# nets named as a cell
# Buffers made by the clock stage carry the name of the net they drive,
# which Verilog does not allow in one module.
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename [$inst getName]_net
  }
}

global_connect
foreach net {VDD VSS} {
  if {[check_power_grid -net $net] != 1} {
    error "final: $net is not connected"
  }
}
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $out/final.v

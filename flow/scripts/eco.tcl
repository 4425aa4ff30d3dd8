# ECO stage: rounds of repair on extracted parasitics with incremental routing
# A round repairs what its extraction shows, but the nets that it changes
# have no wires while it repairs them, so its own buffers and resized drivers
# are timed without load: run E10 left 23 slew pins behind buffers that the
# round had inserted (load_slew36141 at 1.99 ns) and read -0.710 ns after
# routing where the repair had read +0.029 ns. The next round sees those
# nets routed and extracted. Each round runs in a session of its own, on the
# database that the round before wrote, and the last one writes eco.odb. A
# round without faults ends the stage early.
source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SETTINGS)/$level/route.tcl
source $::env(FLOW_SETTINGS)/$level/eco.tcl

set source route
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set stage [expr {$round == $eco_rounds ? "eco" : "eco_$round"}]
  puts "eco round $round: $source to $stage"
  file delete $out/$stage.faults
  exec env ECO_SOURCE=$source ECO_STAGE=$stage openroad -no_init -exit \
    $::env(FLOW_SCRIPTS)/eco_round.tcl >@ stdout 2>@ stderr
  if {![file exists $out/$stage.faults]} {
    error "eco round $round wrote no list of faults"
  }
  set channel [open $out/$stage.faults]
  set faults [string trim [read $channel]]
  close $channel
  puts "eco round $round: [expr {$faults eq "" ? 0 : [llength [split $faults \n]]}] faults"
  if {$faults eq "" && $stage ne "eco"} {
    puts "eco round $round: no faults left, $stage is the result"
    foreach suffix {.odb _slow.spef _fast.spef .faults} {
      file copy -force $out/$stage$suffix $out/eco$suffix
    }
    break
  }
  set source $stage
}

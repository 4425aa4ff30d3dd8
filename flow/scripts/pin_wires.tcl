# Pin wires: a trunk-rule wire into a hardened block's pin lies on the pin
# The top's net into each partition's clk pin carries the clock trunk rule
# (0.40 um on Metal4) and the pin is 0.40 um wide. The detailed router gave
# the mirrored partitions (u_part1 MY, u_part3 R180) an access point 0.105
# um inside the pin's west edge, where a minimum-width wire would fit, and
# drew the rule's wire there, 0.095 um over the partition's obstruction:
# two Metal4 shorts in sign-off run TS5 on T31. This stage moves each such
# wire onto the pin's centre line. It finds the pins by query (every pin of
# a block instance whose net has a non-default rule), writes the database
# as DEF, moves the segments in that text (flow/scripts/pin_wires.py), and
# reads it back in a session of its own (mode read). It stops if a wire it
# cannot move overhangs a pin, if the database read back has other counts
# of cells or nets, or if it does not write the edited DEF again line for
# line.
source $::env(FLOW_SCRIPTS)/util.tcl

set mode [expr {[info exists ::env(PIN_WIRES_MODE)] ? $::env(PIN_WIRES_MODE) : "write"}]
set source $::env(PIN_WIRES_SOURCE)

proc block_counts {} {
  set block [ord::get_db_block]
  return [list [llength [$block getInsts]] [llength [$block getNets]]]
}

if {$mode eq "write"} {
  read_kit slow
  read_db $out/$source.odb
  set block [ord::get_db_block]
  set channel [open $out/pin_wires_pins.txt w]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
      set rule [$net getNonDefaultRule]
      # one shape a pin, so that the pin's box in the top's coordinates is
      # the box of the instance's terminal
      set boxes [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {$mpin getGeometry}]]
      if {[llength $boxes] != 1} {
        error "pin wires: [$inst getName]/[[$iterm getMTerm] getName] has [llength $boxes] shapes"
      }
      set layer [[lindex $boxes 0] getTechLayer]
      set width [[$rule getLayerRule $layer] getWidth]
      set rect [$iterm getBBox]
      puts $channel [list [$net getName] [$layer getName] $width \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName]]
      incr count
    }
  }
  close $channel
  puts "pin wires: $count pin shapes of block pins on rule nets"
  set channel [open $out/pin_wires_counts.txt w]
  puts $channel [block_counts]
  close $channel
  write_def $out/pin_wires_in.def
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  foreach macro $hard_macros {
    read_lef $::env(PART_BUILD)/$macro.lef
  }
  read_def $out/pin_wires_out.def
  set channel [open $out/pin_wires_counts.txt]
  lassign [read $channel] insts nets
  close $channel
  lassign [block_counts] new_insts new_nets
  puts "pin wires: read back $new_insts cells and $new_nets nets (before: $insts and $nets)"
  if {$new_insts != $insts || $new_nets != $nets} {
    error "pin wires: the database read back has other cells or nets"
  }
  # the database read back writes the edited DEF again, line for line
  write_def $out/pin_wires_back.def
  exec python3 $::env(FLOW_SCRIPTS)/pin_wires.py --same $out/pin_wires_out.def $out/pin_wires_back.def >@ stdout
  puts "pin wires: the database read back writes the edited DEF again"
  write_db $out/pinwire.odb
}

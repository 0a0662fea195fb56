source [file join [file dirname [info script]] stage_common.tcl]

# One mode a session, since a port delay that counts from a register pin
# cannot be replaced by another mode's.
set mode $::env(MODE)
set views $::env(OUT)
file mkdir $views
read_db $::env(IN)
read_libraries slow
set block [ord::get_db_block]

# SDC
# Written from the routed layout, so that the port budgets name their
# reference registers and the file needs nothing beside it. The test pins are
# held as in sign-off, although the flow's platform leaves them free.
read_spef [file join $views ${::design}_slow.spef]
set ::clock_tree_built 1
set ::test_pins_free 0
read_sdc $::sdc($mode)
write_sdc -no_timestamp [file join $views $::design.$mode.sdc]
puts "VIEWS wrote the $mode SDC"
if { $mode ne "func" } {
  exit
}

# NETLISTS
# The logical netlist leaves out fill, taps and other cells without signal
# pins. The physical one keeps every cell and the supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni { POWER GROUND } } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $views $::design.v]
write_verilog -include_pwr_gnd [file join $views $::design.physical.v]
puts "VIEWS wrote the logical and physical netlists"

# M9 SUPPLY PINS
# The abstract leaves M9 without obstruction, which is right only while every
# M9 shape of the grid is a supply pin.
set supply_pins 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  set pin_boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] eq "M9" } {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  incr supply_pins [llength $pin_boxes]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      set covered 0
      foreach pin $pin_boxes {
        lassign $pin x0 y0 x1 y1
        if { [$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1 } {
          set covered 1
        }
      }
      if { !$covered } {
        utl::error FLW 71 "An M9 shape of [$net getName] at [$box xMin] [$box yMin] is no supply pin."
      }
    }
  }
}
if { $supply_pins == 0 } {
  utl::error FLW 72 "The block has no supply pin on M9."
}

# ABSTRACT
# Pins come from the abstract writer, obstructions from the lines below: M1 to
# M6 and M8 whole, M7 only between the channels, so that the top level can
# route across the block in them. The writer's own obstructions cover every
# layer in use, M7 and the M9 pins included, and the implant layers as well.
set lef [file join $views $::design.lef]
write_abstract_lef -bloat_occupied_layers $lef

set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set whole [format "     RECT  0 0 %.3f %.3f ;" $width $height]
set obstructions {}
foreach layer { M1 M2 M3 M4 M5 M6 } {
  lappend obstructions "    LAYER $layer ;" $whole
}
lappend obstructions "    LAYER M7 ;"
set from [$die xMin]
foreach channel [concat [m7_channels] [list [list [$die xMax] [$die xMax]]]] {
  lassign $channel x0 x1
  if { $x0 > $from } {
    lappend obstructions [format "     RECT  %.3f 0 %.3f %.3f ;" [um [expr { $from - [$die xMin] }]] \
      [um [expr { $x0 - [$die xMin] }]] $height]
  }
  set from $x1
}
lappend obstructions "    LAYER M8 ;" $whole

set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set start [lsearch -regexp $lines {^\s*OBS\s*$}]
set end [lsearch -start $start -regexp $lines {^\s*END\s*$}]
if { $start < 0 || $end < 0 } {
  utl::error FLW 70 "The abstract writer gave no obstruction section."
}
set tech [[ord::get_db] getTech]
foreach line [lrange $lines $start $end] {
  if { [regexp {^\s*LAYER\s+(\S+)} $line -> layer] && [[$tech findLayer $layer] getType] eq "ROUTING"
       && $layer ni { M1 M2 M3 M4 M5 M6 M7 M8 M9 } } {
    utl::error FLW 73 "The block has shapes on $layer, which the abstract does not obstruct."
  }
}
set lines [concat [lrange $lines 0 $start] $obstructions [lrange $lines $end end]]
set channel [open $lef w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "VIEWS wrote the abstract with [llength [m7_channels]] M7 channels open and $supply_pins M9 supply pin shapes"

source [file join [file dirname [info script]] route_common.tcl]

# CLEARING AFTER A FAILED ECO ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the edits did not touch. The error names the pin in the try's log.
# Every net of that pin's cell loses its wires. A pin named a second time is
# blocked by other nets' wires (run 020's ECO route stopped twice on one
# flop's SE, with no cell within 3 um changed by the edits), so every net
# whose wires reach within 1 um of its cell loses them as well. The pins
# cleared so far are kept in CLEARED_PINS across tries.
read_db $::env(IN)
set block [ord::get_db_block]

set channel [open $::env(TRY_LOG)]
set text [read $channel]
close $channel
set pins {}
foreach { match pin } [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
  lappend pins $pin
}
set pins [lsort -unique $pins]

set cleared_pins {}
set widened_pins {}
if { [file exists $::env(CLEARED_PINS)] } {
  set channel [open $::env(CLEARED_PINS)]
  foreach line [split [read $channel] \n] {
    lassign $line kind pin
    if { $kind eq "cleared" } {
      lappend cleared_pins $pin
    } elseif { $kind eq "widened" } {
      lappend widened_pins $pin
    }
  }
  close $channel
}

# Whether a wire has a segment or via within the window. Its bounding box is
# out of reach from Tcl, so its paths are decoded point by point.
proc wire_reaches { wire x_min y_min x_max y_max } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      return 0
    }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
      set previous {}
      continue
    }
    if { $op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT && $op != $odb::dbWireDecoder_JUNCTION } {
      continue
    }
    set point [lrange [$decoder getPoint] 0 1]
    if { $op == $odb::dbWireDecoder_JUNCTION || $previous eq {} } {
      set previous $point
    }
    lassign $previous x1 y1
    lassign $point x2 y2
    set previous $point
    if { min($x1, $x2) <= $x_max && max($x1, $x2) >= $x_min && min($y1, $y2) <= $y_max && max($y1, $y2) >= $y_min } {
      return 1
    }
  }
}

proc pin_cell { block pin } {
  # The log writes names as the database holds them, with escaped brackets;
  # a name without them is tried as well.
  set inst [$block findInst [file dirname $pin]]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {\\ ""} [file dirname $pin]]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 63 "The ECO route named pin $pin of no cell in the database."
  }
  return $inst
}

set new_pins {}
set again_pins {}
foreach pin $pins {
  if { $pin ni $cleared_pins } {
    lappend new_pins $pin
  } elseif { $pin ni $widened_pins } {
    lappend again_pins $pin
  }
}
if { [llength $new_pins] + [llength $again_pins] == 0 } {
  utl::error FLW 60 "The failed ECO route named no new pin to clear, see $::env(TRY_LOG)."
}

set cleared 0
foreach pin $new_pins {
  foreach iterm [[pin_cell $block $pin] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
set halo [$block micronsToDbu 1.0]
foreach pin $again_pins {
  set cell [[pin_cell $block $pin] getBBox]
  set x_min [expr { [$cell xMin] - $halo }]
  set y_min [expr { [$cell yMin] - $halo }]
  set x_max [expr { [$cell xMax] + $halo }]
  set y_max [expr { [$cell yMax] + $halo }]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" || [$net getSigType] in { POWER GROUND } } {
      continue
    }
    if { [wire_reaches $wire $x_min $y_min $x_max $y_max] } {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}

set channel [open $::env(CLEARED_PINS) a]
foreach pin $new_pins {
  puts $channel [list cleared $pin]
}
foreach pin $again_pins {
  puts $channel [list widened $pin]
}
close $channel
puts "ECO cleared $cleared nets at [join [concat $new_pins $again_pins] {, }]"
write_db $::env(OUT)

source [file join [file dirname [info script]] route_common.tcl]

# ECO DETAILED ROUTE
# Routes again the nets whose wires the ECO stage took away, on the routed
# database with its other wires in place. It runs with jemalloc, as the
# detailed route does: under the C allocator the router took 48 GB and 16 GB
# of swap within a fifth of its first pass (run 020), and with that allocator
# held to two arenas it ran 7 minutes in pin access without finishing it.
read_db $::env(IN)
set block [ord::get_db_block]
set_routing_layers -signal $::routing_layers(signal) -clock $::routing_layers(clock)

set reroute [block_figure eco_reroute]
if { $reroute eq "" } {
  utl::error FLW 62 "The ECO database holds no reroute flag."
}

# The router can stop on a pin without an access point (DRT-1231) on a net that
# the edits did not touch; the error's text names no pin, so the pins come
# from the stage's log. Every net of those pins' cells loses its wires, and
# the route runs again. A pin named again is blocked by other nets' wires
# (run 020's ECO route stopped twice on one flop's SE, with no cell within
# 3 um changed by the edits), so every net whose wires reach within 1 um of
# its cell loses them as well. The route is tried at most four times.
set route_args [list -output_drc [report_path eco_drc.rpt] -verbose 1]
if { [info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne "" } {
  lappend route_args -droute_end_iter $::env(DRT_END_ITER)
}
set log [file join [file dirname $::env(OUT)] eco_route.log]
proc log_size { log } {
  return [expr { [file exists $log] ? [file size $log] : 0 }]
}

# Pins named since the log had offset bytes
proc pins_without_access { log offset } {
  if { ![file exists $log] } {
    return {}
  }
  set channel [open $log]
  seek $channel $offset
  set text [read $channel]
  close $channel
  set pins {}
  foreach { match pin } [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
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

proc clear_nets_near { block inst halo } {
  set cell [$inst getBBox]
  set x_min [expr { [$cell xMin] - $halo }]
  set y_min [expr { [$cell yMin] - $halo }]
  set x_max [expr { [$cell xMax] + $halo }]
  set y_max [expr { [$cell yMax] + $halo }]
  set cleared 0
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
  return $cleared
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

if { $reroute } {
  set cleared_pins {}
  set widened_pins {}
  set attempt 0
  set offset [log_size $log]
  while { [catch { detailed_route {*}$route_args } message] } {
    incr attempt
    puts "ECO detailed route stopped: $message"
    set pins [pins_without_access $log $offset]
    set new_pins {}
    set again_pins {}
    foreach pin $pins {
      if { $pin ni $cleared_pins } {
        lappend new_pins $pin
      } elseif { $pin ni $widened_pins } {
        lappend again_pins $pin
      }
    }
    if { $attempt > 4 || [llength $new_pins] + [llength $again_pins] == 0 } {
      utl::error FLW 60 "The ECO route stopped and named no new pin to clear."
    }
    set cleared 0
    foreach pin $new_pins {
      lappend cleared_pins $pin
      foreach iterm [[pin_cell $block $pin] getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    foreach pin $again_pins {
      lappend widened_pins $pin
      incr cleared [clear_nets_near $block [pin_cell $block $pin] [$block micronsToDbu 1.0]]
    }
    puts "ECO cleared $cleared nets at [join [concat $new_pins $again_pins] {, }], routing again"
    flush stdout
    set offset [log_size $log]
  }
  puts "ECO detailed route done after [elapsed]"
  set channel [open [report_path eco_drc.rpt]]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  set_block_figure drt_violations $violations
} else {
  puts "ECO no net changed, so the detailed route stands as it is"
}
puts "ECO [expr { int([block_figure drt_violations]) }] router violations"

set open_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    incr open_nets
  }
}
puts "ECO $open_nets signal nets without wires"

write_db $::env(OUT)
puts "ECO route done after [elapsed]"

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
# the route runs again, at most three times.
set route_args [list -output_drc [report_path eco_drc.rpt] -verbose 1]
if { [info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne "" } {
  lappend route_args -droute_end_iter $::env(DRT_END_ITER)
}
set log [file join [file dirname $::env(OUT)] eco_route.log]
proc pins_without_access { log } {
  if { ![file exists $log] } {
    return {}
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set pins {}
  foreach { match pin } [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
if { $reroute } {
  set cleared_pins {}
  set attempt 0
  while { [catch { detailed_route {*}$route_args } message] } {
    incr attempt
    puts "ECO detailed route stopped: $message"
    set pins [pins_without_access $log]
    set new_pins {}
    foreach pin $pins {
      if { $pin ni $cleared_pins } {
        lappend new_pins $pin
      }
    }
    if { $attempt > 3 || [llength $new_pins] == 0 } {
      utl::error FLW 60 "The ECO route stopped and named no new pin to clear."
    }
    set cleared 0
    foreach pin $new_pins {
      lappend cleared_pins $pin
      # The log writes names as the database holds them, with escaped
      # brackets; a name without them is tried as well.
      set inst [$block findInst [file dirname $pin]]
      if { $inst eq "NULL" } {
        set inst [$block findInst [string map {\\ ""} [file dirname $pin]]]
      }
      if { $inst eq "NULL" } {
        utl::error FLW 63 "The ECO route named pin $pin of no cell in the database."
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    puts "ECO cleared $cleared nets of the cells of [join $new_pins {, }], routing again"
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

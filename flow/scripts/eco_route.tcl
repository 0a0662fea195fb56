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
# the edits did not touch. That net's wires and its cell's nets go too, and the
# route runs once more.
set route_args [list -output_drc [report_path eco_drc.rpt] -verbose 1]
if { [info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne "" } {
  lappend route_args -droute_end_iter $::env(DRT_END_ITER)
}
if { $reroute } {
  if { [catch { detailed_route {*}$route_args } message] } {
    puts "ECO detailed route stopped: $message"
    set cleared 0
    foreach { match inst_name } [regexp -all -inline {([^\s/]+(?:/[^\s/]+)*)/[A-Za-z0-9_]+} $message] {
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    if { $cleared == 0 } {
      utl::error FLW 60 "The ECO route stopped and named no cell to clear."
    }
    puts "ECO cleared $cleared nets, routing again"
    detailed_route {*}$route_args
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

source [file join [file dirname [info script]] route_common.tcl]

# ECO DETAILED ROUTE, ONE TRY
# Routes again the nets whose wires the ECO stage took away, on the routed
# database with its other wires in place. eco_route.sh runs each try in a
# process of its own on a database read afresh: in run 021, tries that
# followed a failed detailed_route in the same process carried the router's
# state over, and the fourth try ended with 7,318 violations where the whole
# route had left 17.
read_db $::env(IN)
set block [ord::get_db_block]
set_routing_layers -signal $::routing_layers(signal) -clock $::routing_layers(clock)

set reroute [block_figure eco_reroute]
if { $reroute eq "" } {
  utl::error FLW 62 "The ECO database holds no reroute flag."
}

if { $reroute } {
  set route_args [list -output_drc [report_path eco_drc.rpt] -verbose 1]
  if { [info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne "" } {
    lappend route_args -droute_end_iter $::env(DRT_END_ITER)
  }
  detailed_route {*}$route_args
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

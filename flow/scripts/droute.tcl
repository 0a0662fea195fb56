source [file join [file dirname [info script]] route_common.tcl]

read_db $::env(IN)
set block [ord::get_db_block]
set_routing_layers -signal $::routing_layers(signal) -clock $::routing_layers(clock)

# Detailed routing starts only from a clean global route.
set overflow [block_figure grt_overflow_tiles]
if { $overflow eq "" || ![grt::have_routes] } {
  utl::error FLW 50 "The input has no global route."
}
if { $overflow > 0 } {
  utl::error FLW 51 "The global route overflows in [expr { int($overflow) }] tiles."
}

# Router violations in a report of detailed_route
proc drc_count { report } {
  if { ![file exists $report] } {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# DETAILED ROUTE
set route_args [list -output_drc [report_path droute_drc.rpt] -output_maze [report_path maze.log] -verbose 1]
if { [info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne "" } {
  lappend route_args -droute_end_iter $::env(DRT_END_ITER)
  puts "DRT passes end after iteration $::env(DRT_END_ITER)"
}
detailed_route {*}$route_args
puts "DRT detailed route done after [elapsed]"

set violations [drc_count [report_path droute_drc.rpt]]
set_block_figure drt_violations $violations
puts "DRT $violations router violations"

check_antennas -report_file [report_path antennas.rpt]
set open_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    incr open_nets
  }
}
puts "DRT $open_nets signal nets without wires"

write_db $::env(OUT)
puts "DRT done after [elapsed]"

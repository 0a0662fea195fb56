source [file join [file dirname [info script]] route_common.tcl]

load_corners
read_constraints 1
set block [ord::get_db_block]
# LAYER ADJUSTMENTS
# With 0.25 on every layer, M2 and M3 carried 53% and 52% of their derated
# tracks and M7 6% (run 016), and seven in ten of the detailed router's
# violations after two passes lay on M2 and M3. Trial routes of run 016's tree
# database: 0.5 on M2, 0.4 on M3 and 0.2 above routed without overflow, with
# 29% less demand on M2 and 17% less on M3, 2% more wire and 11% more vias;
# 0.65, 0.5 and 0.15 above, and 0.6, 0.45, 0.25 on M4 and 0.15 above, still
# overflowed after 30 rounds.
foreach { layer adjustment } { M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2 M7 0.2 } {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflowed tiles of the last route, from its congestion report. The router
# writes the report only when the route overflows, so reports of an earlier run
# are removed first.
foreach old_report [glob -nocomplain [report_path congestion*.rpt]] {
  file delete $old_report
}

proc overflow_tiles { report } {
  if { ![file exists $report] } {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# TIE FANOUT
# Synthesis left one TIELO in the scanner driving 41 register D pins and an
# AO222 input over 158 um of placement, and no repair reaches a tie net: run
# 031's sign-off read up to 0.51 ns of slew at its far loads against 0.32 at
# every corner. Before the first route, every load of a TIELO gets a tie cell
# of its own beside it, and the new cells are legalised (on run 031's tree
# database: 42 ties, at most 1.3 um of displacement). The TIEHI cells drive
# only the write masks of their own staging macro, within 9 um, and stay.
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
detailed_placement
puts "GRT tie cells after the split: [llength [get_cells -hier -filter {ref_name =~ TIE*}]]"

# CLOCK NET RULES
# The tree builder gives 3,649 clock nets a non-default rule, and with them the
# first route stopped with GRT-0229 (a vertical edge used 3,610 against a limit
# of 3,400). The clock nets route on the default rule.
set ndr_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "GRT $ndr_nets nets taken off their non-default rule"

# GLOBAL ROUTE
# Every route is resistance aware. Without it the router took three upper
# nets of the core_clk tree round the scanner (clknet_5_9_0: 120 um of wire
# to a sink 22 um from its driver), their sinks' slews rose from 52 to 227 ps
# against the estimate, and registers behind them were clocked up to 100 ps
# late. On run 022's tree database the first route then read -152.6 ps of
# setup and -62.8 ps of hold before repair, and -80.4 and -15.9 ps with it.
global_route -congestion_iterations 30 -allow_congestion -resistance_aware -verbose \
  -congestion_report_file [report_path congestion_first.rpt]
puts "GRT first route done after [elapsed], [overflow_tiles [report_path congestion_first.rpt]] tiles overflowed"
estimate_parasitics -global_routing
hold_test_pins 1
report_stage_timing "GRT before repair" grt_before_repair.rpt

# REPAIR
# Slew, capacitance and hold are repaired on placement parasitics and setup on
# the routes: on the routes' parasitics repair_design took 20 to 39 minutes,
# and hold repair had not finished its first pass over 1,694 endpoints after
# 35 minutes (run 012). The router follows those repairs incrementally from
# before they start: started after repair_design, it crashed on the new
# buffers' nets in detailed placement (run 012). The scan enable's tree is
# repaired with the test pins free.
hold_test_pins 0
global_route -start_incremental -resistance_aware
estimate_parasitics -placement
repair_design
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware \
  -congestion_report_file [report_path congestion_repair_design.rpt]
puts "GRT repair_design done after [elapsed]"

# ROUTED PARASITICS
# Setup and hold are repaired on the routes' parasitics, written once as SPEF
# and read for both corners; the nets that repair changes are estimated from
# placement. Hold repaired on placement parasitics left -81.8 ps on the routes
# (run 013): a leaf clock net routes on the signal layers, around the SRAMs,
# and the registers behind one that crossed the third bank were clocked 133 ps
# later than estimated. Estimated afresh, the routes' parasitics are redone
# by the router after every move, which kept hold repair from finishing a
# pass in 35 minutes (run 012).
set routed_spef [report_path grt_routes.spef]
estimate_parasitics -global_routing -spef_file $routed_spef
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# The estimate writes one file a corner, named after the corner.
foreach corner { slow fast } {
  read_spef -corner $corner "[file rootname $routed_spef]_$corner.spef"
}
hold_test_pins 1
report_stage_timing "GRT routes after repair_design" grt_after_repair_design.rpt

global_route -start_incremental -resistance_aware
# Slew and capacitance again, on the routes: the repair on placement
# parasitics above found 2 slew misses where the routes then showed 810, the
# scan enable's nets to the clock gates among them (669 ps at the typical
# corner after detailed routing, run 016). The test pins are free, so that
# the scan enable's tree is repaired too. On run 016's global route this took
# 2 minutes and left 17 of 1,379 slew misses; the margin is for the detailed
# route, which the extraction reads as longer.
hold_test_pins 0
repair_design -slew_margin 10 -cap_margin 10
hold_test_pins 1
puts "GRT repair_design on the routes done after [elapsed]"
report_stage_timing "GRT routes after the second repair_design" grt_after_repair_design2.rpt

# Drive on the worst paths first (see strengthen_worst_paths), then setup
# without buffer removal and capped, as in the clock tree stage
puts "GRT [strengthen_worst_paths 100.0 200 -scenes slow] cells on the worst paths take a stronger drive"
estimate_parasitics -placement
foreach corner { slow fast } {
  read_spef -corner $corner "[file rootname $routed_spef]_$corner.spef"
}
repair_timing -setup -setup_margin [margin_ui $::guard_band(grt)] -repair_tns 100 -skip_buffer_removal \
  -max_iterations 300
puts "GRT setup repair done after [elapsed]"

# Hold repair may not cut into setup here either (see the clock tree stage);
# what it leaves goes to the routed ECO, whose hold repair may.
hold_test_pins 0
repair_hold -hold_margin [margin_ui 0.010]
puts "GRT hold repair done after [elapsed], [rsz::hold_buffer_count] hold buffers"
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware \
  -congestion_report_file [report_path congestion.rpt]
foreach corner { slow fast } {
  file delete "[file rootname $routed_spef]_$corner.spef"
}
estimate_parasitics -global_routing
check_placement -verbose
puts "GRT incremental route done after [elapsed]"

# VT SWAP ON THE NEW ROUTES
# Setup repair reads the nets that it changes as placement estimates until
# the router redoes them, so the incremental route showed core_clk worse than
# repair's own view (run 018: -23.4 ps in repair, -105.2 ps on the new
# routes). The stage's SLVT plan is spent here: a swap to a cell's SLVT twin
# keeps its footprint and pins, so it needs neither legalization nor new
# routes, and it is timed on the routes as they stand. Hold at the fast
# corner is reported after it.
hold_test_pins 1
report_stage_timing "GRT before the VT swap" grt_before_vt_swap.rpt
slvt_by_plan grt [margin_ui $::guard_band(grt)] -scenes slow
estimate_parasitics -global_routing
puts "GRT VT swap on the new routes done after [elapsed]"

# ANTENNAS
# ASAP7's technology LEF has no antenna rules, so this repairs only if a later
# kit brings some.
set antenna_nets [check_antennas -report_file [report_path antennas.rpt]]
if { $antenna_nets > 0 } {
  repair_antennas -iterations 5 -ratio_margin 30
  set antenna_nets [check_antennas -report_file [report_path antennas.rpt]]
}
puts "GRT $antenna_nets nets break antenna rules"

# REPORTS
estimate_parasitics -global_routing
hold_test_pins 1
report_stage_timing GRT grt_timing.rpt
report_worst_paths grt_paths.rpt
hold_test_pins 0
puts "GRT worst hold slack with the test pins free"
report_worst_slack -min
report_cells GRT

set overflow [overflow_tiles [report_path congestion.rpt]]
set_block_figure grt_overflow_tiles $overflow
puts "GRT $overflow tiles overflowed"

write_db $::env(OUT)
puts "GRT done after [elapsed]"

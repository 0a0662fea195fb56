source [file join [file dirname [info script]] stage_common.tcl]

load_stage slow
source $::layer_rc_script
read_sdc $::sdc(func)
set_dont_use $::dont_use
set_dont_use $::slvt_cells
set_routing_layers -signal $::routing_layers(signal) -clock $::routing_layers(clock)
set_global_routing_layer_adjustment $::routing_layers(signal) 0.25

set block [ord::get_db_block]
set start [clock seconds]
proc elapsed { } {
  global start
  return [format "%.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]
}
set domains [register_domains]

# REPAIR
# Placement closes setup in functional mode. Shift runs at a tenth of the clock
# rate, so scan_en and scan_mode are held at 0, whatever the platform leaves
# free, except while repair_design builds the scan enable's buffer tree.
# repair_design reads wire parasitics only once they are estimated: without
# them it saw pin loads alone and left the reset net of core_clk (17 loads over
# 246 x 189 um) unbuffered, 1.5 ns of slew after the clock tree (run 012).
buffer_ports

# CLOCK GATES
lassign [split_clock_gates] gate_count copies
puts "PLACE $gate_count clock gates, $copies copies added, each gate at the middle of its loads"
model_gate_latency

# SCAN ENABLE TREE
# The scan enable reaches about 29,000 flops and every clock gate. Left to
# repair_design it became a chain of up to 30 BUFx24 (1.6 ns from the port,
# run 021), and each later stage that added a gate copy or moved a flop had to
# repair it again. It is built here as a tree of depth four or five, with
# BUFx4 leaves for at most 24 pins that lie together and BUFx8 and BUFx12f
# above, ten to a buffer.
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if { [llength $port_loads] == 1 && [[[lindex $port_loads 0] getMTerm] getName] eq "A" } {
  set scan_enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
lassign [buffer_tree $scan_enable 24 10 {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} scan_en_tree] \
  tree_buffers tree_levels
puts "PLACE scan enable tree: $tree_buffers buffers in $tree_levels levels on [$scan_enable getName]"

# HIGH-FANOUT NETS
# Left to repair_design, a signal net of many loads became a chain: reorder's
# check_tag[0] reached its compare logic through 21 BUFx12f in series (330 ps,
# the tree stage's worst path in run 024). Every other signal net of more
# than high_fanout loads gets a tree as the scan enable does.
set high_fanout 48
set fanout_trees 0
set fanout_buffers 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || $net eq $scan_enable } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  set driver [leaf_driver $net]
  if { $loads <= $high_fanout || ($driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]) } {
    continue
  }
  lassign [buffer_tree $net 16 8 {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} fanout_tree_$fanout_trees] added levels
  incr fanout_trees
  incr fanout_buffers $added
}
puts "PLACE $fanout_trees nets of more than $high_fanout loads get trees of $fanout_buffers buffers"
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
estimate_parasitics -placement
# Setup against the placement guard band, in the session's time unit. The
# netlist comes from global placement without any repair, so LVT repair goes
# first and the SLVT plan is spent on what it leaves: spent first, it went to
# paths that buffering would have mended, and repair without SLVT then ended
# at -78 ps on run 021's global placement (+10.5 ps with SLVT free).
set margin [sta::time_sta_ui [expr { $::guard_band(place) * 1e-9 }]]
puts "PLACE [strengthen_worst_paths 100.0 200] cells on the worst paths take a stronger drive"
# The swaps went through the database, so the estimate is made again
# (EST-0104 in repair otherwise).
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin -repair_tns 100
puts "PLACE LVT repair done after [elapsed]"
slvt_by_plan place $margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin -repair_tns 100
puts "PLACE repair done after [elapsed]"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts "PLACE detailed placement done after [elapsed]"

# REPORTS
# Clocks are still ideal, with no latency at any register or macro.
set timing [open [report_path place_timing.rpt] w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set paths [find_timing_paths -path_group $clock_name -path_delay max -group_path_count 1]
  set slack [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : "none" }]
  foreach channel [list stdout $timing] {
    puts $channel [format "PLACE worst setup slack %-10s %s ps (slow corner, ideal clocks)" $clock_name $slack]
  }
}
close $timing
report_tns
report_wns

# Twenty worst paths over all groups
set worst [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack] 0 19]
set timing [open [report_path place_timing.rpt] a]
foreach path $worst {
  puts $timing [format "%10.1f  %-50s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $timing
sta::redirect_file_begin [report_path place_paths.rpt]
sta::report_path_ends $worst
sta::redirect_file_end

report_design_area
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  foreach pattern $::slvt_cells {
    if { [string match $pattern [$master getName]] } {
      incr slvt
      break
    }
  }
}
puts [format "PLACE SLVT %d of %d cells (%.1f%%, cap %.0f%%)" $slvt $cells \
  [expr { 100.0 * $slvt / $cells }] [expr { 100 * $::slvt_cap }]]

set flop_colors [dict create]
dict for { name clock } $domains {
  dict set flop_colors $name $clock
}
write_layout_png [report_path place.png] 640 $flop_colors

write_db $::env(OUT)

# CONGESTION
# A short global route over the saved placement; its guides are not kept. The
# clock nets have no tree yet, so nets of high fanout are left out.
global_route -congestion_iterations 5 -allow_congestion -skip_large_fanout_nets 500 -verbose \
  -congestion_report_file [report_path place_congestion.rpt]
puts "PLACE congestion estimate done after [elapsed]"

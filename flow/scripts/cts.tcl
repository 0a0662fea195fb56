source [file join [file dirname [info script]] route_common.tcl]

load_corners
read_constraints 0
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5, which
# has 19, so the builder and repair see the trunk as it will be routed.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The builder puts every SRAM of a clock net on a macro tree of its own, which
# clocks them well ahead of the flops beside them, and hold repair then pays for
# the skew. An SRAM that shares its clock net with registers leaves the net for
# the build and joins the leaf net of the nearest register afterwards.
set register_nets [dict create]
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] || [is_plain_flop $inst] } {
    set net [[$inst findITerm CLK] getNet]
    if { $net ne "NULL" } {
      dict set register_nets [$net getName] 1
    }
  }
}
set detached {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![sta::is_clock [sta::find_pin [$iterm getName]]] } {
      continue
    }
    if { [dict exists $register_nets [$net getName]] } {
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    } else {
      puts "CTS [$iterm getName] stays on [$net getName], which clocks no register"
    }
  }
}
puts "CTS [llength $detached] macro clock pins detached for the build"

# TREE
# The builder's dummy loads fail to find their layout with two corners loaded
# (CTS-0118), so the tree goes without them. The long-wire repair after the
# build picks its own buffers, so SLVT is barred until the tree stands: it put
# two SLVT buffers on clock nets otherwise.
set_dont_use $::slvt_cells
repair_clock_inverters
clock_tree_synthesis -buf_list $::clock_cells -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
unset_dont_use $::slvt_cells
set_dont_use $::dont_use
puts "CTS tree built after [elapsed]"

# Root of a clock net, up through the buffers of the tree and of its repair
proc is_buffer { master_name } {
  if { ![info exists ::buffer_masters($master_name)] } {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    set ::buffer_masters($master_name) [expr { $cell ne "" && [get_property $cell is_buffer] }]
  }
  return $::buffer_masters($master_name)
}

proc clock_root { net } {
  while { 1 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![is_buffer [[$driver getMaster] getName]] } {
      return [$net getName]
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "NULL" } {
      return [$net getName]
    }
    set net $input
  }
}

# Leaf nets under each root, with their registers' positions
set leaves [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] && ![is_plain_flop $inst] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $roots $name] } {
    dict set roots $name [clock_root $net]
  }
  dict lappend leaves [dict get $roots $name] [list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $net]
}
dict for { root registers } $leaves {
  if { [llength $registers] >= 100 } {
    puts "CTS root $root clocks [llength $registers] registers"
  }
}

set unplaced 0
foreach entry $detached {
  lassign $entry iterm root_name
  set pin [$iterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set best "NULL"
  set best_distance inf
  if { [dict exists $leaves $root_name] } {
    foreach leaf [dict get $leaves $root_name] {
      lassign $leaf leaf_x leaf_y net
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $net
      }
    }
  }
  if { $best eq "NULL" } {
    set best [$block findNet $root_name]
    set best_distance 0
    incr unplaced
  }
  $iterm connect $best
  puts [format "CTS %-50s on %-40s register %.1f um away" [$iterm getName] [$best getName] [um $best_distance]]
}
if { $unplaced > 0 } {
  utl::warn FLW 45 "$unplaced macro clock pins found no register leaf and went back to their root net."
}

# SDC AGAIN
# Clocks propagate from here, and the port budgets move to the mean register
# arrival of the tree.
read_constraints 1
hold_test_pins 1
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -scenes slow
report_stage_timing "CTS before repair" cts_before_repair.rpt
puts "CTS timed after [elapsed]"

# DETAILED PLACEMENT
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Buffer removal is left out: for every candidate it sums the area of the
# whole design (RepairDesign::init), which kept an uncapped repair of the
# 7,300 failing endpoints from finishing its first 100 moves in 30 minutes.
# The repair stays capped while setup is missed in the RTL.
repair_timing -setup -setup_margin [margin_ui $::guard_band(cts)] -repair_tns 100 -skip_buffer_removal \
  -max_iterations 300
puts "CTS setup repair done after [elapsed]"

# HOLD REPAIR
# Hold buffers stay LVT, so SLVT is barred while hold is repaired. Setup is
# already missed on paths that the RTL still has to fix, so hold repair may
# cut into it.
hold_test_pins 0
set_dont_use $::slvt_cells
repair_timing -hold -hold_margin [margin_ui 0.010] -allow_setup_violations
unset_dont_use $::slvt_cells
set_dont_use $::dont_use
puts "CTS hold repair done after [elapsed], [rsz::hold_buffer_count] hold buffers"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts "CTS detailed placement done after [elapsed]"

# REPORTS
hold_test_pins 1
report_stage_timing CTS cts_timing.rpt
report_worst_paths cts_paths.rpt
hold_test_pins 0
puts "CTS worst hold slack with the test pins free"
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold
report_cells CTS

set clock_buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::clock_cells && [string match clkbuf* [$inst getName]] } {
    incr clock_buffers
  }
}
puts "CTS $clock_buffers clock buffers"

write_db $::env(OUT)
puts "CTS done after [elapsed]"

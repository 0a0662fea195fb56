source [file join [file dirname [info script]] route_common.tcl]

load_corners
read_constraints 1
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The extraction step's SPEF serves both corners, since the kit has one rule
# set. Each corner reads it on its own, so hold at the fast corner sees it too.
# Repair estimates the nets that it changes from placement: the routed
# database's global routes no longer reach every pin (RSZ-0074).
estimate_parasitics -placement
foreach corner { slow fast } {
  read_spef -corner $corner [file rootname $::env(IN)].spef
}

source [file join [file dirname [info script]] eco_common.tcl]

hold_test_pins 1
report_stage_timing "ECO before" eco_before.rpt
lassign [count_misses] setup_misses hold_misses drv_misses
puts "ECO misses before: $setup_misses setup endpoints, $hold_misses hold endpoints, $drv_misses slew or load pins"

# An ECO mends the last few misses. Misses of a kind past this count belong to
# the RTL or an earlier stage, so the ECO leaves them and says so: every
# change here costs a detailed route of the whole block (about 40 minutes).
set eco_limit 200
foreach { kind misses } [list setup $setup_misses hold $hold_misses drv $drv_misses] {
  set fix_$kind [expr { $misses > 0 && $misses <= $eco_limit }]
  if { $misses > $eco_limit } {
    puts "ECO $misses $kind misses, more than the $eco_limit an ECO takes on: $kind is left as it is"
  }
}
# Past the limit, setup still takes swaps to the SLVT twin alone: they keep
# every footprint and pin, so they reroute nothing.
set swap_only [expr { $setup_misses > $eco_limit }]
if { $swap_only } {
  puts "ECO setup takes Vt swaps only"
}

# An ECO mends timing on a finished route. While the router has left more
# violations than this, the route is not finished: the wires that its next
# passes move change the timing that an ECO would mend, and every edit here
# reroutes the whole block. The ECO then leaves timing as it is and says so.
set route_limit 1000
set route_violations [block_figure drt_violations]
if { $route_violations eq "" } {
  utl::error FLW 61 "The routed database holds no router violation count."
}
if { $route_violations > $route_limit } {
  puts "ECO [expr { int($route_violations) }] router violations, more than the $route_limit of a finished route: timing is left as it is"
  set fix_setup 0
  set fix_hold 0
  set fix_drv 0
  set swap_only 0
}

# ECO_EDITS = 0 leaves the routed database as it is, for a run whose ECO
# route cannot finish (see the Makefile).
if { [info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne "" && !$::env(ECO_EDITS) } {
  puts "ECO edits are off (ECO_EDITS=0): timing is left as it is"
  set fix_setup 0
  set fix_hold 0
  set fix_drv 0
  set swap_only 0
}

if { !$fix_setup && !$fix_hold && !$fix_drv && !$swap_only } {
  puts "ECO nothing to fix"
  set_block_figure eco_reroute 0
  write_db $::env(OUT)
  puts "ECO done after [elapsed]"
  exit
}

# SNAPSHOT
# Masters, places and pins before the edits, to find the nets to route again
proc snapshot { } {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  return [lsort $pins]
}
set cells_before [snapshot]
set pins_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# EDITS
remove_fillers
global_route -start_incremental
if { $fix_drv } {
  repair_design
}
# Setup takes Vt swaps first: a cell's SLVT twin has its footprint and pins,
# so the swap moves no cell and reroutes no net (see below).
if { $fix_setup } {
  hold_test_pins 1
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence "vt_swap,sizeup,swap"
} elseif { $swap_only } {
  hold_test_pins 1
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_last_gasp
}
# Faster cells can break hold, so hold is counted again after setup.
if { $fix_setup || $swap_only } {
  lassign [count_misses] - hold_misses -
  set fix_hold [expr { $hold_misses > 0 && $hold_misses <= $eco_limit }]
  puts "ECO $hold_misses hold endpoints after the setup edits"
}
if { $fix_hold } {
  hold_test_pins 0
  set_dont_use $::slvt_cells
  repair_timing -hold -hold_margin 0 -allow_setup_violations
  unset_dont_use $::slvt_cells
  set_dont_use $::dont_use
}
puts "ECO edits done after [elapsed]"

# Only new and resized cells move, unless they find no room that way.
set locked {}
# A cell swapped to another Vt of itself keeps its footprint and pins (the
# kit's LVT and SLVT layouts differ only in their Vt layer), so it counts as
# unchanged here and below.
proc footprint { master_name } {
  return [regsub {_ASAP7_75t_(L|SL|R)$} $master_name ""]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name]
    && [footprint [lindex [dict get $cells_before $name] 0]] eq [footprint [[$inst getMaster] getName]]
    && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set placed [expr { ![catch { detailed_placement }] }]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if { !$placed } {
  puts "ECO the new and resized cells found no room between the others, so every cell may move"
  detailed_placement
}
check_placement -verbose

# Nets whose pins changed, or whose cells are new, resized or moved
set touched [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] } {
    lassign [dict get $cells_before $name] master_before location_before orient_before
    if { [footprint $master_before] eq [footprint [[$inst getMaster] getName]]
      && $location_before eq [$inst getLocation] && $orient_before eq [$inst getOrient] } {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
      dict set touched [$net getName] $net
    }
  }
}
dict for { name net } $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file [report_path eco_congestion.rpt]
puts "ECO incremental global route done after [elapsed]"
# The detailed route of the changed nets is a stage of its own (eco_route),
# since the router needs jemalloc and the timer here the C allocator.
set reroute [expr { [dict size $touched] > 0 }]
set_block_figure eco_reroute $reroute
if { !$reroute } {
  puts "ECO no net changed, so the detailed route stands as it is"
}
write_db $::env(OUT)
puts "ECO done after [elapsed]"

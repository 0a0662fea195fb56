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

# Hold is mended with 10 ps to spare: run 020's worst hold at the fast corner
# read -2.8 ps here and -6.4 ps in sign-off's timing of the same database, and
# run 031's scan_in[2] path to a context-store register read +5.0 ps here
# after a repair with 5 ps to spare and -1.7 ps in sign-off's timing. Failing
# endpoints decide whether the ECO takes hold on, and every endpoint under the
# margin is then repaired.
set hold_margin 0.010
set hold_short [lindex [count_misses $hold_margin] 1]
puts "ECO $hold_short hold endpoints under [expr { $hold_margin * 1000 }] ps"

# An ECO mends the last few misses. Misses of a kind past this count belong to
# the RTL or an earlier stage, so the ECO leaves them and says so. The counts
# are of endpoints and pins, which a few registers and nets make up: in run
# 020, 126 of 164 failing endpoints started at one register and one net
# drove 47 of the slew pins, and run 021's route read 214 and 269.
set eco_limit 1000
foreach { kind misses } [list setup $setup_misses hold $hold_misses drv $drv_misses] {
  set fix_$kind [expr { $misses > 0 && $misses <= $eco_limit }]
  if { $misses > $eco_limit } {
    puts "ECO $misses $kind misses, more than the $eco_limit an ECO takes on: $kind is left as it is"
  }
}
set fix_hold [expr { $hold_short > 0 && $hold_misses <= $eco_limit }]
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

# ROUTER VIOLATIONS
# The nets named in the detailed route's last violations lose their wires, so
# that the ECO route takes them again: run 020 kept an M2 short and three
# end-of-line keep-outs at one spot through five passes.
proc violation_nets { report } {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach { match sources } [regexp -all -line -inline {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      if { ![regexp {^net:(.+)$} $source - name] } {
        continue
      }
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
set route_nets [dict create]
if { $route_violations > 0 && $route_violations <= $eco_limit
  && !([info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne "" && !$::env(ECO_EDITS)) } {
  set route_nets [violation_nets $::env(ROUTE_DRC)]
  puts "ECO [dict size $route_nets] nets in the [expr { int($route_violations) }] router violations are routed again"
}

if { !$fix_setup && !$fix_hold && !$fix_drv && !$swap_only && [dict size $route_nets] == 0 } {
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

# USEFUL SKEW
# The tree stage gives each leaf's free registers delay buffers until their
# mean arrival meets the gated registers' median. A free register that
# launches into a branch that arrives earlier then launches late: in run 020,
# 126 of the 164 failing endpoints started at lane 2's packer have_a, whose
# clock passed five delay buffers, and ended in pool 1's write words. Such a
# register takes its clock from one buffer further up its delay chain at a
# time, while its input paths keep skew_margin of setup and its output paths
# to data pins skew_margin of hold, and stops once its output paths have
# skew_margin of setup. A move that breaks either is undone. Delay buffers
# left without a load are removed.
set skew_margin 10.0
set skew_limit 20

proc slack_ps { args } {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e6
  }
  return [expr { [sta::time_ui_sta [get_property [lindex $paths 0] slack]] * 1e12 }]
}

# Nets up a register's clock path through the tree stage's delay buffers,
# nearest first
proc free_delay_chain { inst } {
  set chain {}
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![string match free_delay_* [$driver getName]] } {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend chain $net
  }
  return $chain
}

# Setup into the register and out of it, and hold out of it to data pins.
# Hold on the scan path to the next register is left to the hold repair that
# follows, which mends it on that path alone.
proc register_slacks { name } {
  set setup_in [slack_ps -to [get_pins $name/D] -path_delay max -scenes slow]
  set setup_out [slack_ps -from [get_pins $name/CLK] -path_delay max -scenes slow]
  set hold_out 1e6
  foreach path [find_timing_paths -from [get_pins $name/CLK] -path_delay min -scenes fast \
    -group_path_count 50 -endpoint_path_count 1] {
    if { ![string match */SI [get_full_name [get_property $path endpoint]]] } {
      set hold_out [expr { [sta::time_ui_sta [get_property $path slack]] * 1e12 }]
      break
    }
  }
  return [list $setup_in $setup_out $hold_out]
}

proc useful_skew { margin limit } {
  hold_test_pins 1
  set starts [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
    set iterm [sta::sta_to_db_pin [get_property $path startpoint]]
    if { $iterm eq "NULL" || $iterm eq "" } {
      continue
    }
    set inst [$iterm getInst]
    if { ![is_scan_flop $inst] && ![is_plain_flop $inst] } {
      continue
    }
    dict incr starts [$inst getName]
  }
  set moved 0
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $starts]
  foreach { db_name count } [lrange $ranked 0 [expr { 2 * $limit - 1 }]] {
    set inst [[ord::get_db_block] findInst $db_name]
    set name [$inst getName]
    set chain [free_delay_chain $inst]
    lassign [register_slacks $name] setup_in setup_out hold_out
    set report [format "ECO skew %s (%d failing endpoints): setup in %.1f, out %.1f, hold out %.1f ps" \
      $name $count $setup_in $setup_out $hold_out]
    set clk [$inst findITerm CLK]
    set steps 0
    foreach net $chain {
      if { $setup_out >= $margin } {
        break
      }
      set previous [$clk getNet]
      $clk disconnect
      $clk connect $net
      lassign [register_slacks $name] new_in new_out new_hold
      if { $new_in < $margin || $new_hold < $margin } {
        $clk disconnect
        $clk connect $previous
        break
      }
      lassign [list $new_in $new_out $new_hold] setup_in setup_out hold_out
      incr steps
    }
    puts [format "%s; %d of %d delay buffers passed, then setup in %.1f, out %.1f, hold out %.1f ps" \
      $report $steps [llength $chain] $setup_in $setup_out $hold_out]
    if { $steps > 0 } {
      incr moved
    }
  }
  return $moved
}

# Delay buffers of the tree stage that drive nothing after the moves
proc remove_idle_delay_buffers { } {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [$block getInsts] {
      if { ![string match free_delay_* [$inst getName]] } {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if { $out ne "NULL" && [llength [$out getITerms]] > 1 } {
        continue
      }
      odb::dbInst_destroy $inst
      if { $out ne "NULL" } {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Each repair starts from the routed parasitics read afresh. The Vt swaps are
# not the resizer's own, so its first move after them stopped on EST-0104
# (inconsistent parasitics state), and after the setup repair the slew repair
# took its trees from global routes, which the routed database does not hold
# (RSZ-0074), both on run 025's route. A net that an earlier repair split, or
# whose pins it swapped, reads the SPEF of the net as routed (STA-1651 for
# each pin that moved), and the ECO report extracts the route afresh.
proc routed_parasitics { } {
  estimate_parasitics -placement
  foreach corner { slow fast } {
    read_spef -corner $corner [file rootname $::env(IN)].spef
  }
}

# EDITS
# Edits that keep every wire come first: a cell's SLVT twin has its footprint
# and pins, so the swap moves no cell and reroutes no net (see below). The
# stage's SLVT plan is spent on the failing paths, and only the misses left
# after it take edits that reroute.
remove_fillers
global_route -start_incremental -resistance_aware
if { $fix_setup || $swap_only } {
  hold_test_pins 1
  slvt_by_plan eco 0 -scenes slow
  lassign [count_misses] setup_misses - -
  set fix_setup [expr { $fix_setup && $setup_misses > 0 }]
  puts "ECO $setup_misses setup endpoints after the Vt swaps"
}
if { $fix_setup } {
  hold_test_pins 1
  set moved [useful_skew $skew_margin $skew_limit]
  puts "ECO $moved registers take their clock earlier, [remove_idle_delay_buffers] delay buffers removed"
  routed_parasitics
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence "sizeup,swap"
}
if { $fix_drv } {
  hold_test_pins 0
  routed_parasitics
  repair_design
  hold_test_pins 1
}
# Faster cells can break hold, so hold is counted again after setup.
if { $fix_setup || $swap_only } {
  lassign [count_misses] - hold_misses -
  set hold_short [lindex [count_misses $hold_margin] 1]
  set fix_hold [expr { $hold_short > 0 && $hold_misses <= $eco_limit }]
  puts "ECO $hold_misses hold endpoints after the setup edits, $hold_short under the margin"
}
if { $fix_hold } {
  hold_test_pins 0
  routed_parasitics
  repair_hold -hold_margin [margin_ui $hold_margin] -allow_setup_violations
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
set touched [dict merge $touched $route_nets]
dict for { name net } $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO [dict size $touched] nets to route again"
global_route -end_incremental -resistance_aware -congestion_report_file [report_path eco_congestion.rpt]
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

source [file join [file dirname [info script]] stage_common.tcl]

load_stage slow
read_sdc $::sdc(func)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc verdict { name passed detail } {
  global failures
  puts [format "FPCHECK %s  %-26s %s" [expr { $passed ? "PASS" : "FAIL" }] $name $detail]
  if { !$passed } {
    incr failures
  }
}

# OUTLINE AND UTILIZATION
set start_utilization [block_figure start_utilization]
verdict "start utilization" [expr { $start_utilization ne "" && abs($start_utilization - 0.52) <= 0.03 }] \
  [format "%.1f%% against 52%% +- 3" [expr { $start_utilization eq "" ? 0 : 100 * $start_utilization }]]

set aspect [expr { double([$core dx]) / [$core dy] }]
verdict "aspect ratio" [expr { abs($aspect - 1.4) <= 0.1 }] [format "%.2f against 1.4 +- 0.1" $aspect]

set placed_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr { $placed_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
puts [format "FPCHECK INFO  utilization now          %.1f%% of the core" \
  [expr { 100 * $placed_area / ([um [$core dx]] * [um [$core dy]]) }]]

# MACROS
set legal_orients { R0 MY MX R180 }
set bad {}
foreach inst $macros {
  if { [$inst getOrient] ni $legal_orients } {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
verdict "macro orientation" [expr { [llength $bad] == 0 }] \
  "[llength $macros] macros, allowed [join $legal_orients {, }] [join $bad {, }]"

set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED } || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend bad [$inst getName]
  }
  foreach other $macros {
    set obox [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
         && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict "macros fixed in the core" [expr { [llength $bad] == 0 }] [join $bad {, }]

# Free channel at each macro's pin edge
set required_channel { fakeram_256x128 12.0 fakeregfile_64x64 10.0 fakeram7_256x32 10.0 }
set bad {}
set narrowest 1e9
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x {}
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] eq "SIGNAL" } {
      set pin [$iterm getBBox]
      lappend pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      lappend pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    }
  }
  set pin_x [lsort -integer $pin_x]
  set pin_y [lsort -integer $pin_y]
  set distances [dict create \
    west [expr { [lindex $pin_x end] - [$box xMin] }] east [expr { [$box xMax] - [lindex $pin_x 0] }] \
    south [expr { [lindex $pin_y end] - [$box yMin] }] north [expr { [$box yMax] - [lindex $pin_y 0] }]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  switch $side {
    west { set channel [expr { [$box xMin] - [$core xMin] }] }
    east { set channel [expr { [$core xMax] - [$box xMax] }] }
    south { set channel [expr { [$box yMin] - [$core yMin] }] }
    north { set channel [expr { [$core yMax] - [$box yMax] }] }
  }
  foreach other $macros {
    set obox [$other getBBox]
    if { $other eq $inst } {
      continue
    }
    set beside_x [expr { [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax] }]
    set beside_y [expr { [$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax] }]
    if { $side eq "west" && $beside_x && [$obox xMax] <= [$box xMin] } {
      set channel [expr { min($channel, [$box xMin] - [$obox xMax]) }]
    } elseif { $side eq "east" && $beside_x && [$obox xMin] >= [$box xMax] } {
      set channel [expr { min($channel, [$obox xMin] - [$box xMax]) }]
    } elseif { $side eq "south" && $beside_y && [$obox yMax] <= [$box yMin] } {
      set channel [expr { min($channel, [$box yMin] - [$obox yMax]) }]
    } elseif { $side eq "north" && $beside_y && [$obox yMin] >= [$box yMax] } {
      set channel [expr { min($channel, [$obox yMin] - [$box yMax]) }]
    }
  }
  set need [dict get $required_channel [[$inst getMaster] getName]]
  set narrowest [expr { min($narrowest, [um $channel]) }]
  if { [um $channel] < $need } {
    lappend bad [format "%s pins %s channel %.1f um < %.1f" [$inst getName] $side [um $channel] $need]
  }
}
verdict "macro pin channels" [expr { [llength $bad] == 0 }] \
  "[format "narrowest %.1f um" $narrowest] [join $bad {, }]"

set halo [dbu 2.0]
set tolerance [dbu 0.01]
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr { [$box xMin] - $halo + $tolerance }] [expr { [$box yMin] - $halo + $tolerance }] \
    [expr { [$box xMax] + $halo - $tolerance }] [expr { [$box yMax] + $halo - $tolerance }] [$inst getName]]
}
set intruders 0
set example ""
foreach inst $cells {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1 name
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      incr intruders
      set example "[$inst getName] near $name"
    }
  }
}
verdict "macro keep-outs 2 um" [expr { $intruders == 0 }] "$intruders cells inside $example"

# Taps in every row piece
set taps_by_row [dict create]
foreach inst $cells {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set untapped 0
set worst 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps {}
  if { [dict exists $taps_by_row [$box yMin]] } {
    foreach tap [lsort -integer -index 0 [dict get $taps_by_row [$box yMin]]] {
      if { [lindex $tap 0] >= [$box xMin] && [lindex $tap 1] <= [$box xMax] } {
        lappend taps $tap
      }
    }
  }
  if { [llength $taps] == 0 } {
    incr untapped
    continue
  }
  set distance [expr { max([lindex $taps 0 0] - [$box xMin], [$box xMax] - [lindex $taps end 1]) }]
  for { set i 1 } { $i < [llength $taps] } { incr i } {
    set distance [expr { max($distance, ([lindex $taps $i 0] - [lindex $taps [expr { $i - 1 }] 1]) / 2) }]
  }
  set worst [expr { max($worst, $distance) }]
}
verdict "rows tapped" [expr { $untapped == 0 && [um $worst] <= 30.0 }] \
  [format "%d rows without a tap, worst distance %.1f um" $untapped [um $worst]]

# PINS
proc side_of { box die } {
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

set expected_sides { seg_* west lane_* east desc_* south scan_* north *clk north *rst_n north }
set bad {}
set signal_pins 0
set lane_y [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    lappend bad "$name unplaced"
    continue
  }
  set side ""
  foreach { pattern edge } $expected_sides {
    if { [string match $pattern $name] } {
      set side $edge
      break
    }
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if { [side_of $box $die] ne $side } {
        lappend bad "$name on [side_of $box $die]"
      }
      if { [[$box getTechLayer] getRoutingLevel] > 7 } {
        lappend bad "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  if { [regexp {^(lane_\w+)\[([0-9]+)\]$} $name -> bus bit] } {
    dict lappend lane_y $bus [list $bit [[$bterm getBBox] yMin]]
  }
}
verdict "pin sides" [expr { [llength $bad] == 0 }] "$signal_pins signal pins [join [lrange $bad 0 4] {, }]"

# Lane order, lane 0 at the north
set lane_count [llength [dict get $lane_y lane_valid]]
set lane_span [dict create]
dict for { bus bits } $lane_y {
  set per_lane [expr { [llength $bits] / $lane_count }]
  foreach entry $bits {
    lassign $entry bit y
    dict lappend lane_span [expr { $bit / $per_lane }] $y
  }
}
set ordered 1
for { set lane 1 } { $lane < $lane_count } { incr lane } {
  set above [lindex [lsort -integer [dict get $lane_span [expr { $lane - 1 }]]] 0]
  set below [lindex [lsort -integer [dict get $lane_span $lane]] end]
  if { $below >= $above } {
    set ordered 0
  }
}
verdict "lane pin order" $ordered "$lane_count lanes, lane 0 at the north"

# SCAN CHAINS
set domains [register_domains]
set async_ports [asynchronous_port_names]
set scan_flops [dict create]
set plain_flops 0
foreach inst $cells {
  if { [is_scan_flop $inst] } {
    dict set scan_flops [$inst getName] 0
  } elseif { [is_plain_flop $inst] } {
    incr plain_flops
  }
}
verdict "all flops scanned" [expr { $plain_flops == 0 }] \
  "[dict size $scan_flops] scan flops, $plain_flops without scan"

# SI pins and scan_out ports behind a net, through buffers and inverters
proc scan_successors { net } {
  set found {}
  set frontier [list $net]
  for { set level 0 } { $level < 8 && [llength $frontier] > 0 } { incr level } {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          lappend found $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [is_scan_flop $load] } {
          if { [[$iterm getMTerm] getName] eq "SI" } {
            lappend found $iterm
          }
          continue
        }
        set inputs 0
        set output "NULL"
        foreach pin [$load getITerms] {
          if { [$pin isInputSignal] } {
            incr inputs
          } elseif { [$pin isOutputSignal] } {
            set output [$pin getNet]
          }
        }
        if { $inputs == 1 && $output ne "NULL" && ![[$load getMaster] isBlock] } {
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $found
}

set chain_count 0
set chain_domains [dict create]
set bad {}
set lengths {}
while { [$block findBTerm scan_in\[$chain_count\]] ne "NULL" } {
  set index $chain_count
  incr chain_count
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set flops {}
  set end ""
  while { $net ne "NULL" } {
    set successors [scan_successors $net]
    if { [llength $successors] != 1 } {
      lappend bad "chain $index breaks after [llength $flops] flops"
      break
    }
    set successor [lindex $successors 0]
    if { [string match scan_out* [$successor getName]] } {
      set end [$successor getName]
      break
    }
    set flop [$successor getInst]
    if { [dict get $scan_flops [$flop getName]] } {
      lappend bad "chain $index loops at [$flop getName]"
      break
    }
    dict set scan_flops [$flop getName] 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if { $end ne "scan_out\[$index\]" } {
    lappend bad "chain $index ends at '$end'"
  }
  if { [llength $flops] == 0 } {
    continue
  }
  lappend lengths [llength $flops]
  set clocks {}
  foreach flop $flops {
    lappend clocks [dict get $domains [$flop getName]]
  }
  set clocks [lsort -unique $clocks]
  if { [llength $clocks] != 1 } {
    lappend bad "chain $index mixes $clocks"
  }
  dict lappend chain_domains [lindex $clocks 0] $index
  set last [lindex $flops end]
  if { [is_marked_sync_first_stage $last] || [is_sync_first_stage $last $domains $async_ports] } {
    lappend bad "chain $index ends on synchronizer stage [$last getName]"
  }
}
set unchained 0
dict for { name chained } $scan_flops {
  if { !$chained } {
    incr unchained
  }
}
set lengths [lsort -integer $lengths]
verdict "scan chains stitched" [expr { $chain_count == 16 && [llength $bad] == 0 && $unchained == 0 }] \
  "$chain_count chains of [lindex $lengths 0] to [lindex $lengths end] flops, $unchained flops outside [join [lrange $bad 0 4] {, }]"

set split_ok [expr { [dict size $chain_domains] == [llength [all_clocks]] }]
set split {}
set total [dict size $scan_flops]
dict for { clock indices } $chain_domains {
  set flops 0
  dict for { name domain } $domains {
    if { $domain eq $clock && [dict exists $scan_flops $name] } {
      incr flops
    }
  }
  set share [expr { double($chain_count) * $flops / $total }]
  if { abs([llength $indices] - $share) > 1.0 } {
    set split_ok 0
  }
  lappend split [format "%s %d chains for %d flops (%.1f)" $clock [llength $indices] $flops $share]
}
verdict "chains split by domain" $split_ok [join $split {, }]

# ROUTING LAYERS
set max_layer [$block getMaxRoutingLayer]
verdict "signal routing M1 to M7" [expr { $max_layer == 7 && [$block getMinRoutingLayer] >= 1 }] \
  "routing levels [$block getMinRoutingLayer] to $max_layer"

set bad {}
foreach net_name { VDD VSS } {
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" || [llength [$bterm getBPins]] == 0 } {
    lappend bad "$net_name has no pins"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] ni { M8 M9 } } {
        lappend bad "$net_name pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict "supply pins on M8 and M9" [expr { [llength $bad] == 0 }] [join [lsort -unique $bad] {, }]

# M7 CHANNELS
set channels [m7_channels]
set m7 [$tech findLayer M7]
set m7_pitch [$m7 getPitch]
set reserved 0
foreach channel $channels {
  incr reserved [expr { ([lindex $channel 1] - [lindex $channel 0]) / $m7_pitch + 1 }]
}
set share [expr { [llength $channels] ? double($reserved) / ([$die dx] / $m7_pitch) : 0 }]
set spacing {}
for { set i 1 } { $i < [llength $channels] } { incr i } {
  lappend spacing [expr { [lindex $channels $i 0] - [lindex $channels [expr { $i - 1 }] 0] }]
}
set spacing [lsort -integer $spacing]
set even [expr { [llength $spacing] > 0 && [lindex $spacing end] - [lindex $spacing 0] <= 2 * $m7_pitch }]
set full_height 1
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] eq $m7 && ([$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]) } {
    set full_height 0
  }
}
verdict "M7 channels" [expr { [llength $channels] >= 3 && $share >= 0.30 && $share <= 0.37 && $even && $full_height }] \
  [format "%d channels, %.1f%% of the M7 tracks, even %d, full height %d" \
    [llength $channels] [expr { 100 * $share }] $even $full_height]

set intrusions 0
set example ""
foreach net_name { VDD VSS } {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [expr { [$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia] }]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      if { "M7" ni $layers } {
        continue
      }
      foreach channel $channels {
        if { [$sbox xMax] > [lindex $channel 0] && [$sbox xMin] < [lindex $channel 1] } {
          incr intrusions
          set example [format "%s on %s at x %.2f" $net_name [join $layers -] [um [$sbox xMin]]]
        }
      }
    }
  }
}
verdict "no supply in M7 channels" [expr { $intrusions == 0 }] "$intrusions shapes $example"

if { $failures > 0 } {
  puts "FPCHECK $failures checks failed"
  exit 1
}
puts "FPCHECK all checks passed"

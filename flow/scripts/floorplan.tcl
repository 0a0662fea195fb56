source [file join [file dirname [info script]] stage_common.tcl]

# NETLIST
read_lef $::tech_lef
foreach lef [concat $::std_lefs $::macro_lefs] {
  read_lef $lef
}
read_libraries slow
read_verilog $::env(IN)
link_design lombok_trs

set block [ord::get_db_block]

# SIZE FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^DFF[HL]QN?x([0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set twin [[ord::get_db] findMaster SDFHx[expr { min($drive, 4) }]_ASAP7_75t_$vt]
    if { $twin ne "NULL" } {
      set twin_area [expr { [um [$twin getWidth]] * [um [$twin getHeight]] }]
      set scan_growth [expr { $scan_growth + $twin_area - $area }]
    }
  }
}

set site_width 0.0
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $::site]
  if { $site_object ne "NULL" } {
    set site_width [um [$site_object getWidth]]
    set row_height [um [$site_object getHeight]]
  }
}

set target_utilization 0.52
set aspect_ratio 1.4
set core_area [expr { ($cell_area + $macro_area) / $target_utilization }]
set core_width [expr { sqrt($core_area * $aspect_ratio) }]
set core_height [expr { $core_area / $core_width }]

# Frozen outline
# From RTL freeze on, the core keeps the size that the frozen netlist gave.
if { [info exists ::frozen_core] } {
  lassign $::frozen_core core_width core_height
}
set core_width [expr { ceil($core_width / $site_width - 1e-6) * $site_width }]
set core_height [expr { ceil($core_height / $row_height - 1e-6) * $row_height }]
set start_utilization [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]

puts [format "FLOORPLAN cell area %.0f um2, macro area %.0f um2, scan swap adds %.0f um2" \
  $cell_area $macro_area $scan_growth]
puts [format "FLOORPLAN core %.3f x %.3f um (%.0f um2, aspect %.2f), start utilization %.1f%%, %.1f%% after the scan swap" \
  $core_width $core_height [expr { $core_width * $core_height }] [expr { $core_width / $core_height }] \
  [expr { 100 * $start_utilization }] \
  [expr { 100 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height) }]]

# DIE, CORE AND ROWS
set margin [expr { 8 * $row_height }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
initialize_floorplan -site $::site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr { $margin + $core_width }]
set core_y1 [expr { $margin + $core_height }]
set core_ymid [expr { ($core_y0 + $core_y1) / 2 }]

set_block_figure start_cell_area_um2 $cell_area
set_block_figure start_macro_area_um2 $macro_area
set_block_figure start_utilization $start_utilization

# TRACKS
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
set_routing_layers -signal $::routing_layers(signal) -clock $::routing_layers(clock)

# MACROS
proc track_grid { layer_name direction } {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if { $direction eq "x" } {
    return [list [um [lindex [$grid getGridPatternX 0] 0]] [um [lindex [$grid getGridPatternX 0] 2]]]
  }
  return [list [um [lindex [$grid getGridPatternY 0] 0]] [um [lindex [$grid getGridPatternY 0] 2]]]
}

# The macro's M4 pins must sit on M4 tracks, so the y given is moved by less than
# a track, up or down as asked.
proc place_at { inst x y orient snap } {
  lassign [track_grid M4 y] origin pitch
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set pin_y [um [expr { ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2 }]]
      break
    }
  }
  set offset [expr { fmod($pin_y - $origin, $pitch) }]
  if { $offset < 0 } {
    set offset [expr { $offset + $pitch }]
  }
  if { $snap eq "down" } {
    set y [expr { $y - $offset }]
  } elseif { $offset > 1e-6 } {
    set y [expr { $y + $pitch - $offset }]
  }
  $inst setLocation [lindex [$inst getLocation] 0] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "FLOORPLAN %-16s %-44s %-4s at %8.3f %8.3f" \
    [[$inst getMaster] getName] [$inst getName] $orient [um [lindex [$inst getLocation] 0]] $y]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Narrowest row piece that keeps its taps
set min_row_channel 14.0
set halo 2.0

# Staging pools
# Which pool feeds which lanes is read from the netlist, by following each
# macro's read data forward to the nearest lane output ports.
set lane_bus_width [dict create]
foreach bterm [$block getBTerms] {
  if { [regexp {^(lane_\w+)\[([0-9]+)\]$} [$bterm getName] -> bus bit] } {
    dict incr lane_bus_width $bus
  }
}
set lane_count [dict get $lane_bus_width lane_valid]
set lane_of_port [dict create]
foreach bterm [$block getBTerms] {
  if { [regexp {^(lane_\w+)\[([0-9]+)\]$} [$bterm getName] -> bus bit] } {
    set bits_per_lane [expr { [dict get $lane_bus_width $bus] / $lane_count }]
    dict set lane_of_port [$bterm getName] [expr { $bit / $bits_per_lane }]
  }
}

proc lanes_reached { inst lane_of_port depth } {
  set lanes {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  for { set level 0 } { $level < $depth && [llength $lanes] == 0 } { incr level } {
    set next {}
    foreach net $frontier {
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if { [dict exists $lane_of_port [$bterm getName]] } {
          lappend lanes [dict get $lane_of_port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { ![$iterm isInputSignal] || [[$load getMaster] isBlock] } {
          continue
        }
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique -integer $lanes]
}

set north_pool {}
set south_pool {}
foreach macro [macros_of fakeregfile_64x64] {
  set lanes [lanes_reached $macro $lane_of_port 40]
  if { [llength $lanes] == 0 } {
    utl::error FLW 2 "Staging macro [$macro getName] reaches no lane port."
  }
  puts "FLOORPLAN [$macro getName] feeds lanes $lanes"
  if { [lindex $lanes end] < $lane_count / 2 } {
    lappend north_pool $macro
  } else {
    lappend south_pool $macro
  }
}
if { [llength $north_pool] != 4 || [llength $south_pool] != 4 } {
  utl::error FLW 3 "Expected two pools of 4 staging macros, found [llength $north_pool] and [llength $south_pool]."
}

# Two columns facing a shared channel, macros 0 and 1 (low half) on top
lassign [macro_size [lindex $north_pool 0]] stage_width stage_height
set pool_channel 18.0
set lane_strip 24.0
set pool_width [expr { 2 * $stage_width + $pool_channel }]
set pool_x0 [expr { $core_x1 - $lane_strip - $pool_width }]
set pool_x1 [expr { $pool_x0 + $stage_width + $pool_channel }]
set half_height [expr { $core_height / 2 }]
foreach pool [list $north_pool $south_pool] y_half [list $core_ymid $core_y0] {
  set y0 [expr { $y_half + ($half_height - 2 * $stage_height) / 2 }]
  place_at [lindex $pool 2] $pool_x0 $y0 MY up
  place_at [lindex $pool 3] $pool_x1 $y0 R0 up
  set y1 [um [[[lindex $pool 2] getBBox] yMax]]
  place_at [lindex $pool 0] $pool_x0 $y1 MY up
  place_at [lindex $pool 1] $pool_x1 $y1 R0 up
}

# Context banks along the north edge, as two pairs that each face a shared pin
# channel, from the west corner to the north pool, so that no room is left east
# of the row. Only M6 runs east-west over a bank, and store logic placed east
# of the row sent the write words of three banks over the easternmost one. The
# gap between the pairs holds the store's logic, so only one bank lies between
# it and either channel.
set banks [macros_of fakeram_256x128]
if { [llength $banks] != 4 } {
  utl::error FLW 1 "Expected 4 context banks, found [llength $banks]."
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set ctx_channel 24.0
set bank_y [expr { $core_y1 - $bank_height }]
lassign $banks bank0 bank1 bank2 bank3
place_at $bank0 $core_x0 $bank_y MY down
place_at $bank1 [expr { $core_x0 + $bank_width + $ctx_channel }] $bank_y R0 down
set ctx_x1 [um [[[lindex $north_pool 2] getBBox] xMin]]
set bank2_x [expr { $ctx_x1 - 2 * $bank_width - $ctx_channel }]
place_at $bank2 $bank2_x $bank_y MY down
place_at $bank3 [expr { $bank2_x + $bank_width + $ctx_channel }] $bank_y R0 down

# Reorder macros: a facing pair on the south edge, west of the south pool
set tag_macros [macros_of fakeram7_256x32]
if { [llength $tag_macros] != 2 } {
  utl::error FLW 4 "Expected 2 reorder macros, found [llength $tag_macros]."
}
lassign [macro_size [lindex $tag_macros 0]] tag_width tag_height
set reorder_channel 20.0
set reorder_width [expr { 2 * $tag_width + $reorder_channel }]
set reorder_x0 [expr { $core_x0 + 0.58 * $core_width - $reorder_width / 2 }]
set reorder_x0 [expr { min($reorder_x0, $pool_x0 - 2 * $min_row_channel - $reorder_width) }]
set reorder_x0 [expr { round($reorder_x0 / $site_width) * $site_width }]
place_at [lindex $tag_macros 0] $reorder_x0 $core_y0 MY up
place_at [lindex $tag_macros 1] [expr { $reorder_x0 + $tag_width + $reorder_channel }] $core_y0 R0 up
set reorder_x1 [expr { $reorder_x0 + $reorder_width }]

# Overlaps and short rows between macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach a $macros {
  set box_a [$a getBBox]
  set edge_gaps [list [expr { [$box_a xMin] - [dbu $core_x0] }] [expr { [dbu $core_x1] - [$box_a xMax] }]]
  if { [$box_a yMin] < [dbu $core_y0] || [$box_a yMax] > [dbu $core_y1] || min([lindex $edge_gaps 0], [lindex $edge_gaps 1]) < 0 } {
    utl::error FLW 5 "Macro [$a getName] lies outside the core."
  }
  foreach gap $edge_gaps {
    if { $gap > 0 && [um $gap] < $min_row_channel + $halo } {
      utl::error FLW 11 "Macro [$a getName] leaves a row of [format %.2f [um $gap]] um at the core edge."
    }
  }
  foreach b $macros {
    if { $a eq $b } {
      continue
    }
    set box_b [$b getBBox]
    if { [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax] } {
      set gap [um [expr { max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax]) }]]
      if { $gap < 0 } {
        utl::error FLW 6 "Macros [$a getName] and [$b getName] overlap."
      }
      if { $gap > 0 && $gap < $min_row_channel + 2 * $halo } {
        utl::error FLW 7 "Macros [$a getName] and [$b getName] leave a row of [format %.2f $gap] um."
      }
    }
  }
}

# PINS
suppress_message PPL 70
# Even spread over part of an edge, in order, alternating layers, on tracks
proc spread_pins { names edge from to layers } {
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { ($to - $from) / double($count) }]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set along [expr { $from + ($index + 0.5) * $step }]
    if { $edge eq "west" || $edge eq "east" } {
      lassign [track_grid $layer y] origin pitch
    } else {
      lassign [track_grid $layer x] origin pitch
    }
    set along [expr { $origin + round(($along - $origin) / $pitch) * $pitch }]
    switch $edge {
      west { set location [list [um [$die xMin]] $along] }
      east { set location [list [um [$die xMax]] $along] }
      south { set location [list $along [um [$die yMin]]] }
      north { set location [list $along [um [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "FLOORPLAN %d pins on the %s edge from %.2f to %.2f um, %.3f um apart over %s" \
    $count $edge $from $to $step $layers]
}

proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Lane ports: a band per lane, lane 0 at the north
set band_height [expr { $core_height / $lane_count }]
set lane_pins [dict create]
set shared_lane_pins {}
foreach name [port_names lane_*] {
  if { [dict exists $lane_of_port $name] } {
    dict lappend lane_pins [dict get $lane_of_port $name] $name
  } else {
    lappend shared_lane_pins $name
  }
}
for { set lane 0 } { $lane < $lane_count } { incr lane } {
  set top [expr { $core_y1 - $lane * $band_height }]
  set names [dict get $lane_pins $lane]
  if { $lane == $lane_count / 2 } {
    set names [concat $shared_lane_pins $names]
  }
  spread_pins $names east [expr { $top - $band_height }] $top {M4 M6}
  set per_layer_pitch [expr { 2 * $band_height / [llength $names] }]
  if { $per_layer_pitch < 0.128 } {
    utl::error FLW 8 "Lane $lane pins would be [format %.3f $per_layer_pitch] um apart on one layer."
  }
}

# Segment input below the banks, descriptors, then clocks, resets and scan east
# of the banks
spread_pins [port_names seg_*] west $core_y0 [expr { $bank_y - $halo }] {M4 M6}
spread_pins [port_names desc_*] south [expr { $reorder_x0 - 10 }] [expr { $reorder_x1 + 10 }] {M5}

set north_names {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  lappend north_names scan_in\[$chain\] scan_out\[$chain\]
}
lappend north_names core_clk core_rst_n scan_en scan_mode crypto_rst_n crypto_clk
for { set chain 8 } { $chain < 16 } { incr chain } {
  lappend north_names scan_in\[$chain\] scan_out\[$chain\]
}
spread_pins $north_names north [expr { $ctx_x1 + $halo }] [expr { $core_x1 - $lane_strip }] {M5}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 9 "Port [$bterm getName] has no edge."
  }
}

# M7 CHANNELS
# A third of the M7 tracks stays free for routing across the block, as a
# channel in the middle third of each period over the whole die height. Each
# obstruction covers exactly the reserved tracks' wires, so the tracks beside
# it remain usable. The abstract must be written with these obstructions
# removed and from the real M7 shapes, so that it shows the channels open.
set m7 [[[ord::get_db] getTech] findLayer M7]
lassign [track_grid M7 x] m7_origin m7_pitch
set m7_half_width [expr { [um [$m7 getWidth]] / 2 }]
set channel_count [expr { max(3, round($die_width / 21.0)) }]
set period [expr { $die_width / $channel_count }]
set reserved_tracks 0
for { set channel 0 } { $channel < $channel_count } { incr channel } {
  set first [expr { int(ceil(($channel * $period + $period / 3 - $m7_origin) / $m7_pitch)) }]
  set last [expr { int(floor(($channel * $period + 2 * $period / 3 - $m7_origin) / $m7_pitch)) }]
  set x0 [expr { $m7_origin + $first * $m7_pitch - $m7_half_width }]
  set x1 [expr { $m7_origin + $last * $m7_pitch + $m7_half_width }]
  odb::dbObstruction_create $block $m7 [dbu $x0] 0 [dbu $x1] [dbu $die_height]
  incr reserved_tracks [expr { $last - $first + 1 }]
}
set m7_tracks [expr { int(floor(($die_width - $m7_origin) / $m7_pitch)) + 1 }]
puts [format "FLOORPLAN %d M7 channels, %d of %d M7 tracks reserved (%.1f%%), period %.2f um" \
  $channel_count $reserved_tracks $m7_tracks [expr { 100.0 * $reserved_tracks / $m7_tracks }] $period]

# TAPS AND END CAPS
# The tap cell is the platform's, or else the kit's tap in the flavour that most
# cells of the netlist use. It serves as end cap too, so every row piece beside
# a macro starts and ends on a tap.
if { [info exists ::tap_cell] } {
  set tap_master $::tap_cell
} else {
  set flavours [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour] } {
      dict incr flavours $flavour
    }
  }
  set main_flavour [lindex [lsort -integer -decreasing -stride 2 -index 1 $flavours] 0]
  set tap_master TAPCELL_ASAP7_75t_$main_flavour
}
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# Worst distance to a tap in the same row
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set worst_tap_distance 0
set worst_row ""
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
    set distance [expr { [$box xMax] - [$box xMin] }]
  } else {
    set distance [expr { max([lindex $taps 0 0] - [$box xMin], [$box xMax] - [lindex $taps end 1]) }]
    for { set i 1 } { $i < [llength $taps] } { incr i } {
      set distance [expr { max($distance, ([lindex $taps $i 0] - [lindex $taps [expr { $i - 1 }] 1]) / 2) }]
    }
  }
  if { $distance > $worst_tap_distance } {
    set worst_tap_distance $distance
    set worst_row [$row getName]
  }
}
puts [format "FLOORPLAN worst distance to a tap in its own row %.2f um (%s)" [um $worst_tap_distance] $worst_row]
if { [um $worst_tap_distance] > 30.0 } {
  utl::error FLW 10 "A site lies more than 30 um from a tap."
}

# PLACEMENT BLOCKAGES
# The macro pin channels hold the macros' input and output flops and their hold
# buffers, and every pin must still be reached on M2 to M4. Global placement
# keeps to half density there.
proc channel_blockage { x0 y0 x1 y1 } {
  create_blockage -region [list [um $x0] [um $y0] [um $x1] [um $y1]] -max_density 50
  puts [format "FLOORPLAN channel blockage at half density %.2f %.2f %.2f %.2f" [um $x0] [um $y0] [um $x1] [um $y1]]
}

proc facing_channel { west_macro east_macro } {
  set west [$west_macro getBBox]
  set east [$east_macro getBBox]
  channel_blockage [$west xMax] [expr { min([$west yMin], [$east yMin]) }] \
    [$east xMin] [expr { max([$west yMax], [$east yMax]) }]
}

facing_channel $bank0 $bank1
facing_channel $bank2 $bank3
foreach pool [list $north_pool $south_pool] {
  facing_channel [lindex $pool 0] [lindex $pool 1]
  facing_channel [lindex $pool 2] [lindex $pool 3]
}
facing_channel [lindex $tag_macros 0] [lindex $tag_macros 1]

# UTILIZATION
report_design_area
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr { $placed_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
puts [format "FLOORPLAN utilization with taps %.1f%%" [expr { 100 * $placed_area / ($core_width * $core_height) }]]

write_db $::env(OUT)

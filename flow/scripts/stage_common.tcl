source $::env(PLATFORM_TCL)

file mkdir $::env(REPORT_DIR)

if { ![info exists ::routing_layers(signal)] } {
  set ::routing_layers(signal) M2-M7
  set ::routing_layers(clock) M4-M7
}
if { ![info exists ::slvt_cells] } {
  set ::slvt_cells *_ASAP7_75t_SL
  set ::slvt_cap 0.25
}

proc report_path { name } {
  return [file join $::env(REPORT_DIR) $name]
}

proc read_libraries { corner } {
  foreach file $::lib_files($corner) {
    read_liberty $file
  }
}

proc load_stage { { corner slow } } {
  read_db $::env(IN)
  read_libraries $corner
}

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc macros_of { master_name } {
  set by_name [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

# M7 CHANNELS
# The M7 obstructions, as {x0 x1} in dbu from west to east
proc m7_channels { } {
  set channels {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq "M7" } {
      lappend channels [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $channels]
}

# FLOPS AND CLOCK DOMAINS
proc is_scan_flop { inst } {
  return [regexp {^SDF[HL]x[0-9]+_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc is_plain_flop { inst } {
  return [regexp {^DFF(H|L|ASRH)Q} [[$inst getMaster] getName]]
}

# Register name, as the database spells it, to clock name
proc register_domains { } {
  set domains [dict create]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach cell [all_registers -clock $clock_name -cells -edge_triggered] {
      dict set domains [[sta::sta_to_db_inst $cell] getName] $clock_name
    }
  }
  return $domains
}

# Asynchronous inputs
proc asynchronous_port_names { } {
  set names {}
  foreach port [get_ports -quiet *rst*] {
    lappend names [[sta::sta_to_db_port $port] getName]
  }
  return $names
}

# A register is taken as a synchronizer's first stage when the fan-in cone of its
# D pin, within a few levels of logic, reaches a register of another clock or an
# asynchronous port. The test errs on the safe side, so a register that merely
# captures crossing data is marked too.
proc is_sync_first_stage { inst domains async_ports { depth 4 } } {
  set own [dict get $domains [$inst getName]]
  set d_pin [$inst findITerm D]
  if { $d_pin eq "NULL" } {
    return 0
  }
  set frontier [list [$d_pin getNet]]
  set seen [dict create]
  for { set level 0 } { $level < $depth && [llength $frontier] > 0 } { incr level } {
    set next {}
    foreach net $frontier {
      if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" && [$bterm getName] in $async_ports } {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set driver [$iterm getInst]
        set name [$driver getName]
        if { [dict exists $domains $name] } {
          if { [dict get $domains $name] ne $own } {
            return 1
          }
          continue
        }
        if { [[$driver getMaster] isBlock] } {
          continue
        }
        foreach input [$driver getITerms] {
          if { [$input isInputSignal] } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc mark_sync_first_stage { inst } {
  set property [odb::dbBoolProperty_find $inst sync_first_stage]
  if { $property eq "NULL" } {
    odb::dbBoolProperty_create $inst sync_first_stage 1
  }
}

proc is_marked_sync_first_stage { inst } {
  return [expr { [odb::dbBoolProperty_find $inst sync_first_stage] ne "NULL" }]
}

# BLOCK PROPERTIES
proc set_block_figure { name value } {
  set block [ord::get_db_block]
  set property [odb::dbDoubleProperty_find $block $name]
  if { $property eq "NULL" } {
    odb::dbDoubleProperty_create $block $name $value
  } else {
    $property setValue $value
  }
}

proc block_figure { name } {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if { $property eq "NULL" } {
    return ""
  }
  return [$property getValue]
}

# LAYOUT PICTURE
# Drawn from the database without the GUI, which fails to save images here:
# core, M7 channels, cells, flops by clock, macros with their pin edge, ports.
proc png_chunk { type data } {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc paint { canvas_name x0 y0 x1 y1 color } {
  upvar $canvas_name canvas
  set color [lsearch -exact $canvas(colors) $color]
  set width $canvas(width)
  set height $canvas(height)
  set px0 [expr { max(0, int(($x0 - $canvas(x)) * $canvas(scale))) }]
  set px1 [expr { min($width - 1, max($px0, int(ceil(($x1 - $canvas(x)) * $canvas(scale))) - 1)) }]
  set py0 [expr { max(0, $height - int(ceil(($y1 - $canvas(y)) * $canvas(scale)))) }]
  set py1 [expr { min($height - 1, max($py0, $height - 1 - int(($y0 - $canvas(y)) * $canvas(scale)))) }]
  for { set y $py0 } { $y <= $py1 } { incr y } {
    for { set x $px0 } { $x <= $px1 } { incr x } {
      lset canvas(pixels) [expr { $y * $width + $x }] $color
    }
  }
}

proc write_layout_png { file width { flop_colors {} } { extra_palette {} } } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set palette {
    background {255 255 255} core {236 236 236} channel {250 214 214} cell {150 150 150}
    core_clk {40 90 200} crypto_clk {230 120 20} flop {80 80 80} macro {40 40 60}
    pin_edge {220 30 30} port {0 150 60}
  }
  set palette [dict merge $palette $extra_palette]
  set canvas(colors) [dict keys $palette]
  set canvas(width) $width
  set canvas(scale) [expr { double($width) / [$die dx] }]
  set canvas(height) [expr { int(ceil([$die dy] * $canvas(scale))) }]
  set canvas(x) [$die xMin]
  set canvas(y) [$die yMin]
  set canvas(pixels) [lrepeat [expr { $width * $canvas(height) }] 0]

  set core [$block getCoreArea]
  paint canvas [$core xMin] [$core yMin] [$core xMax] [$core yMax] core
  foreach channel [m7_channels] {
    paint canvas [lindex $channel 0] [$die yMin] [lindex $channel 1] [$die yMax] channel
  }
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      lappend macros $inst
      continue
    }
    if { [$master getType] ne "CORE" || ![$inst isPlaced] } {
      continue
    }
    set color cell
    if { [dict exists $flop_colors [$inst getName]] } {
      set color [dict get $flop_colors [$inst getName]]
    }
    set box [$inst getBBox]
    paint canvas [$box xMin] [$box yMin] [$box xMax] [$box yMax] $color
  }
  set pixel [expr { 1.0 / $canvas(scale) }]
  foreach inst $macros {
    set box [$inst getBBox]
    paint canvas [$box xMin] [$box yMin] [$box xMax] [$box yMax] macro
    set pins {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] eq "SIGNAL" } {
        set pin [$iterm getBBox]
        lappend pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      }
    }
    set x0 [lindex [lsort -real -index 0 $pins] 0 0]
    set y0 [lindex [lsort -real -index 1 $pins] 0 1]
    set x1 [lindex [lsort -real -index 2 $pins] end 2]
    set y1 [lindex [lsort -real -index 3 $pins] end 3]
    paint canvas $x0 $y0 [expr { max($x1, $x0 + 2 * $pixel) }] [expr { max($y1, $y0 + 2 * $pixel) }] pin_edge
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      paint canvas [expr { $x - $pixel }] [expr { $y - $pixel }] [expr { $x + $pixel }] [expr { $y + $pixel }] port
    }
  }

  set rgb {}
  foreach color $canvas(colors) {
    lappend rgb [dict get $palette $color]
  }
  set raw ""
  for { set y 0 } { $y < $canvas(height) } { incr y } {
    set row [list 0]
    foreach index [lrange $canvas(pixels) [expr { $y * $width }] [expr { ($y + 1) * $width - 1 }]] {
      lappend row {*}[lindex $rgb $index]
    }
    append raw [binary format c* $row]
  }
  set out [open $file wb]
  puts -nonewline $out [binary format H* 89504e470d0a1a0a]
  puts -nonewline $out [png_chunk IHDR [binary format IIccccc $width $canvas(height) 8 2 0 0 0]]
  puts -nonewline $out [png_chunk IDAT [zlib compress $raw 9]]
  puts -nonewline $out [png_chunk IEND ""]
  close $out
}

# SLVT BY PLAN
# A stage spends SLVT on the cells of the worst path to each endpoint inside
# its guard band, worst endpoint first, until the share of logic cells
# reaches the stage's ceiling. SLVT is then barred for the rest of the stage,
# so that the share is the plan's and not what repair happens to pick. Flops,
# latches, clock gates and the clock network stay LVT.
proc slvt_count { } {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ni { CORE CORE_TIEHIGH CORE_TIELOW } } {
      continue
    }
    incr cells
    if { [string match $::slvt_cells [$master getName]] } {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

proc is_dont_use { name } {
  foreach pattern $::dont_use {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc slvt_by_plan { stage margin args } {
  lassign [slvt_count] slvt cells
  set limit [expr { int($::slvt_ceiling($stage) * $cells) }]
  set before $slvt
  set endpoints 0
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  foreach path $paths {
    if { $slvt >= $limit } {
      break
    }
    incr endpoints
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if { $iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK" } {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if { ![string match *_ASAP7_75t_L $name] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name] } {
        continue
      }
      set twin_name [regsub {_L$} $name _SL]
      set twin [[ord::get_db] findMaster $twin_name]
      if { $twin eq "NULL" || [is_dont_use $twin_name] } {
        continue
      }
      $inst swapMaster $twin
      incr slvt
    }
  }
  set_dont_use $::slvt_cells
  puts [format "%s SLVT by plan: %d cells on the paths of %d of %d endpoints within %.0f ps, %.1f%% of %d logic cells (ceiling %.0f%%)" \
    [string toupper $stage] [expr { $slvt - $before }] $endpoints [llength $paths] $margin \
    [expr { 100.0 * $slvt / $cells }] $cells [expr { 100 * $::slvt_ceiling($stage) }]]
}

# Groups of at most size sinks, by halving along the longer side
proc split_sinks { sinks size } {
  set count [llength $sinks]
  set parts [expr { ($count + $size - 1) / $size }]
  if { $parts <= 1 } {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set first_parts [expr { $parts / 2 }]
  set cut [expr { ($count * $first_parts) / $parts }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $cut - 1 }]] $size] \
    [split_sinks [lrange $sorted $cut end] $size]]
}

# BUFFER TREES
# A net of many loads gets a tree: its loads in groups of at most leaf_size
# that lie together, each group behind a buffer at its middle, then those
# buffers in groups of at most branch, and so on up to the net's driver. The
# masters are given by level, the last one serving the levels above.
proc buffer_tree { net leaf_size branch masters prefix } {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list $iterm $x $y]
    }
  }
  set added 0
  set level 0
  while { [llength $sinks] > ($level == 0 ? $leaf_size : $branch) } {
    set size [expr { $level == 0 ? $leaf_size : $branch }]
    set master [[ord::get_db] findMaster [lindex $masters [expr { min($level, [llength $masters] - 1) }]]]
    set next {}
    foreach group [split_sinks $sinks $size] {
      incr added
      set buffer [odb::dbInst_create $block $master "${prefix}_$added"]
      set out [odb::dbNet_create $block "${prefix}_net_$added"]
      [$buffer findITerm Y] connect $out
      set gx 0
      set gy 0
      foreach sink $group {
        lassign $sink iterm x y
        if { [$iterm getNet] ne "NULL" } {
          $iterm disconnect
        }
        $iterm connect $out
        incr gx $x
        incr gy $y
      }
      set x [expr { $gx / [llength $group] }]
      set y [expr { $gy / [llength $group] }]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set sinks $next
    incr level
  }
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    if { [$iterm getNet] ne $net } {
      $iterm connect $net
    }
  }
  return [list $added $level]
}

# DRIVE ON THE WORST PATHS
# The global route and the extraction read the same wires but not the same
# slews where a small cell drives a long one: run 020's worst crypto_clk path
# (lane_ready[2], an OR2x2 and an OA21x2 at 141 and 224 ps into a clock
# gate's enable) read 57 ps worse once extracted. On the worst paths of each
# clock, a cell whose output slew passes slew_limit takes the next drive
# strength of its kind, until none is left.
proc stronger_master { name } {
  if { ![regexp {^(.*x)([0-9]+)(_ASAP7_75t_[A-Z]+)$} $name - stem drive suffix] } {
    return ""
  }
  foreach size { 2 3 4 5 6 8 10 12 13 16 20 24 } {
    if { $size <= $drive } {
      continue
    }
    set candidate $stem$size$suffix
    if { [[ord::get_db] findMaster $candidate] ne "NULL" && ![is_dont_use $candidate] } {
      return $candidate
    }
  }
  return ""
}

proc strengthen_worst_paths { slew_limit path_count args } {
  set resized 0
  foreach clock [all_clocks] {
    set paths [find_timing_paths -path_delay max -path_group [get_name $clock] {*}$args \
      -group_path_count $path_count -endpoint_path_count 1]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] ne "output" } {
          continue
        }
        set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
        if { $slew <= $slew_limit } {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if { $iterm eq "" || $iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK" } {
          continue
        }
        set inst [$iterm getInst]
        if { [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]] } {
          continue
        }
        set stronger [stronger_master [[$inst getMaster] getName]]
        if { $stronger ne "" } {
          $inst swapMaster [[ord::get_db] findMaster $stronger]
          incr resized
        }
      }
    }
  }
  return $resized
}

# CLOCK GATE LATENCY
# Each gate drives its registers itself once the tree is built, and the tree
# balances the registers, so a gate's clock arrives ahead of them by its own
# delay and the derate on the branches between it and the launching
# registers. Before the tree, the enable checks are timed with that much
# latency taken off the gates' clocks: without it they lost about 100 ps at
# the tree on run 021's placement, which no stage before it could see.
proc model_gate_latency { } {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]
  if { [llength $pins] == 0 } {
    utl::error FLW 80 "No clock gate pins found for the gate latency model."
  }
  set_clock_latency [expr { -$::gate_advance }] $pins
  puts "gate latency model: [llength $pins] clock gate pins at -$::gate_advance ps"
}

# CLOCK GATES
# Synthesis gives one gate to each enable, and 34 gates drive 256 to 1,361
# registers spread over up to 160 um, placed beside their enable logic. The
# builder then puts a deep subtree below each, whose delay the gate's enable
# check loses (166 ps at the worst, run 008). A gate with more than
# icg_split_size registers is split into copies on the same enable, each
# driving a compact group, and every gate moves to the middle of its loads.
# Each gate then drives its registers itself, as an ICGx4, from the tree
# stage on. The split is made at placement, so that placement's repair
# buffers the enables for the copies: made at the tree stage, it left the
# packer's slot gate enables driving up to 17 copies unbuffered, -128 ps
# before the tree stage's repair (run 022).
set icg_split_size 16
set icg_master ICGx4_ASAP7_75t_L

proc leaf_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc sink_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# MACROS BETWEEN SINKS
# The estimate runs each clock net straight over the SRAMs, but a leaf net
# routes on the signal layers, around them: a gate copy with registers on both
# sides of the third bank drove 19.2 fF on the routes against 6.4 estimated,
# and its registers' clock came 133 ps later than the tree was built for
# (run 013). Sinks on both sides of a macro, at heights that it spans (or the
# same sideways), are parted at its middle before a gate is split by count,
# and a tree buffer's loads across a macro from it get a buffer of their own.
proc macro_boxes { } {
  if { ![info exists ::macro_boxes] } {
    set ::macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [[$inst getMaster] isBlock] } {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $::macro_boxes
}

# The first macro that parts the sinks, as {axis cut}, or an empty list
proc parting_macro { sinks } {
  foreach box [macro_boxes] {
    lassign $box x0 y0 x1 y1
    set low_x 0
    set high_x 0
    set low_y 0
    set high_y 0
    foreach sink $sinks {
      lassign $sink iterm x y
      if { $y >= $y0 && $y <= $y1 } {
        if { $x < $x0 } { set low_x 1 }
        if { $x > $x1 } { set high_x 1 }
      }
      if { $x >= $x0 && $x <= $x1 } {
        if { $y < $y0 } { set low_y 1 }
        if { $y > $y1 } { set high_y 1 }
      }
    }
    if { $low_x && $high_x } {
      return [list 1 [expr { ($x0 + $x1) / 2 }]]
    }
    if { $low_y && $high_y } {
      return [list 2 [expr { ($y0 + $y1) / 2 }]]
    }
  }
  return {}
}

# Sinks parted by the macros between them
proc macro_sides { sinks } {
  set cut [parting_macro $sinks]
  if { [llength $cut] == 0 } {
    return [list $sinks]
  }
  lassign $cut axis at
  set low {}
  set high {}
  foreach sink $sinks {
    if { [lindex $sink $axis] < $at } {
      lappend low $sink
    } else {
      lappend high $sink
    }
  }
  return [concat [macro_sides $low] [macro_sides $high]]
}

# Whether a macro stands between two points, at heights (or sideways) that it spans for both
proc across_macro { xa ya xb yb } {
  foreach box [macro_boxes] {
    lassign $box x0 y0 x1 y1
    if { $ya >= $y0 && $ya <= $y1 && $yb >= $y0 && $yb <= $y1 &&
      (($xa < $x0 && $xb > $x1) || ($xb < $x0 && $xa > $x1)) } {
      return 1
    }
    if { $xa >= $x0 && $xa <= $x1 && $xb >= $x0 && $xb <= $x1 &&
      (($ya < $y0 && $yb > $y1) || ($yb < $y0 && $ya > $y1)) } {
      return 1
    }
  }
  return 0
}

proc move_to_middle { inst sinks } {
  set sx 0
  set sy 0
  foreach sink $sinks {
    set sx [expr { $sx + [lindex $sink 1] }]
    set sy [expr { $sy + [lindex $sink 2] }]
  }
  set n [llength $sinks]
  set master [$inst getMaster]
  set x [expr { $sx / $n - [$master getWidth] / 2 }]
  set y [expr { $sy / $n - [$master getHeight] / 2 }]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# Splits every gate into groups and returns {gates copies}. The copies and
# moved gates are left unlegalized.
proc split_clock_gates { } {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [sink_xy $iterm] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if { [llength $sinks] == 0 } {
      continue
    }
    set groups {}
    foreach side [macro_sides $sinks] {
      lappend groups {*}[split_sinks $side $::icg_split_size]
    }
    move_to_middle $gate [lindex $groups 0]
    # copies of a gate split at an earlier stage are numbered on
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      while { [$block findInst "[$gate getName]_split$index"] ne "NULL" ||
        [$block findNet "[$net getName]_split$index"] ne "NULL" } {
        incr index
      }
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
      foreach pin { CLK ENA SE } {
        set input [[$gate findITerm $pin] getNet]
        if { $input ne "NULL" } {
          [$copy findITerm $pin] connect $input
        }
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
      $copy_net setSigType [$net getSigType]
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      move_to_middle $copy $group
      incr copies
    }
  }
  set icg_drive [[ord::get_db] findMaster $::icg_master]
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      $inst swapMaster $icg_drive
    }
  }
  return [list [llength $gates] $copies]
}

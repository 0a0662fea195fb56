source [file join [file dirname [info script]] route_common.tcl]

load_corners
read_constraints 0
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5, which
# has 19, so the builder and repair see the trunk as it will be routed.
set_wire_rc -clock -layer M5

# CLOCK GATES
# Placement split the gates (split_clock_gates). They are split again here, on
# the placed registers, which only moves each gate to the middle of its group.
lassign [split_clock_gates] gate_count copies
puts "CTS $gate_count clock gates, $copies copies added, each gate at the middle of its loads"
detailed_placement
# Gates and registers moved since placement's repair, so the enable nets and
# the scan enable are repaired again, with the test pins free so that the
# scan enable's tree is seen.
estimate_parasitics -placement
hold_test_pins 0
repair_design
hold_test_pins 1
puts "CTS clock gates placed after [elapsed]"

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
# two SLVT buffers on clock nets otherwise. With insertion delay on, the
# builder put the clock gates on one tree and the free registers on another
# behind a chain of eight delay buffers, whose estimate left those registers
# up to 150 ps late (run 008); without it, one tree takes gates and free
# registers alike, and the free registers are balanced below.
# The builder put two levels of BUFx24 below every gate copy, even for 11
# registers, so each gate's clock came about 100 ps ahead of its registers and
# its enable check lost that much: the tree stage's worst paths ended at the
# packer's slot gates' enables (-125 ps before repair on run 021's placement).
# The tree is built on the root nets alone, and each gate drives its group of
# at most icg_split_size registers itself.
# The specification limits clock-pin slew to 60 ps at the typical corner.
# The tree is built and repaired to that limit at the slow corner, where the
# slews are about a third higher, so that routing has room: on run 027 the
# tree left 126 register clock pins over the limit after routing, on leaf
# nets of BUFx24 tree buffers with up to 25 loads and on ICGx4 gate copies
# with 14 to 16 registers spread over up to 115 um.
set clock_slew_limit 60.0
set root_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    while { 1 } {
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      if { [llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
        break
      }
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    lappend root_nets [$net getName]
  }
}
puts "CTS tree on [llength $root_nets] root nets: [join $root_nets {, }]"
repair_clock_inverters
configure_cts_characterization -max_slew $clock_slew_limit
clock_tree_synthesis -buf_list $::clock_cells -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -no_insertion_delay -clk_nets $root_nets
puts "CTS tree built after [elapsed]"

# GATE COPIES ON ONE NET
# The builder takes each copy of a gate as a sink of its own, so copies that
# lie together can part high in the tree. In a trial on run 024's placement
# the copies of the context pipeline's state gate parted at its second level,
# and the loop between their registers lost 20 ps of skew and 30 ps of
# derating on 200 ps of tree that the two ends did not share (-35.6 ps after
# the tree). Copies of one gate within family_span of each other take their
# clock from the leaf net that most of them have.
set family_span 60.0
set family_loads 24
set families [dict create]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    dict lappend families [regsub {_split[0-9]+$} [$inst getName] ""] $inst
  }
}
set families_joined 0
set copies_moved 0
dict for { family members } $families {
  if { [llength $members] < 2 } {
    continue
  }
  set xs {}
  set ys {}
  set counts [dict create]
  foreach gate $members {
    set clock_pin [$gate findITerm CLK]
    lassign [sink_xy $clock_pin] x y
    lappend xs $x
    lappend ys $y
    dict incr counts [[$clock_pin getNet] getName]
  }
  if { [dict size $counts] < 2 } {
    continue
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  if { [um [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]] > $family_span } {
    continue
  }
  set target ""
  set most 0
  dict for { name count } $counts {
    if { $count > $most } {
      set target $name
      set most $count
    }
  }
  set target_net [$block findNet $target]
  set loads 0
  foreach iterm [$target_net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads + [llength $members] - $most > $family_loads } {
    continue
  }
  foreach gate $members {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    if { $net eq $target_net } {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $target_net
    incr copies_moved
    # a leaf buffer left without loads goes
    set left 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr left
      }
    }
    set driver [leaf_driver $net]
    if { $left == 0 && $driver ne "NULL" && [lsearch -exact $::clock_cells [[$driver getMaster] getName]] >= 0 } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  incr families_joined
}
puts "CTS $families_joined gate families on one leaf net, $copies_moved copies moved"

# TREE NETS ACROSS MACROS
# A buffer or gate of the tree whose loads include some across a macro from it
# gets a copy of itself among those loads, on its own input.
set side_copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [lsearch -exact $::clock_cells $master_name] < 0 && ![string match ICG* $master_name] } {
    continue
  }
  set output [$inst findITerm [expr { [string match ICG* $master_name] ? "GCLK" : "Y" }]]
  set net [$output getNet]
  if { $net eq "NULL" || ![sta::is_clock [sta::find_pin [$output getName]]] } {
    continue
  }
  lassign [sink_xy $output] xd yd
  set across {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [sink_xy $iterm] x y
    if { [across_macro $xd $yd $x $y] } {
      lappend across [list $iterm $x $y]
    }
  }
  if { [llength $across] == 0 } {
    continue
  }
  set copy [odb::dbInst_create $block $master "[$inst getName]_side"]
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if { [$iterm isInputSignal] && $pin_net ne "NULL" } {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
    }
  }
  set copy_net [odb::dbNet_create $block "[$net getName]_side"]
  $copy_net setSigType CLOCK
  [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
  foreach sink $across {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  move_to_middle $copy $across
  incr side_copies
}
puts "CTS $side_copies tree buffers and gates copied for their loads across a macro"
# The gate copies load their enable and scan enable nets as well.
estimate_parasitics -placement
hold_test_pins 0
repair_design
hold_test_pins 1

# CLOCK SLEW REPAIR
# A gate copy over the limit becomes an ICGx8DC, and a tree buffer below
# BUFx24 becomes one. A driver that is already the strongest of its kind
# gets a copy on its own input, and the two share its loads by position.
proc clock_net_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [get_pins [$iterm getName]]
      set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    }
  }
  return $worst
}

proc repair_clock_slew { limit rounds } {
  set block [ord::get_db_block]
  set strongest_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
  set strongest_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set sized 0
  set copied 0
  set_propagated_clock [all_clocks]
  for { set round 0 } { $round <= $rounds } { incr round } {
    estimate_parasitics -placement
    set over {}
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      set gate [string match ICG* $master_name]
      if { !$gate && [lsearch -exact $::clock_cells $master_name] < 0 } {
        continue
      }
      set output [$inst findITerm [expr { $gate ? "GCLK" : "Y" }]]
      set net [$output getNet]
      if { $net eq "NULL" || ![sta::is_clock [sta::find_pin [$output getName]]] } {
        continue
      }
      if { [clock_net_slew $net] > $limit } {
        lappend over [list $inst $net $gate]
      }
    }
    if { [llength $over] == 0 || $round == $rounds } {
      break
    }
    foreach entry $over {
      lassign $entry inst net gate
      set strongest [expr { $gate ? $strongest_gate : $strongest_buffer }]
      if { [$inst getMaster] ne $strongest } {
        $inst swapMaster $strongest
        incr sized
        continue
      }
      set sinks {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lassign [sink_xy $iterm] x y
          lappend sinks [list $iterm $x $y]
        }
      }
      if { [llength $sinks] < 2 } {
        continue
      }
      lassign [split_sinks $sinks [expr { ([llength $sinks] + 1) / 2 }]] kept moved
      set copy [odb::dbInst_create $block $strongest "[$inst getName]_slew[incr copied]"]
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if { [$iterm isInputSignal] && $pin_net ne "NULL" } {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
        }
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_slew$copied"]
      $copy_net setSigType CLOCK
      [$copy findITerm [expr { $gate ? "GCLK" : "Y" }]] connect $copy_net
      foreach sink $moved {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      move_to_middle $inst $kept
      move_to_middle $copy $moved
    }
  }
  unset_propagated_clock [all_clocks]
  return [list $sized $copied [llength $over]]
}

lassign [repair_clock_slew $clock_slew_limit 4] sized copied left
puts "CTS clock slew repair: $sized drivers sized up, $copied copies, $left nets still over $clock_slew_limit ps"

# LEAF BALANCING
# The builder balances the clock gates and the free registers as sinks of one
# tree, but not what lies below them. In run 021 the registers of core_clk
# arrived between 478 and 551 ps at the slow corner, and the tree stage's
# worst paths lost 126 ps (lane 2's have_a, a free register behind five delay
# buffers, into an early gate's write words) and 65 ps (two copies of the
# state gate of the context pipeline) to skew that placement did not see. Every
# group of registers, those below one clock gate or the free registers of one
# leaf net, whose mean arrival lies more than balance_tolerance below its
# clock's balance_percentile of register arrivals gets delay buffers: at the
# gate's clock input for a gated group, so that its enable check moves with
# its registers, and among the registers for free ones. A free group's buffer
# drives at most free_group_size registers that lie together and is a BUFx8:
# one BUFx4 for 21 registers gave 161 clock pins over the 60 ps slew limit at
# the typical corner (run 016).
set free_buffer BUFx8_ASAP7_75t_L
set gate_buffer BUFx4_ASAP7_75t_L
set free_group_size 8
set balance_percentile 0.90
set balance_tolerance 8.0
set balance_rounds 6
# An SRAM behind a gate of its own (the context banks) counts as a register
# that arrives macro_advance later than it does, so that its gate is padded
# to clock it that much ahead of the registers (see MACRO CLOCK PINS).
set macro_advance 50.0

# The root net of a register's clock path and the nearest gate above it
proc clock_path { net } {
  set gate "NULL"
  while { 1 } {
    set driver [leaf_driver $net]
    if { $driver eq "NULL" } {
      return [list [$net getName] $gate]
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      if { $gate eq "NULL" } {
        set gate $driver
      }
      set input [$driver findITerm CLK]
    } else {
      set input [$driver findITerm A]
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return [list [$net getName] $gate]
    }
    set net [$input getNet]
  }
}

proc clock_arrival { inst } {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# A chain of count buffers ahead of the pin, placed at xy
proc insert_delay { pin count master_name xy prefix } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net [$pin getNet]
  $pin disconnect
  for { set i 0 } { $i < $count } { incr i } {
    set index [incr ::delay_added]
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set delayed [odb::dbNet_create $block "${prefix}_net_$index"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation {*}$xy
    $buffer setPlacementStatus PLACED
    set net $delayed
  }
  $pin connect $net
}

set ::delay_added 0
set free_added 0
set gate_added 0
set targets [dict create]
set_propagated_clock [all_clocks]
for { set round 0 } { $round < $balance_rounds } { incr round } {
  estimate_parasitics -placement
  set clock_arrivals [dict create]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { ![is_scan_flop $inst] && ![is_plain_flop $inst] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    lassign [clock_path $net] root gate
    set arrival [clock_arrival $inst]
    dict lappend clock_arrivals $root $arrival
    if { $gate ne "NULL" } {
      dict lappend groups [list $root gate [$gate getName]] [list $inst $arrival]
    } else {
      dict lappend groups [list $root free [$net getName]] [list $inst $arrival]
    }
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![sta::is_clock [sta::find_pin [$iterm getName]]] } {
        continue
      }
      lassign [clock_path $net] root gate
      if { $gate ne "NULL" } {
        set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
        dict lappend groups [list $root gate [$gate getName]] [list $inst [expr { $arrival + $macro_advance }]]
      }
    }
  }
  # The targets are set once, from the tree as built, since every buffer
  # added moves the percentile up.
  dict for { root arrivals } $clock_arrivals {
    set sorted [lsort -real $arrivals]
    if { $round == 0 } {
      dict set targets $root [lindex $sorted [expr { int($balance_percentile * ([llength $sorted] - 1)) }]]
    }
    puts [format "CTS round %d %s: %d registers from %.0f to %.0f ps, median %.0f, target %.0f" $round $root \
      [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr { [llength $sorted] / 2 }]] \
      [dict get $targets $root]]
  }
  set inserted 0
  set short_groups 0
  dict for { key members } $groups {
    lassign $key root kind name
    set sum 0.0
    foreach member $members {
      set sum [expr { $sum + [lindex $member 1] }]
    }
    set short [expr { [dict get $targets $root] - $sum / [llength $members] }]
    if { $short <= $balance_tolerance } {
      continue
    }
    incr short_groups
    # BUFx4 on a gate pin and BUFx8 on a few registers give about 18 and 24 ps
    if { $kind eq "gate" } {
      set count [expr { max(1, int($short / 18.0)) }]
      set gate [$block findInst $name]
      insert_delay [$gate findITerm CLK] $count $gate_buffer [$gate getLocation] gate_delay
      incr gate_added $count
      incr inserted $count
      continue
    }
    set count [expr { max(1, int($short / 24.0)) }]
    set located {}
    foreach member $members {
      set inst [lindex $member 0]
      lassign [$inst getLocation] x y
      lappend located [list $inst $x $y]
    }
    foreach part [split_sinks $located $free_group_size] {
      set buffer_net [odb::dbNet_create $block "free_group_net_[incr free_added]"]
      $buffer_net setSigType CLOCK
      set gx 0
      set gy 0
      foreach entry $part {
        lassign $entry inst x y
        set clk [$inst findITerm CLK]
        set leaf [$clk getNet]
        $clk disconnect
        $clk connect $buffer_net
        incr gx $x
        incr gy $y
      }
      set xy [list [expr { $gx / [llength $part] }] [expr { $gy / [llength $part] }]]
      # The group net is driven from the leaf through count buffers
      set first [odb::dbInst_create $block [[ord::get_db] findMaster $free_buffer] "free_delay_[incr ::delay_added]"]
      [$first findITerm A] connect $leaf
      [$first findITerm Y] connect $buffer_net
      $first setLocation {*}$xy
      $first setPlacementStatus PLACED
      if { $count > 1 } {
        insert_delay [$first findITerm A] [expr { $count - 1 }] $free_buffer $xy free_delay
      }
      incr inserted $count
    }
  }
  puts "CTS balancing round $round: $short_groups groups short of their target, $inserted buffers"
  if { $inserted == 0 } {
    break
  }
}
unset_propagated_clock [all_clocks]
detailed_placement
puts "CTS $::delay_added delay buffers ($gate_added at gates) after [elapsed]"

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

# An SRAM's inputs hold for 50 ps after its clock. On the leaf of the
# nearest register its clock came 40 to 70 ps after that register's (the
# SRAM's pin load, and free registers' delay buffers), and hold repair put 2,830
# buffers on SRAM inputs (run 021). The SRAM joins the tree up the nearest
# register's clock path, at the first net whose arrival is macro_advance or
# more ahead of that register's. Its inputs come from flops beside it, whose
# setup has room for that.
proc net_arrival { net } {
  set driver [leaf_driver $net]
  if { $driver eq "NULL" } {
    return 0.0
  }
  set output [expr { [string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y" }]
  return [get_property [get_pins "[$driver getName]/$output"] arrival_max_rise]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
  set register_arrival [net_arrival $best]
  while { [$best getName] ne $root_name } {
    set driver [leaf_driver $best]
    if { $driver eq "NULL" || ![is_buffer [[$driver getMaster] getName]] } {
      break
    }
    set best [[$driver findITerm A] getNet]
    if { $register_arrival - [net_arrival $best] >= $macro_advance } {
      break
    }
  }
  $iterm connect $best
  puts [format "CTS %-50s on %-40s register %.1f um away, %.0f ps ahead of it" [$iterm getName] [$best getName] \
    [um $best_distance] [expr { $register_arrival - [net_arrival $best] }]]
}
unset_propagated_clock [all_clocks]
lassign [repair_clock_slew $clock_slew_limit 4] sized copied left
puts "CTS clock slew repair after balancing: $sized drivers sized up, $copied copies, $left nets still over $clock_slew_limit ps"
if { $unplaced > 0 } {
  utl::warn FLW 45 "$unplaced macro clock pins found no register leaf and went back to their root net."
}

# SCAN ORDER BY CLOCK LEAF
# Every scan link is a shift-mode hold path, and links between flops on
# different leaves of the tree carry the skew between them: on the clock tree
# of run 008, 15,459 of the hold buffers drove scan inputs. Each chain keeps
# its flops, its first pin and its last flop (never a synchronizer's first
# stage), and visits them leaf by leaf, the leaves in the order in which the
# chain met them.
proc chain_load { net } {
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst] } {
        return $inst
      }
      if { [is_buffer [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return "NULL"
}

proc remove_dangling_buffers { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver eq "NULL" || ![is_buffer [[$driver getMaster] getName]] } {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set hops_before 0
set hops_after 0
for { set index 0 } { [set port [$block findBTerm scan_in\[$index\]]] ne "NULL" } { incr index } {
  set order {}
  set flop [chain_load [$port getNet]]
  while { $flop ne "NULL" } {
    lappend order $flop
    set flop [chain_load [[$flop findITerm QN] getNet]]
  }
  set last [lindex $order end]
  set leaves [dict create]
  foreach flop [lrange $order 0 end-1] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set new_order {}
  dict for { leaf flops } $leaves {
    lappend new_order {*}$flops
  }
  lappend new_order $last
  for { set i 1 } { $i < [llength $order] } { incr i } {
    set previous_net [[[lindex $order [expr { $i - 1 }]] findITerm CLK] getNet]
    if { $previous_net ne [[[lindex $order $i] findITerm CLK] getNet] } {
      incr hops_before
    }
    set previous_net [[[lindex $new_order [expr { $i - 1 }]] findITerm CLK] getNet]
    if { $previous_net ne [[[lindex $new_order $i] findITerm CLK] getNet] } {
      incr hops_after
    }
  }
  # The first flop of the new order takes the net that fed the old first
  # flop, after the port's input buffer: joined to the port's own net, it left
  # scan_in[1] unbuffered and 14.2 ps short of hold at the slow corner
  # (run 018, sign-off).
  set first_net [[[lindex $order 0] findITerm SI] getNet]
  for { set i 0 } { $i < [llength $new_order] } { incr i } {
    set si [[lindex $new_order $i] findITerm SI]
    set old_net [$si getNet]
    if { $i == 0 } {
      set net $first_net
    } else {
      set net [[[lindex $new_order [expr { $i - 1 }]] findITerm QN] getNet]
    }
    if { $old_net ne $net } {
      $si disconnect
      $si connect $net
      remove_dangling_buffers $old_net
    }
  }
}
puts "CTS scan chains reordered by clock leaf: $hops_before links between leaves before, $hops_after after"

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
foreach path [find_timing_paths -path_delay max -scenes slow -path_group core_clk -group_path_count 10 -endpoint_path_count 1] {
  puts [format "CTS before repair %.1f ps from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "CTS timed after [elapsed]"

# DETAILED PLACEMENT
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Buffer removal is left out: for every candidate it sums the area of the
# whole design (RepairDesign::init), which kept an uncapped repair of the
# 7,300 failing endpoints from finishing its first 100 moves in 30 minutes.
# The repair stays capped while setup is missed in the RTL.
puts "CTS [strengthen_worst_paths 100.0 200 -scenes slow] cells on the worst paths take a stronger drive"
slvt_by_plan cts [margin_ui $::guard_band(cts)] -scenes slow
estimate_parasitics -placement
repair_timing -setup -setup_margin [margin_ui $::guard_band(cts)] -repair_tns 100 -skip_buffer_removal \
  -max_iterations 300
puts "CTS setup repair done after [elapsed]"

# Slew and load misses that setup repair left, the scan enable's included,
# ahead of hold repair: run after it, its buffers left scan links in the
# scanner 16 ps short of hold on the trial of run 021's placement.
estimate_parasitics -placement
hold_test_pins 0
repair_design
hold_test_pins 1

# HOLD REPAIR
# Hold buffers stay LVT, as SLVT is barred after the plan's swaps. Hold repair
# may not cut into setup here: allowed to, it took run 029's tree from -0.1 to
# -40.5 ps with 6,451 buffers. The hold misses that it leaves go to the hold
# repair of the global route and of the routed ECO.
hold_test_pins 0
repair_hold -hold_margin [margin_ui 0.010]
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

source [file join [file dirname [info script]] stage_common.tcl]

load_stage slow
source $::layer_rc_script
read_sdc $::sdc(func)
model_gate_latency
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

# GLOBAL PLACEMENT
# Target density a little above the uniform one, and at least the kit's 0.60
set uniform_density [gpl::get_global_placement_uniform_density]
set density [expr { max(0.60, $uniform_density + 0.10) }]
puts [format "PLACE uniform density %.3f, target density %.3f" $uniform_density $density]
# Timing-driven mode took 44 minutes at 143,000 cells against 8 without it, and
# the slack is still set by the RTL, so repair after placement does the timing.
global_placement -routability_driven -density $density
puts "PLACE global placement done after [elapsed]"

# The channel blockages steer global placement only. This OpenROAD's legalizer
# stalls on blockages with a density limit, so they go once it is done.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
# The chains are split by clock domain, in proportion to each domain's flops.
# A domain's flops are cut into vertical strips of equal count, one a chain.
# Each chain runs down the west half of its strip and back up the east half,
# so that both its ends are near the scan pins on the north edge. SDFH shifts
# QN into the next SI, so every stage inverts the shifted data.
set domains [register_domains]
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    dict lappend domain_flops [dict get $domains [$inst getName]] $inst
  }
}

set chain_count 0
foreach bterm [$block getBTerms] {
  if { [string match scan_in* [$bterm getName]] } {
    incr chain_count
  }
}
set flop_total 0
dict for { clock flops } $domain_flops {
  incr flop_total [llength $flops]
}
set chains_per_domain [dict create]
set remainders {}
set assigned 0
dict for { clock flops } $domain_flops {
  set share [expr { double($chain_count) * [llength $flops] / $flop_total }]
  set whole [expr { max(1, int($share)) }]
  dict set chains_per_domain $clock $whole
  incr assigned $whole
  lappend remainders [list $clock [expr { $share - int($share) }]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if { $assigned >= $chain_count } {
    break
  }
  dict incr chains_per_domain [lindex $entry 0]
  incr assigned
}

proc x_of { inst } {
  return [lindex [$inst getLocation] 0]
}

proc y_of { inst } {
  return [lindex [$inst getLocation] 1]
}

# Half a strip in bands, alternating direction
proc snake { flops band_height downward } {
  set bands [dict create]
  foreach inst $flops {
    dict lappend bands [expr { [y_of $inst] / $band_height }] $inst
  }
  set order {}
  set band_keys [lsort -integer [dict keys $bands]]
  if { $downward } {
    set band_keys [lreverse $band_keys]
  }
  set eastward 1
  foreach key $band_keys {
    set band [lsort -command compare_x [dict get $bands $key]]
    if { !$eastward } {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set eastward [expr { !$eastward }]
  }
  return $order
}

proc compare_x { a b } {
  return [expr { [x_of $a] - [x_of $b] }]
}

set band_height [dbu 5.4]
set chains {}
dict for { clock flops } $domain_flops {
  set count [dict get $chains_per_domain $clock]
  set flops [lsort -command compare_x $flops]
  set per_chain [expr { double([llength $flops]) / $count }]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set strip [lrange $flops [expr { round($chain * $per_chain) }] [expr { round(($chain + 1) * $per_chain) - 1 }]]
    set half [expr { [llength $strip] / 2 }]
    set order [concat [snake [lrange $strip 0 [expr { $half - 1 }]] $band_height 1] \
      [snake [lrange $strip $half end] $band_height 0]]

    # No chain may end on a synchronizer's first stage, so the last ordinary
    # flop is moved to the end.
    for { set last [expr { [llength $order] - 1 }] } { $last >= 0 } { incr last -1 } {
      if { ![is_marked_sync_first_stage [lindex $order $last]] } {
        break
      }
    }
    if { $last < 0 } {
      utl::error FLW 40 "A chain on $clock has only synchronizer first stages."
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains [list [x_of [lindex $strip 0]] $clock $order]
  }
}

# Scan ports in west-to-east order, as the pins stand
proc connect_pin { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { [$bterm getNet] eq "NULL" } {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$bterm getNet]
}

# The RTL ties scan_out low. Its tie cell and any buffer after it go first.
proc release_output { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver eq "NULL" } {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set report [open [report_path scan_chains.rpt] w]
set index 0
foreach chain [lsort -real -index 0 $chains] {
  lassign $chain x clock order
  connect_pin [[lindex $order 0] findITerm SI] [port_net scan_in\[$index\]]
  for { set i 1 } { $i < [llength $order] } { incr i } {
    set previous [lindex $order [expr { $i - 1 }]]
    connect_pin [[lindex $order $i] findITerm SI] [[$previous findITerm QN] getNet]
  }
  release_output scan_out\[$index\]
  [$block findBTerm scan_out\[$index\]] connect [[[lindex $order end] findITerm QN] getNet]
  foreach channel [list stdout $report] {
    puts $channel [format "PLACE chain %2d  %-10s %6d flops  first %s  last %s" $index $clock \
      [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  incr index
}
close $report
puts "PLACE scan stitched after [elapsed]"

# The SDC gives each scan port the clock of its chain, so it is read again.
read_sdc $::sdc(func)

# LEGALIZATION
# Cells move onto rows, clear of the macro halos, so that the floorplan check
# and the early sign-off run see legal positions.
detailed_placement
check_placement
puts "PLACE legalized after [elapsed]"

write_db $::env(OUT)

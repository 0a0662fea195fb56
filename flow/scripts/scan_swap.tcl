source [file join [file dirname [info script]] stage_common.tcl]

load_stage slow
read_sdc $::sdc(func)

set block [ord::get_db_block]
set db [ord::get_db]

# SYNTHESIS BUFFERS
# ABC buffers a net of high fanout as a chain: the scanner's byte count
# c_bytes[0] reached its table through nine buffers in a row, each driving ten
# loads; the ten worst core_clk paths at global route in run 017 (-124 to
# -205.5 ps) ran through five to ten buffers each.
# The netlist loses every buffer here, and placement's repair_design buffers
# the nets again as trees laid out over their loads. The floorplan database
# keeps the synthesized netlist, on which the outline's starting utilization
# is measured (removed there, run 018 started at 50.0% instead of 52%).
proc buffer_count { } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![info exists ::is_buffer_master($master_name)] } {
      set cell [lindex [get_lib_cells -quiet */$master_name] 0]
      set ::is_buffer_master($master_name) [expr { $cell ne "" && [get_property $cell is_buffer] }]
    }
    incr count $::is_buffer_master($master_name)
  }
  return $count
}
set buffers_before [buffer_count]
remove_buffers
set buffers_after [buffer_count]
puts "SCAN synthesis buffers: $buffers_before, $buffers_after left after removal"
set_block_figure synthesis_buffers_removed [expr { $buffers_before - $buffers_after }]

# FLOPS BEFORE THE SWAP
set domains [register_domains]
set async_ports [asynchronous_port_names]
set flops {}
set per_domain [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if { ![is_plain_flop $inst] } {
    continue
  }
  lappend flops $inst
  if { ![dict exists $domains [$inst getName]] } {
    utl::error FLW 20 "Flop [$inst getName] is clocked by no SDC clock."
  }
  dict incr per_domain [dict get $domains [$inst getName]]
  if { [is_sync_first_stage $inst $domains $async_ports] } {
    dict set first_stages [$inst getName] 1
  }
}

# SWAP
# ASAP7's SDFH has only QN, which equals !D in functional mode as DFFHQN's does,
# so a DFFHQN becomes the SDFH of its drive. A flop with Q (DFFHQx4) becomes
# SDFHx4 with an inverter after QN. SI is looped to the flop's own QN until
# placement stitches the chains, which keeps a huge tie net out of global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
set unscannable {}
set inverters 0
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])Q(N?)x([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> edge has_qn drive vt] } {
    lappend unscannable "$name ($master_name)"
    continue
  }
  set twin [$db findMaster SDF${edge}x[expr { min($drive, 4) }]_ASAP7_75t_$vt]
  if { $twin eq "NULL" } {
    lappend unscannable "$name ($master_name)"
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni { POWER GROUND } && [$iterm getNet] ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]

  foreach { pin net } $connections {
    if { $pin eq "Q" } {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q_inverter]
      set inverted [odb::dbNet_create $block ${name}_qn]
      [$scan_flop findITerm QN] connect $inverted
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect $net
      incr inverters
    } else {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  set qn [$scan_flop findITerm QN]
  if { [$qn getNet] eq "NULL" } {
    $qn connect [odb::dbNet_create $block ${name}_qn]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [$qn getNet]

  if { [dict exists $first_stages $name] } {
    mark_sync_first_stage $scan_flop
  }
  dict incr swapped "$master_name -> [$twin getName]"
}

# COUNTS
set report [open [report_path scan_swap.rpt] w]
foreach channel [list stdout $report] {
  puts $channel "SCAN flops found      [llength $flops]"
  dict for { swap count } $swapped {
    puts $channel [format "SCAN %6d  %s" $count $swap]
  }
  puts $channel "SCAN Q inverters      $inverters"
  dict for { clock count } $per_domain {
    puts $channel "SCAN flops on $clock  $count"
  }
  puts $channel "SCAN synchronizer first stages marked  [dict size $first_stages]"
  puts $channel "SCAN left without a scan twin  [llength $unscannable]"
  foreach name $unscannable {
    puts $channel "SCAN   $name"
  }
}
close $report

if { [llength $unscannable] > 0 } {
  utl::error FLW 21 "[llength $unscannable] flops have no scan twin."
}

write_db $::env(OUT)

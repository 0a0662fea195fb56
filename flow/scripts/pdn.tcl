source [file join [file dirname [info script]] stage_common.tcl]

read_db $::env(IN)
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails, M5 straps at the pitch of the kit's grid for plain blocks, and M6
# straps at that of its grid for blocks with macros. Every M5 strap meets
# every rail of its net through a stack of V2 to V4 with M3 and M4 pads: at a
# pitch of 2.16 um these were about 96,000 stacks, and 35% of the detailed
# router's violations after two passes touched a supply shape, 3,321 of them
# M3 spacing to one (run 018). At 5.4 um there are 2.5 times fewer. Static IR
# drop at 2.16 um read 1.66% at the worst SRAM pin and 0.80% at the worst
# standard cell; along one sampled row the drop varied by under 0.3 mV across
# two strap pitches (run 016 sign-off).
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513

# M7 straps between the channels
# The straps stand only in the stretches between channels, so that no M7 shape
# and no V6 or V7 cut of the grid lies in a channel. Cells and macros under a
# channel reach M7 only over M6, so a full stretch carries two pairs.
set m7_width 0.544
set m7_spacing 0.48
set pair_width [expr { 2 * $m7_width + $m7_spacing }]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set free_from $core_x0
set stretches {}
foreach channel [m7_channels] {
  lappend stretches [list $free_from [um [lindex $channel 0]]]
  set free_from [um [lindex $channel 1]]
}
lappend stretches [list $free_from $core_x1]
if { [llength $stretches] < 2 } {
  utl::error FLW 30 "No M7 channels in the floorplan."
}
set m7_pairs 0
foreach stretch $stretches {
  lassign $stretch x0 x1
  set x0 [expr { max($x0, $core_x0) }]
  set x1 [expr { min($x1, $core_x1) }]
  if { $x1 - $x0 >= 2 * ($pair_width + 2.0) } {
    set places { 0.25 0.75 }
  } elseif { $x1 - $x0 >= $pair_width + 2.0 } {
    set places { 0.5 }
  } else {
    continue
  }
  foreach place $places {
    set offset [expr { $x0 + $place * ($x1 - $x0) - $pair_width / 2 - $core_x0 }]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
      -pitch [expr { $core_x1 - $core_x0 }] -offset $offset -number_of_straps 1
    incr m7_pairs
  }
}
puts "PDN $m7_pairs M7 strap pairs outside [llength [m7_channels]] channels"

# Mesh, with the supply pins on M9
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

# Connections
# M6 connects to M8 only through the M7 straps. The cut pitches keep pdngen's
# via arrays inside the deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAMs' supply pins are M4 bars. Dense M5 straps over each macro reach
# them and meet the core grid's M6 straps.
set sram_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
foreach net { VDD VSS } {
  check_power_grid -net $net -error_file [report_path pdn_$net.rpt]
}

set shapes 0
foreach net { VDD VSS } {
  foreach swire [[$block findNet $net] getSWires] {
    incr shapes [llength [$swire getWires]]
  }
}
puts "PDN $shapes supply shapes"

write_db $::env(OUT)

source [file join [file dirname [info script]] stage_common.tcl]

# One mode a session, since a port delay that counts from a register pin
# cannot be replaced by another mode's.
set mode $::env(MODE)
set views $::env(OUT)
file mkdir $views
read_db $::env(IN)
read_libraries slow
set block [ord::get_db_block]

# SDC
# Written from the routed layout, so that the port budgets name their
# reference registers and the file needs nothing beside it.
read_spef [file join $views ${::design}_slow.spef]
set ::clock_tree_built 1
read_sdc $::sdc($mode)
write_sdc -no_timestamp [file join $views $::design.$mode.sdc]
puts "VIEWS wrote the $mode SDC"
if { $mode ne "func" } {
  exit
}

# NETLIST
# Fill, taps and other cells without signal pins stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni { POWER GROUND } } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $views $::design.v]
puts "VIEWS wrote the netlist"

# ABSTRACT
# Each layer that the block uses is obstructed whole, except M7, where the
# abstract obstructs only the stretches between the channels, so that the top
# level can route through them. The channel obstructions themselves would go
# into the abstract as they stand, so they are removed first.
set channels [m7_channels]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set lef [file join $views $::design.lef]
write_abstract_lef -bloat_occupied_layers $lef

set die [$block getDieArea]
set height [um [$die dy]]
set stretches {}
set from [$die xMin]
foreach channel $channels {
  lappend stretches [list $from [lindex $channel 0]]
  set from [lindex $channel 1]
}
lappend stretches [list $from [$die xMax]]
set m7_rects {}
foreach stretch $stretches {
  lassign $stretch x0 x1
  if { $x1 > $x0 } {
    lappend m7_rects [format "     RECT  %.3f 0 %.3f %.3f ;" [um [expr { $x0 - [$die xMin] }]] \
      [um [expr { $x1 - [$die xMin] }]] $height]
  }
}

set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set text {}
set layer ""
set in_obstructions 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstructions 1
  } elseif { $in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    lappend text $line
    if { $layer eq "M7" } {
      lappend text {*}$m7_rects
    }
    continue
  } elseif { [regexp {^\s*END\s*$} $line] } {
    set in_obstructions 0
    set layer ""
  }
  if { $in_obstructions && $layer eq "M7" && [regexp {^\s*RECT\s} $line] } {
    continue
  }
  lappend text $line
}
set channel [open $lef w]
puts -nonewline $channel [join $text \n]
close $channel
if { [llength [lsearch -all -regexp $text {^\s*LAYER M7 ;}]] != 1 } {
  utl::error FLW 70 "The abstract has no single M7 obstruction to open."
}
puts "VIEWS wrote the abstract with [llength $channels] M7 channels open"

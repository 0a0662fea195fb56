source [file join [file dirname [info script]] stage_common.tcl]

read_db $::env(IN)
set block [ord::get_db_block]

# FILL
# Filler cells only. Decap cells placed after routing can break spacing to the
# wires over them. Each flavour needs its own fillers, which keep its implant
# layer continuous, so they are taken from every cell library loaded.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]] } {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
report_design_area

set filled 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $fillers } {
    incr filled
  }
}
puts "FINAL $filled filler cells"

write_db $::env(OUT)

# DEF FOR THE GDS
# The M7 channel obstructions only steer this block's router and are no layout.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def [file rootname $::env(OUT)].def
puts "FINAL wrote $::env(OUT) and its DEF"

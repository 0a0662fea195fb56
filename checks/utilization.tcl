set name utilization
set planned 0.52
set tolerance 0.01

proc finish { passed figure } {
  global name
  puts "[expr { $passed ? "PASS" : "FAIL" }] $name: $figure"
  exit [expr { $passed ? 0 : 1 }]
}

proc load { path } {
  if { ![file exists $path] } {
    finish 0 "no database $path"
  }
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] } {
    finish 0 "cannot read $path: $message"
  }
  return [[$db getChip] getBlock]
}

proc um2 { block box } {
  set unit [$block getDbUnitsPerMicron]
  return [expr { double([$box dx]) * [$box dy] / ($unit * $unit) }]
}

# Cells and macros over the core, taps and fill left out
proc utilization { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in { CORE_WELLTAP CORE_SPACER } } {
      continue
    }
    set unit [$block getDbUnitsPerMicron]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($unit * $unit) }]
  }
  return [expr { $area / [um2 $block [$block getCoreArea]] }]
}

if { ![info exists ::env(IN)] } {
  finish 0 "IN is not set"
}
set floorplan_path [file join [file dirname $::env(IN)] 2_floorplan.odb]
if { [info exists ::env(FLOORPLAN)] } {
  set floorplan_path $::env(FLOORPLAN)
}

# The floorplan database holds the synthesized netlist on the outline, so its
# utilization is the starting one that the outline was sized for.
set floorplan [load $floorplan_path]
set stage [load $::env(IN)]
set start [utilization $floorplan]
set now [utilization $stage]

set outline {}
foreach block [list $floorplan $stage] {
  set core [$block getCoreArea]
  set die [$block getDieArea]
  lappend outline [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
set core [$stage getCoreArea]
set unit [$stage getDbUnitsPerMicron]
set figure [format "start %.1f%% against %.0f%% +- %.0f, now %.1f%%, core %.1f x %.1f um" [expr { 100 * $start }] \
  [expr { 100 * $planned }] [expr { 100 * $tolerance }] [expr { 100 * $now }] \
  [expr { double([$core dx]) / $unit }] [expr { double([$core dy]) / $unit }]]

if { [lindex $outline 0] ne [lindex $outline 1] } {
  finish 0 "$figure, outline differs from the floorplan's"
}
if { abs($start - $planned) > $tolerance } {
  finish 0 "$figure, start utilization off the plan"
}
finish 1 $figure

source $::env(PLATFORM_TCL)

# NETLIST
read_lef $::tech_lef
foreach lef [concat $::std_lefs $::macro_lefs] {
  read_lef $lef
}
foreach lib $::lib_files(slow) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design lombok_trs

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}
set fields {cells flops gates buffers slvt macros}

# COUNT BY UNIT
# A unit is an instance of the top level. Cells of the top itself count as top.
set units {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set path [split [$inst getName] /]
  set unit [expr { [llength $path] > 1 ? [lindex $path 0] : "top" }]
  if { $unit ni $units } {
    lappend units $unit
    foreach field $fields {
      set count($unit,$field) 0
    }
    set area($unit) 0.0
  }

  set cell_area [expr { double([$master getWidth]) * [$master getHeight] / ($micron * $micron) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $cell_area }]
    incr count($unit,macros)
    lappend macro_insts($name) [$inst getName]
    continue
  }
  incr count($unit,cells)
  set area($unit) [expr { $area($unit) + $cell_area }]

  if { [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name] } {
    incr count($unit,flops)
    if { ![regexp {^DFFHQNx[123]_ASAP7_75t_L$} $name] } {
      lappend failures "[$inst getName] is a $name, which has no LVT scan twin"
    }
  }
  if { [string match ICG* $name] } {
    incr count($unit,gates)
    lappend gates [$inst getName]
    if { $name ne $::clock_gate_cell } {
      lappend failures "[$inst getName] is a $name, not $::clock_gate_cell"
    }
  }
  if { [regexp {^(BUF|TIE)} $name] } {
    incr count($unit,buffers)
  }
  if { [string match $::slvt_cells $name] } {
    incr count($unit,slvt)
  }
}

# MACROS
foreach { name expected } {fakeram_256x128 4 fakeregfile_64x64 8 fakeram7_256x32 2} {
  set found [expr { [info exists macro_insts($name)] ? [llength $macro_insts($name)] : 0 }]
  if { $found != $expected } {
    lappend failures "$found $name macros, where the design has $expected"
  }
}

# CLOCK GATES
# Each trs_clock_gate instance of the netlist must hold one ICG, named gate.
set channel [open $::env(NETLIST)]
set instances [regexp -all -line {^\s*trs_clock_gate\s+\S+} [read $channel]]
close $channel
set gate_count [expr { [info exists gates] ? [llength $gates] : 0 }]
set named [expr { $gate_count ? [llength [lsearch -all -glob $gates */gate]] : 0 }]
if { $gate_count != $instances || $named != $instances } {
  lappend failures "$instances trs_clock_gate instances, but $gate_count ICG cells ($named of them in a gate wrapper)"
}

# TABLE
set total_area 0.0
foreach field $fields {
  set total($field) 0
}
set lines [list [format "%-28s %8s %7s %6s %8s %6s %7s %10s" unit cells flops gates buffers slvt macros area_um2]]
foreach unit [lsort -dictionary $units] {
  set row [format "%-28s" $unit]
  foreach field $fields width {8 7 6 8 6 7} {
    append row [format " %${width}d" $count($unit,$field)]
    incr total($field) $count($unit,$field)
  }
  lappend lines [append row [format " %10.1f" $area($unit)]]
  set total_area [expr { $total_area + $area($unit) }]
}
set row [format "%-28s" total]
foreach field $fields width {8 7 6 8 6 7} {
  append row [format " %${width}d" $total($field)]
}
lappend lines [append row [format " %10.1f" $total_area]]
set slvt_share [expr { 100.0 * $total(slvt) / max(1, $total(cells)) }]
lappend lines "" [format "SLVT share %.2f%% of %d cells (cap %.0f%%)" $slvt_share $total(cells) [expr { 100 * $::slvt_cap }]]
lappend lines [format "instances %d, of which %d macros and %d buffers or ties" \
  [expr { $total(cells) + $total(macros) }] $total(macros) $total(buffers)]
lappend lines [format "area %.1f um2 of cells and %.1f um2 of macros" $total_area $macro_area]
foreach failure $failures {
  lappend lines "FAIL $failure"
}

set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if { [llength $failures] } {
  exit 1
}

set name slvt_share
set cap 0.25

proc finish { passed figure } {
  global name
  puts "[expr { $passed ? "PASS" : "FAIL" }] $name: $figure"
  exit [expr { $passed ? 0 : 1 }]
}

if { ![info exists ::env(IN)] || ![file exists $::env(IN)] } {
  finish 0 "no database [expr { [info exists ::env(IN)] ? $::env(IN) : {(IN unset)} }]"
}
if { [catch { read_db $::env(IN) } message] } {
  finish 0 "cannot read $::env(IN): $message"
}

# Logic cells only: macros, taps, fill and decap are left out of the count.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ni { CORE CORE_TIEHIGH CORE_TIELOW } } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
if { $cells == 0 } {
  finish 0 "no logic cell in $::env(IN)"
}

set share [expr { double($slvt) / $cells }]
set figure [format "%.1f%% SLVT (%d of %d logic cells), cap %.0f%%" [expr { 100 * $share }] $slvt $cells \
  [expr { 100 * $cap }]]
if { $share > $cap } {
  finish 0 "$figure, over the cap"
}
finish 1 $figure

set repo [pwd]
set out [file normalize [lindex $argv 0]]
set kit [file join $::env(FLOW_HOME) platforms asap7]

proc fail { message } {
  puts stderr "setup: $message"
  exit 1
}

# One name or pattern per line; blank lines and comments are skipped.
proc read_list { path } {
  set names {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if { $line ne "" && ![string match #* $line] } {
      lappend names $line
    }
  }
  close $channel
  return $names
}

proc read_text { path } {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  if { [string match *.gz $path] } {
    set data [zlib gunzip $data]
  }
  return $data
}

proc only_file { pattern } {
  set found [glob -nocomplain $pattern]
  if { [llength $found] != 1 } {
    fail "expected one file for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# BLOCK DATA
source $repo/flow/block/design.tcl
source $repo/flow/block/guard_bands.tcl
set layer_rc $repo/flow/block/layer_rc.tcl

# KIT FILES
# LVT is the main flavour and SLVT serves setup repair. RVT is not used, since
# it is the slowest at the slow corner and no leakage budget calls for it.
set flavours {L SL}
set corners {slow SS fast FF typical TT}
set families {AO INVBUF OA SEQ SIMPLE}

set tech_lef [only_file $kit/lef/asap7_tech_1x_*.lef]
set std_lefs {}
foreach flavour $flavours {
  lappend std_lefs [only_file $kit/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
  lappend macro_lefs [only_file $kit/lef/$macro.lef]
  lappend macro_libs [only_file $kit/lib/NLDM/$macro.lib]
}

# The cell libraries come first, so that the session's units are the cells' ps and fF.
foreach { corner letters } $corners {
  set libs($corner) {}
  foreach flavour $flavours {
    foreach family $families {
      lappend libs($corner) [only_file $kit/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${letters}_nldm_2*.lib*]
    }
  }
  lappend libs($corner) {*}$macro_libs
}

# CELL NAMES
proc names_in { text pattern } {
  return [lmap { line name } [regexp -all -inline -line $pattern $text] { set name }]
}

set lef_cells {}
foreach lef $std_lefs {
  lappend lef_cells {*}[names_in [read_text $lef] {^MACRO\s+(\S+)}]
}
set lib_cells {}
foreach lib $libs(slow) {
  lappend lib_cells {*}[names_in [read_text $lib] {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)}]
}

# DON'T-USE LIST
# The kit's own list must stay whole, since the run-time platform may only tighten it.
set dont_use [read_list $repo/flow/tech/dont_use.txt]
set kit_dont_use {}
foreach words [names_in [read_text $kit/config.mk] {^export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$}] {
  lappend kit_dont_use {*}$words
}
if { [llength $kit_dont_use] == 0 } {
  fail "no DONT_USE_CELLS found in $kit/config.mk"
}
foreach pattern $kit_dont_use {
  if { $pattern ni $dont_use } {
    fail "the kit's don't-use pattern $pattern is missing from flow/tech/dont_use.txt"
  }
}
foreach pattern $dont_use {
  set matched [llength [lsearch -all -glob $lib_cells $pattern]]
  if { $matched == 0 } {
    fail "don't-use pattern $pattern matches no cell"
  }
  puts "setup: don't use $pattern ($matched cells)"
}

# CLOCK AND HOLD CELLS
proc check_cells { kind names lib_cells lef_cells dont_use } {
  foreach name $names {
    if { $name ni $lib_cells || $name ni $lef_cells } {
      fail "$kind cell $name is not in the kit"
    }
    if { ![string match *_ASAP7_75t_L $name] } {
      fail "$kind cell $name is not LVT"
    }
    foreach pattern $dont_use {
      if { [string match $pattern $name] } {
        fail "$kind cell $name is on the don't-use list ($pattern)"
      }
    }
  }
}
set clock_cells [read_list $repo/flow/tech/clock_cells.txt]
set hold_cells [read_list $repo/flow/tech/hold_cells.txt]
check_cells clock $clock_cells $lib_cells $lef_cells $dont_use
check_cells hold $hold_cells $lib_cells $lef_cells $dont_use

# Fill, taps and ties are placed by name, so they only need to exist.
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
foreach name [concat $fill_cells TAPCELL_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L ICGx1_ASAP7_75t_L] {
  if { $name ni $lef_cells } {
    fail "cell $name is not in the kit's LEF"
  }
}

# GUARD BANDS AND LAYER RC
set previous inf
foreach stage {place cts grt drt} {
  if { ![info exists guard_band($stage)] || ![string is double -strict $guard_band($stage)] } {
    fail "flow/block/guard_bands.tcl gives no guard band for $stage"
  }
  if { $guard_band($stage) < 0 || $guard_band($stage) > $previous } {
    fail "guard band for $stage ($guard_band($stage) ns) is negative or wider than the stage before"
  }
  set previous $guard_band($stage)
}
set previous 0.0
foreach stage {place cts grt eco} {
  if { ![info exists slvt_ceiling($stage)] || ![string is double -strict $slvt_ceiling($stage)] } {
    fail "flow/block/guard_bands.tcl gives no SLVT ceiling for $stage"
  }
  if { $slvt_ceiling($stage) < $previous || $slvt_ceiling($stage) > 0.25 } {
    fail "SLVT ceiling for $stage ($slvt_ceiling($stage)) is below the stage before or over the 25% cap"
  }
  set previous $slvt_ceiling($stage)
}

set tech_layers [names_in [read_text $tech_lef] {^LAYER\s+(\S+)}]
foreach line [split [read_text $layer_rc] \n] {
  set line [string trim $line]
  if { $line eq "" || [string match #* $line] } {
    continue
  }
  if { ![regexp {^(set_layer_rc|set_wire_rc)\s} $line -> command] } {
    fail "flow/block/layer_rc.tcl may only hold set_layer_rc and set_wire_rc: $line"
  }
  if { [regexp -- {-(?:layer|via)\s+(\S+)} $line -> layer] && $layer ni $tech_layers } {
    fail "flow/block/layer_rc.tcl names $layer, which the technology LEF lacks"
  }
}

# RUN-TIME COPY
file delete -force $out
file mkdir $out/lef $out/lib

proc copy_into { folder files } {
  set copies {}
  foreach file $files {
    set copy [file join $folder [file tail $file]]
    if { ![file exists $copy] } {
      file copy $file $copy
    }
    lappend copies $copy
  }
  return $copies
}

set tech_lef [copy_into $out/lef [list $tech_lef]]
set std_lefs [copy_into $out/lef $std_lefs]
set macro_lefs [copy_into $out/lef $macro_lefs]
foreach { corner letters } $corners {
  set libs($corner) [copy_into $out/lib $libs($corner)]
}
file copy $layer_rc $out/layer_rc.tcl

# CLOCK GATE ARCS
# In the kit's view, the condition on an ICG's falling arc disables its default
# arc, so a gate held open by SE or ENA passes no rising edge and its registers
# go untimed in shift. The copies drop that condition, which only adds timing.
foreach lib [glob $out/lib/*_SEQ_*.lib] {
  set text [read_text $lib]
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if { $count == 0 } {
    fail "found no ICG arc to mend in $lib"
  }
  set channel [open $lib w]
  puts -nonewline $channel $text
  close $channel
  puts "setup: mended $count clock gate arcs in [file tail $lib]"
}

# PLATFORM.TCL
proc tcl_list { items } {
  if { [llength $items] <= 1 } {
    return "\[list $items\]"
  }
  return "\[list \\\n  [join $items " \\\n  "]\]"
}

set text "# Generated by flow/tech/setup.tcl from $kit.\n"
append text "set ::platform_dir $out\n"
append text "set ::design $design\n"

append text "\n# LAYOUT VIEWS\n"
append text "set ::tech_lef $tech_lef\n"
append text "set ::std_lefs [tcl_list $std_lefs]\n"
append text "set ::macro_lefs [tcl_list $macro_lefs]\n"
append text "set ::macros [tcl_list $macros]\n"
append text "set ::site asap7sc7p5t\n"
append text "set ::routing_layers(signal) M2-M7\n"
append text "set ::routing_layers(clock) M4-M7\n"

append text "\n# TIMING VIEWS\n"
append text "# Cell libraries come first, so that a session works in ps and fF. The macros\n"
append text "# have only a typical view, which serves every corner.\n"
foreach { corner letters } $corners {
  append text "set ::lib_files($corner) [tcl_list $libs($corner)]\n"
}

append text "\n# CELL RULES\n"
append text "set ::dont_use [tcl_list $dont_use]\n"
append text "# SLVT serves setup repair only, and stays under this share of the instances.\n"
append text "set ::slvt_cells {*_ASAP7_75t_SL}\n"
append text "set ::slvt_cap 0.25\n"
append text "set ::clock_cells [tcl_list $clock_cells]\n"
append text "set ::clock_gate_cell ICGx1_ASAP7_75t_L\n"
append text "set ::hold_cells [tcl_list $hold_cells]\n"
append text "set ::tap_cell TAPCELL_ASAP7_75t_L\n"
append text "set ::tie_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}\n"
append text "set ::fill_cells [tcl_list $fill_cells]\n"

append text "\n# GUARD BANDS (ns)\n"
foreach stage {place cts grt drt} {
  append text "set ::guard_band($stage) $guard_band($stage)\n"
}
if { ![info exists gate_advance] || ![string is double -strict $gate_advance] || $gate_advance < 0 } {
  fail "flow/block/guard_bands.tcl gives no clock gate advance"
}
append text "\n# CLOCK GATE ADVANCE (ps)\nset ::gate_advance $gate_advance\n"
append text "\n# SLVT CEILING PER STAGE (share of logic cells)\n"
foreach stage {place cts grt eco} {
  append text "set ::slvt_ceiling($stage) $slvt_ceiling($stage)\n"
}

if { [info exists frozen_core] } {
  append text "\n# FROZEN OUTLINE (um)\n"
  append text "set ::frozen_core [tcl_list $frozen_core]\n"
}

append text "\n# PARASITICS\n"
append text "set ::layer_rc_script $out/layer_rc.tcl\n"

append text "\n# CONSTRAINTS\n"
# Stages run from the repository's root, so the paths are relative to it: a
# platform that named the checkout's path made every stage run again from
# another checkout of the same commit.
foreach sdc [lsort [glob $repo/constraints/$design.*.sdc]] {
  set mode [lindex [split [file tail $sdc] .] 1]
  append text "set ::sdc($mode) constraints/[file tail $sdc]\n"
}
append text "# The flow leaves scan_en and scan_mode free in the functional constraints,\n"
append text "# so that it repairs the shift paths too. Sign-off holds them.\n"
append text "set ::test_pins_free 1\n"

set channel [open $out/platform.tcl w]
puts -nonewline $channel $text
close $channel
puts "setup: wrote $out/platform.tcl ([llength $std_lefs] cell LEFs, [llength $libs(slow)] libraries a corner, [llength $dont_use] don't-use patterns)"

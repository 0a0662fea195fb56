source [file join [file dirname [info script]] stage_common.tcl]

set ::stage_start [clock seconds]
proc elapsed { } {
  return [format "%.1f min" [expr { ([clock seconds] - $::stage_start) / 60.0 }]]
}

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, in one session.
proc load_corners { } {
  read_db $::env(IN)
  define_corners slow fast
  foreach corner { slow fast } {
    foreach file $::lib_files($corner) {
      read_liberty -corner $corner $file
    }
  }
  source $::layer_rc_script
  # SLVT comes only from the stage's plan (slvt_by_plan)
  set_dont_use $::dont_use
  set_dont_use $::slvt_cells
  set_routing_layers -signal $::routing_layers(signal) -clock $::routing_layers(clock)
}

# With a tree, the SDC propagates the clocks and counts port budgets from the
# mean register arrival. A session reads it so only once: a port delay that
# has a reference pin cannot be replaced.
proc read_constraints { { tree_built 1 } } {
  set ::clock_tree_built $tree_built
  read_sdc $::sdc(func)
}

# Setup repair holds the test pins at 0, since shift runs at a tenth of the
# clock rate. Hold repair leaves them free, so that shift hold is mended too.
proc hold_test_pins { held } {
  set pins [get_ports -quiet {scan_en scan_mode}]
  if { [llength $pins] == 0 } {
    return
  }
  if { $held } {
    set_case_analysis 0 $pins
  } else {
    unset_case_analysis $pins
  }
}

# HOLD REPAIR
# repair_timing has no buffer list of its own, so every buffer and delay cell
# outside the hold list that is not barred already is barred for the repair.
proc repair_hold { args } {
  set barred {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if { ![string match BUF* $name] && ![string match HB* $name] } {
        continue
      }
      if { $name in $::hold_cells || $name in $::slvt_cells } {
        continue
      }
      set listed 0
      foreach pattern $::dont_use {
        if { [string match $pattern $name] } {
          set listed 1
          break
        }
      }
      if { !$listed } {
        lappend barred $name
      }
    }
  }
  set_dont_use $barred
  repair_timing -hold {*}$args
  unset_dont_use $barred
}

proc margin_ui { ns } {
  return [sta::time_sta_ui [expr { $ns * 1e-9 }]]
}

# TIMING FIGURES
# Worst setup slack and TNS per clock at the slow corner, worst hold slack per
# clock at the fast corner, printed with the stage's tag and kept in a report.
proc clock_slack { clock_name corner delay } {
  set paths [find_timing_paths -path_group $clock_name -path_delay $delay -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc clock_tns { clock_name corner } {
  set tns 0.0
  set paths [find_timing_paths -path_group $clock_name -path_delay max -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set tns [expr { $tns + [get_property $path slack] }]
  }
  return [list $tns [llength $paths]]
}

proc report_stage_timing { tag file } {
  set channel [open [report_path $file] w]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set setup [clock_slack $clock_name slow max]
    lassign [clock_tns $clock_name slow] tns failing
    set hold [clock_slack $clock_name fast min]
    set line [format "%s %-10s setup WNS %s ps, TNS %.1f ns over %d endpoints (slow); hold WNS %s ps (fast)" \
      $tag $clock_name [format_slack $setup] [expr { $tns / 1000.0 }] $failing [format_slack $hold]]
    puts $line
    puts $channel $line
  }
  foreach check { slew capacitance } {
    set line "$tag max $check violations [sta::max_${check}_violation_count]"
    puts $line
    puts $channel $line
  }
  close $channel
}

proc format_slack { slack } {
  if { $slack eq "" } {
    return "none"
  }
  return [format %.1f $slack]
}

# Worst paths per corner, for the record
proc report_worst_paths { file } {
  sta::redirect_file_begin [report_path $file]
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout}
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1
  report_check_types -max_slew -max_capacitance -violators -max_count 20
  sta::redirect_file_end
}

# CELL COUNTS
proc report_cells { tag } {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" } {
      continue
    }
    incr cells
    if { [string match $::slvt_cells [$master getName]] } {
      incr slvt
    }
  }
  puts [format "%s SLVT %d of %d cells (%.1f%%, cap %.0f%%)" $tag $slvt $cells \
    [expr { 100.0 * $slvt / $cells }] [expr { 100 * $::slvt_cap }]]
  report_design_area
}

source [file join [file dirname [info script]] .. flow scripts stage_common.tcl]

set corner $::env(CORNER)
set side $::env(SIDE)
set work $::env(REPORT_DIR)

# PORT GROUPS
# The clock ports belong to no group, and any other port must match one.
set interfaces {
  segment {seg_*}
  descriptor {desc_*}
  lane {lane_*}
  scan {scan_*}
  reset {core_rst_n crypto_rst_n}
}
set clock_ports {core_clk crypto_clk}

# CONSTRAINTS
# The functional SDC with the test pins held and without driving cells, as the
# model was written. The derates are left out on both sides, because
# write_timing_model drops them and a derate on the model would not reach its
# setup and hold arcs.
proc nominal_sdc { } {
  set channel [open $::sdc(func)]
  set text [read $channel]
  close $channel
  regsub -all -line {^\s*(set_driving_cell|set_timing_derate)\s.*$} $text "" text
  set file [report_path func.nominal.sdc]
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  return $file
}

# Worst slack over the paths from a group's inputs and to its outputs, its
# port, and whether the worst path passes a macro
proc interface_slack { patterns delay } {
  set ports [get_ports -quiet $patterns]
  set worst ""
  set worst_port none
  set through_macro 0
  foreach direction { -from -to } {
    set selected {}
    foreach port $ports {
      set input [expr { [get_property $port direction] eq "input" }]
      if { ($direction eq "-from") == $input } {
        lappend selected $port
      }
    }
    if { [llength $selected] == 0 } {
      continue
    }
    foreach path [find_timing_paths $direction $selected -path_delay $delay -group_path_count 1 \
                    -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if { $worst ne "" && $slack >= $worst } {
        continue
      }
      set worst $slack
      set worst_port [get_full_name [get_property $path [expr { $direction eq "-from" ? "startpoint" : "endpoint" }]]]
      set through_macro 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { ![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in $::macros } {
          set through_macro 1
        }
      }
    }
  }
  return [list $worst $through_macro $worst_port]
}

proc report_interfaces { file } {
  set channel [open $file w]
  foreach { name patterns } $::interfaces {
    lassign [interface_slack $patterns max] setup setup_macro setup_port
    lassign [interface_slack $patterns min] hold hold_macro hold_port
    foreach value { setup hold } {
      if { [set $value] eq "" } {
        set $value none
      } else {
        set $value [format %.2f [set $value]]
      }
    }
    puts $channel "INTERFACE $name setup $setup $setup_port hold $hold $hold_port macro $setup_macro $hold_macro"
  }
  close $channel
}

if { $side eq "block" } {
  # BLOCK
  read_db $::env(IN)
  read_libraries $corner
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  set ::test_pins_free 0
  read_sdc [nominal_sdc]

  set ports {}
  foreach port [get_ports *] {
    if { [[sta::sta_to_db_port $port] getSigType] ni { POWER GROUND } } {
      lappend ports $port
    }
  }
  foreach port $ports {
    set name [get_full_name $port]
    set grouped [expr { $name in $clock_ports }]
    foreach { group patterns } $interfaces {
      foreach pattern $patterns {
        if { [string match $pattern $name] } {
          set grouped 1
        }
      }
    }
    if { !$grouped } {
      utl::error CHK 1 "Port $name belongs to no port group."
    }
  }

  # The budgets count from a register's clock pin, which the model does not
  # have. Its early and late arrival are carried to the wrapper as offsets.
  sta::worst_slack_cmd max
  set channel [open [file join $work offsets.tcl] w]
  foreach clock_name $clock_ports {
    set words [at_mean_arrival $clock_name]
    if { [lsearch $words -reference_pin] < 0 } {
      utl::error CHK 2 "$clock_name has no reference register."
    }
    set reference [lindex $words [expr { [lsearch $words -reference_pin] + 1 }]]
    set vertex [lindex [$reference vertices] 0]
    foreach bound { min max } {
      set arrival ""
      set paths [$vertex path_iterator rise $bound]
      while { [$paths has_next] } {
        set time [sta::time_sta_ui [[$paths next] arrival]]
        if { $arrival eq "" || ($bound eq "max" ? $time > $arrival : $time < $arrival) } {
          set arrival $time
        }
      }
      $paths finish
      if { $arrival eq "" } {
        utl::error CHK 3 "No clock arrival at [get_full_name $reference]."
      }
      puts $channel [format "set offset(%s,%s) %.3f ;# %s" $clock_name $bound $arrival [get_full_name $reference]]
    }
  }
  close $channel

  # WRAPPER NETLIST
  set buses [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    set bit ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    dict set buses $name direction [get_property $port direction]
    if { $bit ne "" } {
      lappend bits($name) $bit
    }
  }
  set channel [open [file join $work wrapper.v] w]
  puts $channel "module ${::design}_wrapper ([join [dict keys $buses] {, }]);"
  dict for { name fields } $buses {
    set range ""
    if { [info exists bits($name)] } {
      set indices [lsort -integer $bits($name)]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    puts $channel "  [dict get $fields direction] $range$name;"
  }
  set connections {}
  foreach name [dict keys $buses] {
    lappend connections ".$name\($name\)"
  }
  puts $channel "  $::design block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel

  report_interfaces [file join $work block.txt]
} else {
  # MODEL
  # The minimum model carries each output's earliest arrival, for hold.
  read_libraries $corner
  read_liberty -max $::env(MODEL)
  read_liberty -min $::env(MIN_MODEL)
  read_verilog [file join $work wrapper.v]
  link_design ${::design}_wrapper
  source [file join $work offsets.tcl]

  # Each port delay moves by its reference register's clock arrival, early
  # for the minimum and late for the maximum: an input arrives that much
  # later, and an output is required that much later. In the wrapper the
  # SDC's reference pin is the model's own clock pin, where the clock arrives
  # at time 0.
  rename ::sta::set_input_delay_cmd ::sta::model_check_input_delay
  rename ::sta::set_output_delay_cmd ::sta::model_check_output_delay
  proc shifted_delay { command sign pin edge clock clock_edge reference source network side add delay } {
    if { $reference ne "NULL" && [sta::get_full_name $reference] ne "block/[sta::get_name $clock]" } {
      error "[sta::get_full_name $pin] counts from [sta::get_full_name $reference], not from the model's clock pin"
    }
    set name [sta::get_name $clock]
    set sides [expr { $side in { min max } ? [list $side] : { min max } }]
    foreach one $sides {
      set offset [sta::time_ui_sta $::offset($name,$one)]
      $command $pin $edge $clock $clock_edge $reference $source $network $one $add \
        [expr { $delay + $sign * $offset }]
    }
  }
  proc ::sta::set_input_delay_cmd { args } {
    shifted_delay ::sta::model_check_input_delay 1 {*}$args
  }
  proc ::sta::set_output_delay_cmd { args } {
    shifted_delay ::sta::model_check_output_delay -1 {*}$args
  }
  set ::clock_tree_built 1
  set ::test_pins_free 0
  read_sdc [nominal_sdc]

  report_interfaces [file join $work model.txt]
}
puts "MODEL CHECK $side session done at $corner"

source [file join [file dirname [info script]] stage_common.tcl]

# One corner a session, since with several loaded every timing model takes the
# slow corner's clock-to-output.
set corner $::env(CORNER)
set views $::env(OUT)
file mkdir $views
read_db $::env(IN)
read_libraries $corner
set block [ord::get_db_block]

# SPEF
# The kit has one extraction rule set, so the corners differ in their cells only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $views ${::design}_$corner.spef]
write_spef $spef
read_spef $spef

# CONSTRAINTS
# The model is written without the SDC's driving cells and loads, because
# write_timing_model would count the clock port's driver into every arc and
# the output load into every clock-to-output arc, on top of the load that the
# arc's table is indexed by (10 ps at 4 fF on run 021, slow corner). The test
# pins are held as in sign-off, although the flow's platform leaves them free.
set channel [open $::sdc(func)]
set text [read $channel]
close $channel
regsub -all -line {^\s*(set_driving_cell|set_load)\s.*$} $text "" text
# One file a corner, as the corners run side by side.
set model_sdc [report_path ${::design}.func.model.$corner.sdc]
set channel [open $model_sdc w]
puts -nonewline $channel $text
close $channel
set ::clock_tree_built 1
set ::test_pins_free 0
read_sdc $model_sdc

# The reset pins are asynchronous, and the block closes their skew bound
# itself. A setup arc cannot carry that bound's -ignore_clock_latency (run 021
# read it 296 ps optimistic at the slow corner), so the model has no arcs on
# them.
set_false_path -from [get_ports [asynchronous_port_names]]

# LIBERTY
# The model holds the block's own latency, not the source's. write_timing_model
# drops the SDC's derates, so the arcs are nominal.
set_clock_latency -source 0 [all_clocks]
set library [file join $views ${::design}_$corner.lib]
write_timing_model -library_name ${::design}_$corner -cell_name $::design $library

# EARLIEST OUTPUT ARRIVALS
# Each clock-to-output arc carries the latest path to its output, which would
# make hold at the top read optimistic where a shorter path ends at the same
# output. The minimum model shifts each arc by the earliest less the latest
# arrival, nominal like the model.
unset_timing_derate
set shifts [dict create]
foreach port [all_outputs] {
  foreach edge { rise fall } {
    set arrivals {}
    foreach delay { max min } {
      foreach path [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
      }
    }
    if { [llength $arrivals] == 0 } {
      utl::error FLW 74 "No path ends at [get_full_name $port] ($edge)."
    }
    dict set shifts [get_full_name $port] $edge \
      [expr { [tcl::mathfunc::min {*}$arrivals] - [tcl::mathfunc::max {*}$arrivals] }]
  }
}

# MODEL FILES
# The supply pins come out as plain inputs, so they are made pg_pins.
set channel [open $library]
set lines [split [read $channel] \n]
close $channel
regexp {nom_voltage\s*:\s*([0-9.]+)} [lsearch -inline -regexp $lines {^\s*nom_voltage\s*:}] -> voltage
set nominal {}
set minimum {}
set pin ""
set clocked 0
set table ""
set supply ""
foreach line $lines {
  if { $supply ne "" } {
    if { [regexp {^\s*\}} $line] } {
      set type [expr { $supply eq "VDD" ? "primary_power" : "primary_ground" }]
      foreach text [list "    pg_pin(\"$supply\") \{" "      voltage_name : $supply;" "      pg_type : $type;" "    \}"] {
        lappend nominal $text
        lappend minimum $text
      }
      set supply ""
    }
    continue
  }
  if { [regexp {^\s*pin\("(VDD|VSS)"\)} $line -> supply] } {
    continue
  }
  set shifted $line
  if { [regexp {^\s*library\s*\(} $line] } {
    set shifted [string map [list ${::design}_$corner ${::design}_${corner}_min] $line]
  } elseif { [regexp {^\s*nom_voltage\s*:} $line] } {
    foreach text [list $line "  voltage_map (VDD, $voltage);" "  voltage_map (VSS, 0.0);"] {
      lappend nominal $text
      lappend minimum $text
    }
    continue
  } elseif { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set clocked 0
  } elseif { [regexp {^\s*timing\(\)} $line] } {
    set clocked 0
  } elseif { [regexp {timing_type : rising_edge;} $line] } {
    set clocked 1
  } elseif { [regexp {^\s*cell_(rise|fall)\(} $line -> edge] } {
    set table [expr { $clocked ? $edge : "" }]
  } elseif { $table ne "" && [regexp {values\("([^"]*)"\)} $line -> values] } {
    if { ![dict exists $shifts $pin $table] } {
      utl::error FLW 75 "The model has an arc to $pin that the block does not time."
    }
    set moved {}
    foreach value [split $values ,] {
      lappend moved [format %.5f [expr { $value + [dict get $shifts $pin $table] }]]
    }
    set shifted [string map [list $values [join $moved ,]] $line]
    set table ""
  }
  lappend nominal $line
  lappend minimum $shifted
}
foreach { file text } [list $library $nominal [file join $views ${::design}_${corner}_min.lib] $minimum] {
  set channel [open $file w]
  puts -nonewline $channel [join $text \n]
  close $channel
}
puts "VIEWS wrote the $corner Liberty models and SPEF"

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
# The model is written without the SDC's driving cells, because
# write_timing_model would count the clock port's driver into every arc.
set channel [open $::sdc(func)]
set text [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
set undriven_sdc [report_path ${::design}.func.undriven.sdc]
set channel [open $undriven_sdc w]
puts -nonewline $channel $text
close $channel
set ::clock_tree_built 1
read_sdc $undriven_sdc

# LIBERTY
# The model holds the block's own latency, not the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${::design}_$corner -cell_name $::design [file join $views ${::design}_$corner.lib]
puts "VIEWS wrote the $corner Liberty model and SPEF"

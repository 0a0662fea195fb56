source [file join [file dirname [info script]] route_common.tcl]

# ECO REPORT
# Timing of the ECO's routed database on its own extraction, in a session
# with the C allocator. Extraction drops the router's patches, so it reads
# the written database.
load_corners
read_constraints 1
source [file join [file dirname [info script]] eco_common.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [report_path eco_after.spef]
foreach corner { slow fast } {
  read_spef -corner $corner [report_path eco_after.spef]
}
hold_test_pins 1
report_stage_timing "ECO after" eco_after.rpt
report_worst_paths eco_paths.rpt
lassign [count_misses] setup_misses hold_misses drv_misses
puts "ECO misses after: $setup_misses setup endpoints, $hold_misses hold endpoints, $drv_misses slew or load pins"
report_cells ECO
if { [report_path eco_after.rpt] ne $::env(OUT) } {
  file copy -force [report_path eco_after.rpt] $::env(OUT)
}
puts "ECO report done after [elapsed]"

# Shared by the ECO stage and its report: failing endpoints of setup at the
# slow corner, of hold at the fast corner, and slew or load pins.

# MISSES
# Hold endpoints count as misses below hold_margin_ns of slack (default 0).
proc count_misses { { hold_margin_ns 0 } } {
  hold_test_pins 1
  set setup [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  hold_test_pins 0
  set hold [llength [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [margin_ui $hold_margin_ns]]]
  set drv [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  return [list $setup $hold $drv]
}

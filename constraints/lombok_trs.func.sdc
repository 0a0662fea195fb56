source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name crypto_clk -period 1250 [get_ports crypto_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk crypto_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk crypto_clk}]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [get_clocks {core_clk crypto_clk}]
}

# TEST CONTROLS
# Scan shift and test mode are off in functional mode. The flow leaves both
# pins free, so that it repairs hold on the shift paths as well.
if { ![info exists ::test_pins_free] || !$::test_pins_free } {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they take twice the derate.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# SEGMENT INPUT (core_clk)
set core [at_mean_arrival core_clk]
set seg_inputs [get_ports {seg_valid seg_data[*] seg_sop seg_eop seg_flow[*] seg_seq[*] seg_len[*] seg_cfg}]
set_input_delay {*}$core -max 400 $seg_inputs
set_input_delay {*}$core -min 0 $seg_inputs
set_output_delay {*}$core -max 400 [get_ports seg_ready]
set_output_delay {*}$core -min 0 [get_ports seg_ready]

# DESCRIPTORS (core_clk)
set desc_outputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -max 550 [get_ports desc_ready]
set_input_delay {*}$core -min 0 [get_ports desc_ready]
set_output_delay {*}$core -max 550 $desc_outputs
set_output_delay {*}$core -min 0 $desc_outputs

# LANES (crypto_clk)
set crypto [at_mean_arrival crypto_clk]
set lane_inputs [get_ports {lane_ready[*] lane_cpl_valid[*] lane_cpl_tag[*] lane_cpl_status[*]}]
set lane_outputs [get_ports {lane_valid[*] lane_data[*] lane_bytes[*] lane_flow[*] lane_sor[*] lane_eor[*]
  lane_raw[*] lane_abort[*] lane_rec_seq[*] lane_tag[*] lane_cpl_ready[*] lane_flush}]
set_input_delay {*}$crypto -max 560 $lane_inputs
set_input_delay {*}$crypto -min 0 $lane_inputs
set_output_delay {*}$crypto -max 560 $lane_outputs
set_output_delay {*}$crypto -min 0 $lane_outputs

# SCAN PORTS
# The test controls are held in sign-off and reach both domains in the flow,
# where the crossing bounds below cover their paths into crypto_clk. A chain
# holds the flops of one clock, and its ports take that clock. A port that
# reaches no flop yet takes core_clk. Each budget is a fifth of the period.
proc chain_clock { port } {
  if { [get_property $port direction] eq "input" } {
    set flops [get_fanout -from $port -flat -only_cells -endpoints_only -trace_arcs all]
  } else {
    set flops [get_fanin -to $port -flat -only_cells -startpoints_only -trace_arcs all]
  }
  if { [llength $flops] } {
    foreach pin [get_pins -quiet -of_objects $flops -filter is_register_clock] {
      foreach clock [get_property $pin clocks] {
        return [get_name $clock]
      }
    }
  }
  return core_clk
}

set scan_at(core_clk) $core
set scan_at(crypto_clk) $crypto
foreach port [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}] {
  set clock core_clk
  if { [string match scan_in* [get_full_name $port]] || [string match scan_out* [get_full_name $port]] } {
    set clock [chain_clock $port]
  }
  set budget [expr { 0.2 * [get_property [get_clocks $clock] period] }]
  if { [get_property $port direction] eq "input" } {
    set_input_delay {*}$scan_at($clock) -max $budget $port
    set_input_delay {*}$scan_at($clock) -min 0 $port
  } else {
    set_output_delay {*}$scan_at($clock) -max $budget $port
    set_output_delay {*}$scan_at($clock) -min 0 $port
  }
}

# RESET PINS
# Both reset pins are asynchronous, and each passes a two-flop synchronizer in
# both domains. The input delay only gives their paths a start, since the bound
# replaces it. The bound keeps a pin's skew across the synchronizers within a
# cycle, and hold has no meaning on an asynchronous pin.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$crypto 0 [get_ports crypto_rst_n]
set reset_pins [get_ports {core_rst_n crypto_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# CLOCK CROSSINGS
# The clocks are asynchronous. Paths between them are Gray pointers into
# two-flop synchronizers, and staging or FIFO words that a synchronized pointer
# qualifies. One core_clk period keeps the pointer bits within a cycle of each
# other, and each word ahead of the pointer that releases it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks crypto_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks crypto_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks crypto_clk]
set_false_path -hold -from [get_clocks crypto_clk] -to [get_clocks core_clk]

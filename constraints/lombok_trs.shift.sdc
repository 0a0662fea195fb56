source /opt/signoff/sdc.tcl

# CLOCKS
# The tester shifts both domains at 100 MHz, on the functional clock ports.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name crypto_clk -period 10000 [get_ports crypto_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk crypto_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk crypto_clk}]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [get_clocks {core_clk crypto_clk}]
}

# TEST CONTROLS
# Shift holds scan enable and test mode on, so every flop takes its scan input.
# The flow times shift paths with the functional constraints instead, where
# these pins are left free.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets released while it shifts. In test mode they
# bypass the synchronizers, and a reset pulse belongs to capture, not shift.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports crypto_rst_n]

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

# FUNCTIONAL PORTS
# Every port gets a fifth of the shift period against its own domain.
set core [at_mean_arrival core_clk]
set crypto [at_mean_arrival crypto_clk]
set budget [expr { 0.2 * 10000 }]

set core_inputs [get_ports {seg_valid seg_data[*] seg_sop seg_eop seg_flow[*] seg_seq[*] seg_len[*] seg_cfg desc_ready}]
set core_outputs [get_ports {seg_ready desc_valid desc_data[*]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set crypto_inputs [get_ports {lane_ready[*] lane_cpl_valid[*] lane_cpl_tag[*] lane_cpl_status[*]}]
set crypto_outputs [get_ports {lane_valid[*] lane_data[*] lane_bytes[*] lane_flow[*] lane_sor[*] lane_eor[*]
  lane_raw[*] lane_abort[*] lane_rec_seq[*] lane_tag[*] lane_cpl_ready[*] lane_flush}]
set_input_delay {*}$crypto -max $budget $crypto_inputs
set_input_delay {*}$crypto -min 0 $crypto_inputs
set_output_delay {*}$crypto -max $budget $crypto_outputs
set_output_delay {*}$crypto -min 0 $crypto_outputs

# SCAN PORTS
# The test controls reach both domains, where the crossing bounds below cover
# their paths into crypto_clk. A chain holds the flops of one clock, and its
# ports take that clock. A port that reaches no flop yet takes core_clk.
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
  if { [get_property $port direction] eq "input" } {
    set_input_delay {*}$scan_at($clock) -max $budget $port
    set_input_delay {*}$scan_at($clock) -min 0 $port
  } else {
    set_output_delay {*}$scan_at($clock) -max $budget $port
    set_output_delay {*}$scan_at($clock) -min 0 $port
  }
}

# CLOCK CROSSINGS
# The tester's clocks are taken as asynchronous too, and the chains never cross
# between them. The functional crossings keep their bound, a Gray pointer into a
# two-flop synchronizer or a word that a synchronized pointer qualifies.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks crypto_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks crypto_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks crypto_clk]
set_false_path -hold -from [get_clocks crypto_clk] -to [get_clocks core_clk]

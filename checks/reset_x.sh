#!/usr/bin/env bash
set -uo pipefail

name=reset_x
fail() {
  echo "FAIL $name: $*"
  exit 1
}

netlist=${1:-}
work=${2:-}
[ -n "$netlist" ] && [ -n "$work" ] || fail "usage: reset_x.sh NETLIST WORK_DIR"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "${PLATFORM_TCL:-}" ] || fail "no platform set-up (PLATFORM_TCL)"
for tool in yosys iverilog vvp tclsh; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"
repo=$(cd "$(dirname "$0")/.." && pwd)

# CELL MODELS
# Functional models come from the typical Liberty files. Yosys reads no
# function for the integrated clock gate, so its model is written here.
libraries=$(tclsh <<EOF
source $PLATFORM_TCL
puts [join [lsearch -all -inline -not -glob \$::lib_files(typical) *fake*] " "]
EOF
)
[ -n "$libraries" ] || fail "no typical Liberty files in the platform"
yosys -q -l "$work/yosys.log" -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not read the Liberty files, see $work/yosys.log"
for flavour in L SL; do
  for size in 1 2 3 4 5 2p67DC 4DC 5p33DC 6p67DC 8DC; do
    cat >> "$work/cells.v" <<EOF
module ICGx${size}_ASAP7_75t_${flavour}(input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
  done
done

# TESTBENCH
# Every register and memory starts unknown, and the outputs must be unknown at
# the start, or the run proves nothing. Both reset pins are held low for the
# minimum length of the plan (5 ns) with both clocks running and every input
# idle, then released. From the release on, the handshake and flush outputs
# are sampled at every falling edge of either clock for 200 core cycles.
cat > "$work/reset_x_tb.sv" <<'EOF'
`timescale 1ns/1ps
module reset_x_tb;
  logic core_clk = 0;
  logic crypto_clk = 0;
  logic core_rst_n = 0;
  logic crypto_rst_n = 0;
  wire seg_ready;
  wire [3:0] lane_valid;
  wire [3:0] lane_cpl_ready;
  wire lane_flush;
  wire desc_valid;
  int samples = 0;
  int unknown = 0;
  string first = "";

  always #0.5 core_clk = ~core_clk;
  always #0.625 crypto_clk = ~crypto_clk;

  lombok_trs dut (
    .core_clk(core_clk),
    .crypto_clk(crypto_clk),
    .core_rst_n(core_rst_n),
    .crypto_rst_n(crypto_rst_n),
    .seg_valid(1'b0),
    .seg_ready(seg_ready),
    .seg_data(256'd0),
    .seg_sop(1'b0),
    .seg_eop(1'b0),
    .seg_flow(10'd0),
    .seg_seq(32'd0),
    .seg_len(16'd0),
    .seg_cfg(1'b0),
    .lane_valid(lane_valid),
    .lane_ready(4'hf),
    .lane_data(),
    .lane_bytes(),
    .lane_flow(),
    .lane_sor(),
    .lane_eor(),
    .lane_raw(),
    .lane_abort(),
    .lane_rec_seq(),
    .lane_tag(),
    .lane_cpl_valid(4'h0),
    .lane_cpl_ready(lane_cpl_ready),
    .lane_cpl_tag(36'd0),
    .lane_cpl_status(8'd0),
    .lane_flush(lane_flush),
    .desc_valid(desc_valid),
    .desc_ready(1'b1),
    .desc_data(),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  task automatic sample(string clock_name);
    logic [10:0] outputs;
    outputs = {seg_ready, lane_valid, lane_cpl_ready, lane_flush, desc_valid};
    samples++;
    if ($isunknown(outputs)) begin
      unknown++;
      if (first == "")
        $sformat(first, "%0.3f ns on %s: seg_ready %b lane_valid %b lane_cpl_ready %b lane_flush %b desc_valid %b",
          $realtime, clock_name, seg_ready, lane_valid, lane_cpl_ready, lane_flush, desc_valid);
    end
  endtask

  initial begin
    #0.1;
    $display("START %0d", $isunknown({seg_ready, lane_valid, lane_cpl_ready, lane_flush, desc_valid}));
    #4.9;
    core_rst_n = 1;
    crypto_rst_n = 1;
    fork
      repeat (200) begin
        @(negedge core_clk);
        sample("core_clk");
      end
      repeat (160) begin
        @(negedge crypto_clk);
        sample("crypto_clk");
      end
    join
    $display("RESULT samples %0d unknown %0d", samples, unknown);
    if (first != "")
      $display("FIRST %s", first);
    $display("FINAL seg_ready %b lane_valid %b lane_cpl_ready %b lane_flush %b desc_valid %b",
      seg_ready, lane_valid, lane_cpl_ready, lane_flush, desc_valid);
    $finish;
  end
endmodule
EOF

# SIMULATION
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb "$work/cells.v" "$repo"/sim/*.sv "$netlist" \
  "$work/reset_x_tb.sv" > "$work/iverilog.log" 2>&1 || fail "iverilog build failed, see $work/iverilog.log"
timeout 1800 vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1 || fail "simulation stopped, see $work/sim.log"

# VERDICT
read -r _ _ samples _ unknown < <(grep '^RESULT ' "$work/sim.log") || fail "no result, see $work/sim.log"
[ "$samples" -gt 0 ] || fail "no sample taken, see $work/sim.log"
final=$(sed -n 's/^FINAL //p' "$work/sim.log")
grep -q '^START 1' "$work/sim.log" || fail "the outputs were known before the reset, so the start was not unknown"
if [ "$unknown" -ne 0 ]; then
  fail "$unknown of $samples samples after the release unknown, first at $(sed -n 's/^FIRST //p' "$work/sim.log")"
fi
echo "PASS $name: $samples samples after a 5 ns reset from an unknown start, none unknown ($final)"

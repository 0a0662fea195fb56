// Reset synchronizer for one clock domain, fed by both reset pins.
module trs_reset_sync #(
  parameter int HOLD = 0
) (
  input  logic clk,
  input  logic local_rst_n,
  input  logic remote_rst_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic hold
);

  localparam int COUNT_BITS = $clog2(HOLD + 2);

  logic [1:0]            local_sync;
  logic [1:0]            remote_sync;
  logic                  reset_any;
  logic                  hold_q;
  logic [COUNT_BITS-1:0] hold_count;

  // PIN SYNCHRONIZERS
  // Assertion and release both pass two flops, so every flop of the domain sees a timed reset.
  always_ff @(posedge clk) begin
    local_sync <= {local_sync[0], local_rst_n};
    remote_sync <= {remote_sync[0], remote_rst_n};
  end

  assign reset_any = ~local_sync[1] | ~remote_sync[1];

  // HOLD STRETCH
  // Loaded from the domain reset rather than the synchronized pins, so that in scan
  // mode the stretch starts and ends with the reset the units see.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= COUNT_BITS'(HOLD);
      hold_q <= 1'b1;
    end else begin
      hold_count <= hold_count - COUNT_BITS'(hold_count != '0);
      hold_q <= hold_count != '0;
    end
  end

  // DOMAIN RESET
  // Each unit registers this once more in its own flop, so that no single flop drives
  // the whole domain. Scan mode takes the pins straight, so the tester controls reset
  // without the synchronizers.
  assign rst_n = scan_mode ? (local_rst_n & remote_rst_n) : ~reset_any;
  assign hold = hold_q;

endmodule

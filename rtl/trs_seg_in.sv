// Segment input register with skid, beat bookkeeping and configuration decode.
module trs_seg_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // SEGMENT INPUT
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [255:0] seg_data,
  input  logic         seg_sop,
  input  logic         seg_eop,
  input  logic [9:0]   seg_flow,
  input  logic [31:0]  seg_seq,
  input  logic [15:0]  seg_len,
  input  logic         seg_cfg,
  // BEAT TO THE CONTEXT PIPELINE
  input  logic         beat_take,     // the address stage loads the beat this cycle
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_cfg,
  output logic [9:0]   beat_flow,
  output logic [1:0]   beat_bank,
  output logic [7:0]   beat_index,
  output logic [31:0]  beat_seq,
  output logic [15:0]  beat_len,
  output logic [15:0]  beat_offset,   // byte offset of the beat within its segment
  output logic [5:0]   beat_bytes,    // 1 to 32
  output logic [1:0]   cfg_op,        // 1 install, 2 retire, 3 re-arm, 0 unknown
  output logic [31:0]  cfg_seq,
  output logic [63:0]  cfg_rec_seq
);

  // UNIT RESET
  // The unit registers its own copy of the domain reset, so that no reset net
  // spans the block and every unit leaves reset in the same cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT AND SKID REGISTERS
  logic         hold_valid;
  logic         hold_ready;
  logic [255:0] hold_data;
  logic         hold_sop;
  logic         hold_eop;
  logic [9:0]   hold_flow;
  logic [31:0]  hold_seq;
  logic [15:0]  hold_len;
  logic         hold_cfg;

  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_sop;
  logic         skid_eop;
  logic [9:0]   skid_flow;
  logic [31:0]  skid_seq;
  logic [15:0]  skid_len;
  logic         skid_cfg;

  // SEGMENT BOOKKEEPING
  logic [9:0]   run_flow;
  logic [31:0]  run_seq;
  logic [15:0]  run_len;
  logic         run_cfg;
  logic [15:0]  run_offset;
  logic         run_done;

  logic         accept;
  logic         hold_consume;
  logic         hold_free;
  logic         hold_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic         drop;
  logic [15:0]  remaining;

  assign seg_ready = hold_ready;
  assign accept = seg_valid & hold_ready;

  // per-beat fields
  assign beat_first = hold_sop;
  assign beat_flow = hold_sop ? hold_flow : run_flow;
  assign beat_seq = hold_sop ? hold_seq : run_seq;
  assign beat_len = hold_sop ? hold_len : run_len;
  assign beat_cfg = hold_sop ? hold_cfg : run_cfg;
  assign beat_offset = hold_sop ? 16'd0 : run_offset;
  assign beat_bank = beat_flow[1:0];
  assign beat_index = beat_flow[9:2];
  assign beat_data = hold_data;
  assign remaining = beat_len - beat_offset;
  assign beat_bytes = (remaining > 16'd32) ? 6'd32 : remaining[5:0];
  assign beat_last = beat_cfg | hold_eop | (remaining <= 16'd32);

  // Later beats of a configuration packet, and beats past seg_len, are consumed here.
  assign drop = ~hold_sop & (run_cfg | run_done);
  assign beat_valid = hold_valid & ~drop;

  // configuration fields
  always_comb begin
    case (hold_data[7:0])
      8'd1: cfg_op = 2'd1;
      8'd2: cfg_op = 2'd2;
      8'd3: cfg_op = 2'd3;
      default: cfg_op = 2'd0;
    endcase
  end
  assign cfg_seq = hold_data[63:32];
  assign cfg_rec_seq = hold_data[127:64];

  // SKID CONTROL
  assign hold_consume = hold_valid & (drop | beat_take);
  assign hold_free = ~hold_valid | hold_consume;
  assign hold_load = hold_free & (skid_valid | accept);
  assign skid_load = ~hold_free & accept;

  always_comb begin
    skid_valid_next = skid_valid;
    if (hold_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
      skid_valid <= 1'b0;
      hold_ready <= 1'b0;
    end else begin
      hold_valid <= hold_load | (hold_valid & ~hold_consume);
      skid_valid <= skid_valid_next;
      hold_ready <= ~skid_valid_next & rst_n;
    end
  end

  logic hold_gclk;
  logic skid_gclk;
  logic run_gclk;

  trs_clock_gate hold_gate (.clk(clk), .en(hold_load), .test_en(scan_en), .gclk(hold_gclk));
  trs_clock_gate skid_gate (.clk(clk), .en(skid_load), .test_en(scan_en), .gclk(skid_gclk));
  trs_clock_gate run_gate (.clk(clk), .en(hold_consume), .test_en(scan_en), .gclk(run_gclk));

  always_ff @(posedge hold_gclk) begin
    hold_data <= skid_valid ? skid_data : seg_data;
    hold_sop <= skid_valid ? skid_sop : seg_sop;
    hold_eop <= skid_valid ? skid_eop : seg_eop;
    hold_flow <= skid_valid ? skid_flow : seg_flow;
    hold_seq <= skid_valid ? skid_seq : seg_seq;
    hold_len <= skid_valid ? skid_len : seg_len;
    hold_cfg <= skid_valid ? skid_cfg : seg_cfg;
  end

  always_ff @(posedge skid_gclk) begin
    skid_data <= seg_data;
    skid_sop <= seg_sop;
    skid_eop <= seg_eop;
    skid_flow <= seg_flow;
    skid_seq <= seg_seq;
    skid_len <= seg_len;
    skid_cfg <= seg_cfg;
  end

  always_ff @(posedge run_gclk) begin
    run_flow <= beat_flow;
    run_seq <= beat_seq;
    run_len <= beat_len;
    run_cfg <= beat_cfg;
    run_offset <= beat_offset + 16'd32;
  end

  // run_done drops beats between the last counted byte and seg_eop. It starts set, so that
  // a beat without seg_sop that arrives right after a reset, whose segment start was lost
  // with the reset, is dropped too.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_done <= 1'b1;
    end else if (hold_consume) begin
      run_done <= drop | beat_last;
    end
  end

endmodule

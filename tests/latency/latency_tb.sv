module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int LIMIT = 10;        // core cycles from the first beat to the first staging write
  localparam real INPUT_SKEW = 0.1;  // inputs change just after the edge, as behind a flop

  // DUT PORTS
  logic                 core_clk = 1'b0;
  logic                 crypto_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 crypto_rst_n = 1'b0;
  logic                 seg_valid = 1'b0;
  logic                 seg_ready;
  logic [255:0]         seg_data = '0;
  logic                 seg_sop = 1'b0;
  logic                 seg_eop = 1'b0;
  logic [9:0]           seg_flow = '0;
  logic [31:0]          seg_seq = '0;
  logic [15:0]          seg_len = '0;
  logic                 seg_cfg = 1'b0;
  logic [LANES-1:0]     lane_valid;
  logic [LANES-1:0]     lane_ready = '1;
  logic [LANES*128-1:0] lane_data;
  logic [LANES*5-1:0]   lane_bytes;
  logic [LANES*10-1:0]  lane_flow;
  logic [LANES-1:0]     lane_sor;
  logic [LANES-1:0]     lane_eor;
  logic [LANES-1:0]     lane_raw;
  logic [LANES-1:0]     lane_abort;
  logic [LANES*64-1:0]  lane_rec_seq;
  logic [LANES*9-1:0]   lane_tag;
  logic [LANES-1:0]     lane_cpl_valid = '0;
  logic [LANES-1:0]     lane_cpl_ready;
  logic [LANES*9-1:0]   lane_cpl_tag = '0;
  logic [LANES*2-1:0]   lane_cpl_status = '0;
  logic                 lane_flush;
  logic                 desc_valid;
  logic                 desc_ready = 1'b1;
  logic [63:0]          desc_data;
  logic [15:0]          scan_out;

  lombok_trs dut (
    .core_clk       (core_clk),
    .crypto_clk     (crypto_clk),
    .core_rst_n     (core_rst_n),
    .crypto_rst_n   (crypto_rst_n),
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .seg_data       (seg_data),
    .seg_sop        (seg_sop),
    .seg_eop        (seg_eop),
    .seg_flow       (seg_flow),
    .seg_seq        (seg_seq),
    .seg_len        (seg_len),
    .seg_cfg        (seg_cfg),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready),
    .lane_data      (lane_data),
    .lane_bytes     (lane_bytes),
    .lane_flow      (lane_flow),
    .lane_sor       (lane_sor),
    .lane_eor       (lane_eor),
    .lane_raw       (lane_raw),
    .lane_abort     (lane_abort),
    .lane_rec_seq   (lane_rec_seq),
    .lane_tag       (lane_tag),
    .lane_cpl_valid (lane_cpl_valid),
    .lane_cpl_ready (lane_cpl_ready),
    .lane_cpl_tag   (lane_cpl_tag),
    .lane_cpl_status(lane_cpl_status),
    .lane_flush     (lane_flush),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  initial begin
    forever begin
      #0.5;
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.13;
    forever begin
      #0.625;
      crypto_clk = ~crypto_clk;
    end
  end

  // STAGING WRITE ENABLES (two pools of four macros)
  wire [7:0] stage_write = {dut.g_pool[1].pool.g_macro[3].stage.wen, dut.g_pool[1].pool.g_macro[2].stage.wen,
                            dut.g_pool[1].pool.g_macro[1].stage.wen, dut.g_pool[1].pool.g_macro[0].stage.wen,
                            dut.g_pool[0].pool.g_macro[3].stage.wen, dut.g_pool[0].pool.g_macro[2].stage.wen,
                            dut.g_pool[0].pool.g_macro[1].stage.wen, dut.g_pool[0].pool.g_macro[0].stage.wen};

  // LATENCY PROBE
  // Cycle 0 holds the accepted first beat, sampled at its closing edge; a write enable
  // sampled high at the edge closing cycle N is a write in cycle N.
  longint cycle = 0;
  longint accept_cycle = 0;
  bit     armed = 1'b0;
  bit     waiting = 1'b0;
  int     latency = -1;
  int     failures = 0;
  int     worst = 0;

  bit verbose = 1'b0;

  initial begin
    verbose = $test$plusargs("verbose");
  end

  always @(posedge core_clk) begin
    cycle++;
    if (verbose && desc_valid && desc_ready) begin
      $display("cycle %0d: descriptor %016x", cycle, desc_data);
    end
    if (verbose && (stage_write != '0 || (seg_valid && seg_ready))) begin
      $display("cycle %0d: write %b, beat %b sop %b flow %0d", cycle, stage_write, seg_valid && seg_ready, seg_sop,
               seg_flow);
    end
    if (waiting && stage_write != '0) begin
      latency = int'(cycle - accept_cycle);
      waiting = 1'b0;
    end
    if (armed && seg_valid && seg_ready && seg_sop) begin
      accept_cycle = cycle;
      armed = 1'b0;
      waiting = 1'b1;
      if (stage_write != '0) begin
        $display("FAIL staging write already in progress when the segment was accepted");
        failures++;
      end
    end
  end

  // LANES: always ready, each record answered at once
  logic [8:0] pending_tag [LANES][$];

  logic [LANES-1:0]   lane_cpl_valid_next = '0;
  logic [LANES*9-1:0] lane_cpl_tag_next = '0;

  always @(posedge crypto_clk) begin
    #(INPUT_SKEW);
    lane_cpl_valid = lane_cpl_valid_next;
    lane_cpl_tag = lane_cpl_tag_next;
  end

  always @(posedge crypto_clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (verbose && lane_valid[k] && lane_ready[k]) begin
        $display("%0.2f ns: lane %0d word flow %0d bytes %0d sor %b eor %b raw %b abort %b tag %0d", $realtime, k,
                 lane_flow[k*10 +: 10], lane_bytes[k*5 +: 5], lane_sor[k], lane_eor[k], lane_raw[k], lane_abort[k],
                 lane_tag[k*9 +: 9]);
      end
      if (lane_cpl_valid[k] && lane_cpl_ready[k]) begin
        lane_cpl_valid_next[k] = 1'b0;
      end
      if (lane_valid[k] && lane_ready[k] && lane_eor[k]) begin
        pending_tag[k].push_back(lane_tag[k*9 +: 9]);
      end
      if ((!lane_cpl_valid[k] || lane_cpl_ready[k]) && pending_tag[k].size() > 0 && !lane_flush) begin
        lane_cpl_valid_next[k] = 1'b1;
        lane_cpl_tag_next[k*9 +: 9] = pending_tag[k].pop_front();
      end
    end
  end

  // SEGMENT DRIVER
  byte unsigned stream[$];

  task automatic send(bit cfg, bit [9:0] flow, bit [31:0] seq, int length, bit measure);
    int beats;
    beats = cfg ? 1 : (length + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      logic [255:0] beat;
      for (int i = 0; i < 32; i++) begin
        beat[8*i +: 8] = (b * 32 + i < stream.size()) ? stream[b * 32 + i] : 8'h00;
      end
      @(posedge core_clk);
      #(INPUT_SKEW);
      seg_valid <= 1'b1;
      seg_data <= beat;
      seg_sop <= (b == 0);
      seg_eop <= (b == beats - 1);
      seg_flow <= flow;
      seg_seq <= seq;
      seg_len <= 16'(length);
      seg_cfg <= cfg;
      armed = measure && (b == 0);
      do begin
        @(posedge core_clk);
      end while (!seg_ready);
      #(INPUT_SKEW);
      seg_valid <= 1'b0;
      @(negedge core_clk);
    end
    repeat (length / 32 + 2) begin
      @(posedge core_clk);
    end
    stream.delete();
  endtask

  task automatic install(bit [9:0] flow, bit [31:0] seq);
    stream.delete();
    stream.push_back(8'd1);
    repeat (3) stream.push_back(8'd0);
    for (int i = 0; i < 4; i++) begin
      stream.push_back(seq[8*i +: 8]);
    end
    repeat (24) stream.push_back(8'd0);
    send(1'b1, flow, 32'd0, 32, 1'b0);
  endtask

  function automatic void header(int length);
    stream.push_back(8'd23);
    stream.push_back(8'h03);
    stream.push_back(8'h03);
    stream.push_back(8'(length >> 8));
    stream.push_back(8'(length));
  endfunction

  function automatic void body(int count);
    for (int i = 0; i < count; i++) begin
      stream.push_back(8'(i * 7 + 1));
    end
  endfunction

  // Quiet pipeline, then one measured segment.
  task automatic measure(string name, bit [9:0] flow, bit [31:0] seq, int length);
    repeat (300) @(posedge core_clk);
    latency = -1;
    send(1'b0, flow, seq, length, 1'b1);
    repeat (100) @(posedge core_clk);
    if (waiting || latency < 0) begin
      $display("FAIL %s: no staging write within 100 cycles", name);
      failures++;
      waiting = 1'b0;
    end else if (latency > LIMIT) begin
      $display("FAIL %s: first staging write in cycle %0d, limit %0d", name, latency, LIMIT);
      failures++;
    end else begin
      $display("NOTE %s: first staging write in cycle %0d", name, latency);
    end
    if (latency > worst) begin
      worst = latency;
    end
  endtask

  initial begin
    #20.0;
    core_rst_n = 1'b1;
    crypto_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);

    // header at byte 0
    install(10'd33, 32'd1000);
    header(100);
    body(59);
    measure("record at byte 0", 10'd33, 32'd1000, 64);

    // open record continues, next header at byte 41
    body(41);
    header(60);
    body(23);
    measure("record body then header at byte 41", 10'd33, 32'd1064, 69);

    // header split after three bytes
    body(37);
    header(200);
    stream.pop_back();
    stream.pop_back();
    measure("header split after three bytes", 10'd33, 32'd1133, 40);
    stream.push_back(8'(200 >> 8));
    stream.push_back(8'(200));
    body(30);
    measure("rest of a split header at byte 0", 10'd33, 32'd1173, 32);

    // one byte of an open record
    body(1);
    measure("single byte", 10'd33, 32'd1205, 1);

    // a short record on a new flow in another bank, then a header at byte 0
    install(10'd34, 32'd7);
    header(12);
    body(12);
    measure("short record", 10'd34, 32'd7, 17);
    header(300);
    body(50);
    measure("header at byte 0 after a short record", 10'd34, 32'd24, 55);

    // flow not installed: one pass-through unit
    body(96);
    measure("pass-through, flow not installed", 10'd500, 32'd0, 96);

    // sequence jump: pass-through of an out-of-sync flow
    body(40);
    measure("pass-through after a jump", 10'd33, 32'd99999, 40);

    if (failures == 0) begin
      $display("PASS latency: worst case %0d cycles, limit %0d", worst, LIMIT);
      $finish;
    end else begin
      $display("FAIL latency: %0d cases over the limit", failures);
      $fatal(1, "latency check failed");
    end
  end

  initial begin
    #200000.0;
    $display("FAIL latency: watchdog");
    $fatal(1, "latency watchdog");
  end

endmodule

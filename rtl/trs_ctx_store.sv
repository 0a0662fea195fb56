// Flow context banks, their write buffer and the valid and out-of-sync bitmaps.
module trs_ctx_store #(
  parameter int DEPTH = 6
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  // READ PLANNING
  input  logic           front_move,    // the front pipeline advances this cycle
  input  logic [3:0]     plan_move_read, // banks the front end reads next cycle if it moves now
  input  logic [7:0]     plan_move_index,
  input  logic [3:0]     plan_hold_read, // the same if it holds
  input  logic [7:0]     plan_hold_index,
  output logic [3:0]     read_pending,   // a read issued last cycle waits for the front end
  output logic [511:0]   read_data,     // output flop of bank b at [b*128 +: 128]
  // BITMAPS
  input  logic [9:0]     map_flow,
  output logic           map_valid,
  output logic           map_oos,
  // WRITE BUFFER LOOKUP
  input  logic [9:0]     look_next_flow, // flow of the beat in the merge stage next cycle
  output logic           look_hit,
  output logic [173:0]   look_context,
  // WRITE BUFFER INSERT
  input  logic           put_valid,
  input  logic [9:0]     put_flow,
  input  logic [173:0]   put_context,
  // READERS THAT STILL NEED A BUFFERED ENTRY
  input  logic           pin_a_valid,
  input  logic [9:0]     pin_a_flow,
  input  logic           pin_b_valid,
  input  logic [9:0]     pin_b_flow,
  output logic           buffer_full
);

  // UNIT RESET
  // The unit registers its own copy of the domain reset, so that no reset net
  // spans the block and every unit leaves reset in the same cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Context bundle: [173] installed, [172] out of sync, [171] re-arm pending,
  // [170:139] expected sequence, [138:107] re-arm point, [106:43] record sequence,
  // [42:28] bytes left, [27:13] record length, [12:10] header bytes seen,
  // [9:2] length high byte, [1:0] lane.

  // WRITE BUFFER
  logic [DEPTH-1:0]  entry_valid;
  logic [DEPTH-1:0]  entry_dirty;
  logic [DEPTH-1:0]  entry_busy;
  logic [9:0]        entry_flow [DEPTH];
  logic [173:0]      entry_context [DEPTH];

  // insert slot: the flow's own entry, else the first free one
  logic [DEPTH-1:0] put_match;
  logic [DEPTH-1:0] put_slot;
  logic             put_found;
  logic             free_seen;

  always_comb begin
    put_found = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      put_match[e] = entry_valid[e] & (entry_flow[e] == put_flow);
      put_found = put_found | put_match[e];
    end
    free_seen = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      put_slot[e] = put_valid & (put_found ? put_match[e] : (~entry_valid[e] & ~free_seen));
      free_seen = free_seen | ~entry_valid[e];
    end
  end

  // READ AND WRITE PLANNING
  logic [3:0]        read_next;
  logic [7:0]        plan_index;
  logic [3:0]        bank_dirty;
  logic [DEPTH-1:0]  write_pick;
  logic [3:0]        write_next;

  always_comb begin
    bank_dirty = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_valid[e] && entry_dirty[e]) begin
        bank_dirty[entry_flow[e][1:0]] = 1'b1;
      end
    end
  end

  // A read waits one cycle behind a held front end when its bank has buffered writes,
  // so that a stall for a full buffer always drains.
  assign plan_index = front_move ? plan_move_index : plan_hold_index;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_next[b] = front_move ? plan_move_read[b] : (plan_hold_read[b] & ~bank_dirty[b]);
    end
  end

  // SRAM word: expected sequence, record sequence, state word. While out of sync the
  // state word keeps the pending flag and the re-arm point as an offset from the
  // expected sequence, which is below 2^31 for as long as the re-arm is pending.
  // Each entry's word is formed in parallel so that the pick is only a select.
  logic [127:0] entry_word [DEPTH];

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [30:0] offset;
      logic [14:0] middle;
      logic [31:0] state;
      offset = entry_context[e][137:107] - entry_context[e][169:139];
      middle = (entry_context[e][42:28] != 15'd0) ? entry_context[e][27:13] : {entry_context[e][12:2], 4'd0};
      if (entry_context[e][172]) begin
        state = {entry_context[e][171], offset};
      end else begin
        state = {entry_context[e][42:28], middle, entry_context[e][1:0]};
      end
      entry_word[e] = {entry_context[e][170:139], entry_context[e][106:43], state};
    end
  end

  // Each bank's candidate is its lowest dirty entry, found from flops alone, so the
  // write data and address do not wait for the read plan. The plan only decides
  // which candidate goes, the lowest entry among banks that are not read.
  logic [DEPTH-1:0] entry_ready;
  logic [DEPTH-1:0] bank_pick [4];
  logic [3:0]       bank_has;
  logic [3:0]       bank_before [4];
  logic [127:0]     bank_word [4];
  logic [7:0]       bank_index [4];
  logic [3:0]       bank_valid_bit;
  logic [3:0]       bank_oos_bit;
  logic [3:0]       bank_free;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_ready[e] = entry_valid[e] & entry_dirty[e];
    end
    for (int b = 0; b < 4; b++) begin
      logic seen;
      seen = 1'b0;
      bank_word[b] = '0;
      bank_index[b] = '0;
      bank_valid_bit[b] = 1'b0;
      bank_oos_bit[b] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        bank_pick[b][e] = entry_ready[e] & (entry_flow[e][1:0] == b[1:0]) & ~seen;
        seen = seen | (entry_ready[e] & (entry_flow[e][1:0] == b[1:0]));
        if (bank_pick[b][e]) begin
          bank_word[b] = bank_word[b] | entry_word[e];
          bank_index[b] = bank_index[b] | entry_flow[e][9:2];
          bank_valid_bit[b] = bank_valid_bit[b] | entry_context[e][173];
          bank_oos_bit[b] = bank_oos_bit[b] | entry_context[e][172];
        end
      end
      bank_has[b] = seen;
    end
    // bank_before[c][b]: the candidate of bank c sits below the candidate of bank b
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        logic lower;
        lower = 1'b0;
        bank_before[c][b] = 1'b0;
        for (int e = 0; e < DEPTH; e++) begin
          bank_before[c][b] = bank_before[c][b] | (bank_pick[b][e] & lower);
          lower = lower | bank_pick[c][e];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_free[b] = bank_has[b] & ~read_next[b];
    end
    for (int b = 0; b < 4; b++) begin
      write_next[b] = bank_free[b];
      for (int c = 0; c < 4; c++) begin
        if (c != b && bank_before[c][b] && bank_free[c]) begin
          write_next[b] = 1'b0;
        end
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      write_pick[e] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        write_pick[e] = write_pick[e] | (write_next[b] & bank_pick[b][e]);
      end
    end
  end

  // entry state
  logic [DEPTH-1:0] pinned;
  logic [DEPTH-1:0] valid_next;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      pinned[e] = (pin_a_valid & (pin_a_flow == entry_flow[e])) | (pin_b_valid & (pin_b_flow == entry_flow[e]));
      valid_next[e] = put_slot[e] | (entry_valid[e] & (entry_dirty[e] | entry_busy[e] | pinned[e]));
    end
  end

  // The lookup compares a cycle early against the buffer as it will be, so the merge
  // stage only selects.
  logic [DEPTH-1:0] look_match;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_dirty <= '0;
      entry_busy <= '0;
      buffer_full <= 1'b0;
      look_match <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_dirty <= put_slot | (entry_dirty & ~write_pick);
      entry_busy <= write_pick;
      buffer_full <= &valid_next;
      for (int e = 0; e < DEPTH; e++) begin
        look_match[e] <= valid_next[e] & ((put_slot[e] ? put_flow : entry_flow[e]) == look_next_flow);
      end
    end
  end

  always_comb begin
    look_hit = |look_match;
    look_context = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (look_match[e]) begin
        look_context = look_context | entry_context[e];
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_gclk;
    logic [9:0]   flow_q;
    logic [173:0] context_q;

    trs_clock_gate entry_gate (.clk(clk), .en(put_slot[e]), .test_en(scan_en), .gclk(entry_gclk));

    always_ff @(posedge entry_gclk) begin
      flow_q <= put_flow;
      context_q <= put_context;
    end

    assign entry_flow[e] = flow_q;
    assign entry_context[e] = context_q;
  end

  // BANK PORTS
  logic [3:0]   read_q;
  logic [3:0]   write_q;
  logic [3:0]   fired_q;
  logic [3:0]   read_fire;
  logic [7:0]   write_address [4];
  logic [3:0]   write_set_valid;
  logic [3:0]   write_set_oos;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_q <= '0;
      write_q <= '0;
      fired_q <= '0;
    end else begin
      read_q <= read_next;
      write_q <= write_next;
      fired_q <= read_fire;
    end
  end

  assign read_fire = read_q & {4{front_move}};
  assign read_pending = read_q;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         address_gclk;
    logic         wdata_gclk;
    logic         macro_gclk;
    logic         rdata_gclk;
    logic [7:0]   address_q;
    logic [127:0] wdata_q;
    logic         set_valid_q;
    logic         set_oos_q;
    logic [127:0] rdata;
    logic [127:0] rdata_q;

    trs_clock_gate address_gate (.clk(clk), .en(read_next[b] | write_next[b]), .test_en(scan_en), .gclk(address_gclk));
    trs_clock_gate wdata_gate (.clk(clk), .en(write_next[b]), .test_en(scan_en), .gclk(wdata_gclk));
    trs_clock_gate rdata_gate (.clk(clk), .en(fired_q[b]), .test_en(scan_en), .gclk(rdata_gclk));

    // A read that the front end cannot take is not clocked into the macro at all.
    trs_clock_gate macro_gate (.clk(clk), .en(write_q[b] | read_fire[b]), .test_en(scan_en), .gclk(macro_gclk));

    always_ff @(posedge address_gclk) begin
      address_q <= read_next[b] ? plan_index : bank_index[b];
    end

    always_ff @(posedge wdata_gclk) begin
      wdata_q <= bank_word[b];
      set_valid_q <= bank_valid_bit[b];
      set_oos_q <= bank_oos_bit[b];
    end

    assign write_address[b] = address_q;
    assign write_set_valid[b] = set_valid_q;
    assign write_set_oos[b] = set_oos_q;

    trs_sram_ctx bank (
      .clk  (macro_gclk),
      .ce   (read_q[b] | write_q[b]),
      .we   (write_q[b]),
      .addr (address_q),
      .wdata(wdata_q),
      .rdata(rdata)
    );

    always_ff @(posedge rdata_gclk) begin
      rdata_q <= rdata;
    end

    assign read_data[b*128 +: 128] = rdata_q;
  end

  // BITMAPS
  // The bitmap write follows the bank write by one cycle and takes its flow from the
  // bank's address and write flops, so it needs no decision of its own.
  logic          map_write;
  logic [9:0]    map_flow_w;
  logic          map_set_valid;
  logic          map_set_oos;
  logic [1023:0] valid_map;
  logic [1023:0] oos_map;

  always_comb begin
    map_write = |write_q;
    map_flow_w = '0;
    map_set_valid = 1'b0;
    map_set_oos = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (write_q[b]) begin
        map_flow_w = map_flow_w | {write_address[b], b[1:0]};
        map_set_valid = map_set_valid | write_set_valid[b];
        map_set_oos = map_set_oos | write_set_oos[b];
      end
    end
  end

  // rows of 32 flows, each behind its own gate
  for (genvar r = 0; r < 32; r++) begin : g_row
    logic row_write;
    logic valid_gclk;
    logic oos_gclk;

    assign row_write = map_write & (map_flow_w[9:5] == r[4:0]);

    trs_clock_gate valid_gate (.clk(clk), .en(row_write | ~reset_n), .test_en(scan_en), .gclk(valid_gclk));
    trs_clock_gate oos_gate (.clk(clk), .en(row_write), .test_en(scan_en), .gclk(oos_gclk));

    logic [31:0] valid_row;
    logic [31:0] oos_row;

    always_ff @(posedge valid_gclk) begin
      for (int c = 0; c < 32; c++) begin
        if (!reset_n) begin
          valid_row[c] <= 1'b0;
        end else if (map_flow_w[4:0] == c[4:0]) begin
          valid_row[c] <= map_set_valid;
        end
      end
    end

    always_ff @(posedge oos_gclk) begin
      for (int c = 0; c < 32; c++) begin
        if (map_flow_w[4:0] == c[4:0]) begin
          oos_row[c] <= map_set_oos;
        end
      end
    end

    assign valid_map[r*32 +: 32] = valid_row;
    assign oos_map[r*32 +: 32] = oos_row;
  end

  assign map_valid = valid_map[map_flow];
  assign map_oos = oos_map[map_flow];

endmodule

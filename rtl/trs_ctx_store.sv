// Flow context banks, their write buffer and the valid and out-of-sync bitmaps.
module trs_ctx_store #(
  parameter int DEPTH = 6
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  // READ PLANNING
  input  logic           front_move,    // the front pipeline advances this cycle
  input  logic           plan_read,     // the address stage still needs its read next cycle
  input  logic [1:0]     plan_bank,
  input  logic [7:0]     plan_index,
  input  logic           plan_busy,     // next cycle the read stage holds an unconsumed read
  input  logic [1:0]     plan_busy_bank,
  output logic [3:0]     read_fire,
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
  logic [3:0]        bank_dirty;
  logic [DEPTH-1:0]  write_pick;
  logic              write_seen;
  logic [1:0]        write_bank;
  logic [7:0]        write_index;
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
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_next[b] = plan_read & (plan_bank == b[1:0]) & ~(plan_busy & (plan_busy_bank == b[1:0])) & ~(~front_move & bank_dirty[b]);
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

  logic [127:0] write_word;
  logic         write_valid_bit;
  logic         write_oos_bit;

  always_comb begin
    write_seen = 1'b0;
    write_bank = '0;
    write_index = '0;
    write_word = '0;
    write_valid_bit = 1'b0;
    write_oos_bit = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      write_pick[e] = 1'b0;
      if (!write_seen && entry_valid[e] && entry_dirty[e] && !read_next[entry_flow[e][1:0]]) begin
        write_pick[e] = 1'b1;
        write_seen = 1'b1;
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (write_pick[e]) begin
        write_bank = write_bank | entry_flow[e][1:0];
        write_index = write_index | entry_flow[e][9:2];
        write_word = write_word | entry_word[e];
        write_valid_bit = write_valid_bit | entry_context[e][173];
        write_oos_bit = write_oos_bit | entry_context[e][172];
      end
    end
    for (int b = 0; b < 4; b++) begin
      write_next[b] = write_seen & (write_bank == b[1:0]);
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
    if (!rst_n) begin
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         address_gclk;
    logic         wdata_gclk;
    logic         macro_gclk;
    logic         rdata_gclk;
    logic [7:0]   address_q;
    logic [127:0] wdata_q;
    logic [127:0] rdata;
    logic [127:0] rdata_q;

    trs_clock_gate address_gate (.clk(clk), .en(read_next[b] | write_next[b]), .test_en(scan_en), .gclk(address_gclk));
    trs_clock_gate wdata_gate (.clk(clk), .en(write_next[b]), .test_en(scan_en), .gclk(wdata_gclk));
    trs_clock_gate rdata_gate (.clk(clk), .en(fired_q[b]), .test_en(scan_en), .gclk(rdata_gclk));

    // A read that the front end cannot take is not clocked into the macro at all.
    trs_clock_gate macro_gate (.clk(clk), .en(write_q[b] | read_fire[b]), .test_en(scan_en), .gclk(macro_gclk));

    always_ff @(posedge address_gclk) begin
      address_q <= read_next[b] ? plan_index : write_index;
    end

    always_ff @(posedge wdata_gclk) begin
      wdata_q <= write_word;
    end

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
  logic         map_write_q;
  logic [9:0]   map_flow_q;
  logic         map_set_valid_q;
  logic         map_set_oos_q;
  logic [1023:0] valid_map;
  logic [1023:0] oos_map;
  logic         map_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_write_q <= 1'b0;
    end else begin
      map_write_q <= write_seen;
    end
  end

  trs_clock_gate map_gate (.clk(clk), .en(write_seen), .test_en(scan_en), .gclk(map_gclk));

  always_ff @(posedge map_gclk) begin
    map_flow_q <= {write_index, write_bank};
    map_set_valid_q <= write_valid_bit;
    map_set_oos_q <= write_oos_bit;
  end

  // rows of 32 flows, each behind its own gate
  for (genvar r = 0; r < 32; r++) begin : g_row
    logic row_write;
    logic valid_gclk;
    logic oos_gclk;

    assign row_write = map_write_q & (map_flow_q[9:5] == r[4:0]);

    trs_clock_gate valid_gate (.clk(clk), .en(row_write | ~rst_n), .test_en(scan_en), .gclk(valid_gclk));
    trs_clock_gate oos_gate (.clk(clk), .en(row_write), .test_en(scan_en), .gclk(oos_gclk));

    logic [31:0] valid_row;
    logic [31:0] oos_row;

    always_ff @(posedge valid_gclk) begin
      for (int c = 0; c < 32; c++) begin
        if (!rst_n) begin
          valid_row[c] <= 1'b0;
        end else if (map_flow_q[4:0] == c[4:0]) begin
          valid_row[c] <= map_set_valid_q;
        end
      end
    end

    always_ff @(posedge oos_gclk) begin
      for (int c = 0; c < 32; c++) begin
        if (map_flow_q[4:0] == c[4:0]) begin
          oos_row[c] <= map_set_oos_q;
        end
      end
    end

    assign valid_map[r*32 +: 32] = valid_row;
    assign oos_map[r*32 +: 32] = oos_row;
  end

  assign map_valid = valid_map[map_flow];
  assign map_oos = oos_map[map_flow];

endmodule

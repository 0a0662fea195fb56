// Staging pool of one lane pair, written on core_clk and drained to the lane ports on crypto_clk.
module trs_stage_pool (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         crypto_clk,
  input  logic         crypto_rst_n,
  input  logic         scan_en,
  input  logic         lane_flush,
  // ENTRY WRITES (core_clk)
  input  logic [1:0]   wr_valid,
  input  logic [511:0] wr_data,
  input  logic [17:0]  wr_flags,
  input  logic [5:0]   wr_backlog,
  input  logic [7:0]   wr_macro_valid,   // per lane, copies of wr_valid for macros 0 to 3
  input  logic [15:0]  wr_macro_flags,   // per lane and macro, copies of abort and bytes[4]
  input  logic [23:0]  wr_macro_backlog, // per lane, copies of wr_backlog for macros 0 to 3
  output logic [1:0]   wr_grant,
  output logic [11:0]  pool_used,        // per lane, entries counted against its credit
  // SIDEBAND PUSHES (core_clk)
  input  logic [1:0]   flow_push,
  input  logic [19:0]  push_flow,
  input  logic [1:0]   push_raw,
  input  logic [1:0]   seq_push,
  input  logic [127:0] push_seq,
  input  logic [1:0]   tag_push,
  input  logic [17:0]  push_tag,
  output logic [1:0]   side_ok,
  // LANE PORTS (crypto_clk)
  output logic [1:0]   lane_valid,
  input  logic [1:0]   lane_ready,
  output logic [255:0] lane_data,
  output logic [9:0]   lane_bytes,
  output logic [19:0]  lane_flow,
  output logic [1:0]   lane_sor,
  output logic [1:0]   lane_eor,
  output logic [1:0]   lane_raw,
  output logic [1:0]   lane_abort,
  output logic [127:0] lane_rec_seq,
  output logic [17:0]  lane_tag
);

  // UNIT RESET
  // The unit registers its own copy of the domain reset, so that no reset net
  // spans the block and every unit leaves reset in the same cycle.
  logic core_reset_n;
  logic crypto_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge crypto_clk) begin
    crypto_reset_n <= crypto_rst_n;
  end

  localparam int SIDE = 8;
  localparam int FLOW_SIDE = 16;   // one entry per fragment, so it fills first with short fragments
  localparam int SKID = 3;

  // MACRO PINS
  logic [3:0]       write_enable;
  logic [3:0][5:0]  write_address;
  logic [3:0][63:0] write_word;
  logic [3:0]       read_enable;
  logic [3:0][5:0]  read_address;
  logic [3:0][63:0] read_word;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    trs_sram_stage stage (
      .wclk (core_clk),
      .wen  (write_enable[m]),
      .waddr(write_address[m]),
      .wdata(write_word[m]),
      .rclk (crypto_clk),
      .ren  (read_enable[m]),
      .raddr(read_address[m]),
      .rdata(read_word[m])
    );
  end

  // WRITE ARBITER
  // Each macro pair takes one word a cycle. A lane's words go to the pairs in turn, so two
  // lanes whose next words lie on different pairs both write, and a lane that writes alone
  // puts both words of its entry in at once. When both lanes want the same pair, the lane
  // with more entries waiting goes first, so that neither runs out of credit while the
  // other has slack, and equal backlogs alternate.
  //
  // The arbiter is built five times on equal inputs. Copy 4 grants the packers and enables
  // the pairs. Copy m (0 to 3) selects only the word of macro m, from its own copies of the
  // packers' late registers, so that no select net spans more than one macro.
  localparam int GRANT = 4;

  logic [4:0][1:0] arbiter_start;   // lane writes its next word
  logic [4:0][1:0] arbiter_both;    // lane writes both words of its entry
  logic [4:0][1:0] arbiter_two;     // two words of the head entry still to go
  logic [4:0][1:0] arbiter_pair;    // pair of the lane's next word
  logic [4:0][1:0] arbiter_half;    // first word of a two-word entry already written
  logic [4:0]      arbiter_last;
  logic [4:0][1:0] arbiter_full;
  logic [1:0]      full_next;
  logic [6:0]      write_ptr [2];
  logic [5:0]      entry_addr [2];   // address of the lane's next entry, taken from the shared free entries

  for (genvar c = 0; c < 5; c++) begin : g_arbiter
    logic [1:0] valid;
    logic [5:0] backlog;
    logic [1:0] size;       // bytes[4] of the head entry
    logic [1:0] abort;
    logic [1:0] request;
    logic [1:0] full;
    logic [1:0] pair;
    logic [1:0] half;
    logic       last;
    logic [1:0] two;
    logic       clash;
    logic       first;      // lane that goes first when both want one pair
    logic [1:0] start;
    logic [1:0] both;

    if (c == GRANT) begin : g_inputs
      assign valid = wr_valid;
      assign backlog = wr_backlog;
      assign size = {wr_flags[13], wr_flags[4]};
      assign abort = {wr_flags[17], wr_flags[8]};
    end else begin : g_inputs
      assign valid = {wr_macro_valid[4 + c], wr_macro_valid[c]};
      assign backlog = {wr_macro_backlog[12 + 3*c +: 3], wr_macro_backlog[3*c +: 3]};
      assign size = {wr_macro_flags[8 + 2*c], wr_macro_flags[2*c]};
      assign abort = {wr_macro_flags[9 + 2*c], wr_macro_flags[2*c + 1]};
    end

    // an abort or at most 16 bytes is one word, else two
    assign request = valid & ~full;
    assign two = ~half & size & ~abort;
    assign clash = (request == 2'b11) & (pair[0] == pair[1]);

    always_comb begin
      if (backlog[5:3] != backlog[2:0]) begin
        first = backlog[5:3] > backlog[2:0];
      end else begin
        first = ~last;
      end
    end

    assign start[0] = request[0] & ~(clash & first);
    assign start[1] = request[1] & ~(clash & ~first);
    assign both[0] = start[0] & two[0] & ~start[1];
    assign both[1] = start[1] & two[1] & ~start[0];

    // Each lane's words alternate between the two macro pairs in the order they are read, so
    // an entry starts on the pair after its predecessor's last word, and the two lanes start
    // on opposite pairs. Both lanes then read a word every cycle without meeting on a pair,
    // even though many entries have only one word.
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        full <= 2'b00;
        last <= 1'b0;
        pair <= 2'b10;
        half <= 2'b00;
      end else begin
        full <= full_next;
        last <= clash ? first : last;
        for (int l = 0; l < 2; l++) begin
          if (start[l]) begin
            pair[l] <= pair[l] ^ ~both[l];
            half[l] <= two[l] & ~both[l];
          end
        end
      end
    end

    assign arbiter_start[c] = start;
    assign arbiter_both[c] = both;
    assign arbiter_two[c] = two;
    assign arbiter_pair[c] = pair;
    assign arbiter_half[c] = half;
    assign arbiter_last[c] = last;
    assign arbiter_full[c] = full;
  end

  assign wr_grant = arbiter_start[GRANT] & (~arbiter_two[GRANT] | arbiter_both[GRANT]);

  // MACRO PAIR WRITES
  // Pair p takes the word of the lane whose next word lies on p, or the second word of a
  // lane that writes both. The second word of an entry is its high half.
  for (genvar p = 0; p < 2; p++) begin : g_write
    logic hit_low;     // lane 0 writes on this pair
    logic hit_high;    // lane 1 writes on this pair
    logic enable;
    logic pair_clk;

    assign hit_low = arbiter_start[GRANT][0] & ((arbiter_pair[GRANT][0] == p[0]) | arbiter_both[GRANT][0]);
    assign hit_high = arbiter_start[GRANT][1] & ((arbiter_pair[GRANT][1] == p[0]) | arbiter_both[GRANT][1]);
    assign enable = hit_low | hit_high;

    trs_clock_gate pair_gate (
      .clk    (core_clk),
      .en     (enable),
      .test_en(scan_en),
      .gclk   (pair_clk)
    );

    // word of each macro, selected by the macro's own arbiter copy
    for (genvar h = 0; h < 2; h++) begin : g_word
      localparam int MACRO = 2*p + h;

      logic        lane;       // lane 1 writes on this pair
      logic        second;
      logic [63:0] low_word;
      logic [63:0] high_word;

      assign lane = arbiter_start[MACRO][1] & ((arbiter_pair[MACRO][1] == p[0]) | arbiter_both[MACRO][1]);
      assign second = arbiter_half[MACRO][lane] | (arbiter_pair[MACRO][lane] != p[0]);
      assign low_word = wr_data[256*lane + 64*h +: 64];
      assign high_word = wr_data[256*lane + 128 + 64*h +: 64];

      // Each macro's enable is a register of its own, so synthesis does not cut the pair's
      // enables to one flop.
      always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
          write_enable[MACRO] <= 1'b0;
        end else begin
          write_enable[MACRO] <= enable;
        end
      end

      always_ff @(posedge pair_clk) begin
        write_address[MACRO] <= entry_addr[lane];
        write_word[MACRO] <= second ? high_word : low_word;
      end
    end
  end

  // SHARED BLOCKS (core_clk)
  // The pair's 64 entries form 16 blocks of four, which serve whichever lane needs them. A
  // lane writes its entries in order through its block and takes a free block as it starts
  // the next (lane 0 the lowest, lane 1 the highest), keeping its blocks in write order for
  // the crypto side. A block is freed once the synchronized read pointer has passed its last
  // entry. RESERVE blocks stay free for a lane that holds fewer, so that either lane goes on
  // when the other's port stops.
  localparam int BLOCKS = 16;
  localparam int RESERVE = 2;
  localparam int SHARE = 32;   // entries counted for a lane's credit while the pair is not short

  logic [15:0] busy;              // block held by a lane
  logic [4:0]  free_count;
  logic [4:0]  taken [2];         // blocks held, the current one included
  logic [1:0]  have_block;        // the current block has room for the next entry
  logic [3:0]  write_block [2];
  logic [3:0]  order_block [2][BLOCKS];
  logic [8:0]  entry_flags [64];
  logic [6:0]  write_next [2];
  logic [6:0]  read_ptr_seen [2];
  logic [4:0]  free_ptr [2];      // next block to free, with a wrap bit
  logic [1:0]  free_now;
  logic [3:0]  free_block [2];

  // lowest and highest free block, for lanes 0 and 1
  logic [15:0] vacant;
  logic [15:0] vacant_rev;
  logic [15:0] low_rev;
  logic [15:0] low_hot;
  logic [15:0] high_hot;
  logic [3:0]  low_block;
  logic [3:0]  high_block;

  assign vacant = ~busy;
  assign low_hot = vacant & (~vacant + 16'd1);

  for (genvar i = 0; i < 16; i++) begin : g_reverse
    assign vacant_rev[i] = vacant[15 - i];
    assign high_hot[i] = low_rev[15 - i];
  end

  assign low_rev = vacant_rev & (~vacant_rev + 16'd1);

  always_comb begin
    low_block = '0;
    high_block = '0;
    for (int i = 0; i < 16; i++) begin
      low_block = low_block | (low_hot[i] ? 4'(i) : 4'd0);
      high_block = high_block | (high_hot[i] ? 4'(i) : 4'd0);
    end
  end

  logic [1:0]  block_done;        // the grant writes the block's last entry
  logic [1:0]  need;
  logic [1:0]  under;
  logic [4:0]  kept [2];          // blocks kept free for the lane
  logic [1:0]  allow;
  logic [1:0]  want;
  logic        two_free;
  logic        low_first;         // lane 0 takes the last free block when both want it
  logic [1:0]  take;
  logic [1:0]  have_block_next;
  logic [4:0]  free_count_next;
  logic [4:0]  taken_next [2];
  logic [15:0] busy_next;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      write_next[l] = write_ptr[l] + 7'(wr_grant[l]);
      block_done[l] = wr_grant[l] & (write_ptr[l][1:0] == 2'd3);
      need[l] = ~have_block[l] | block_done[l];
      under[l] = taken[l] < 5'(RESERVE);
      kept[l] = under[l] ? 5'(RESERVE) - taken[l] : 5'd0;
    end
    allow[0] = under[0] | (free_count > kept[1]);
    allow[1] = under[1] | (free_count > kept[0]);
    want = need & allow & {2{free_count != 5'd0}};
    two_free = free_count > 5'd1;
    low_first = taken[0] <= taken[1];
    take[0] = want[0] & (~want[1] | two_free | low_first);
    take[1] = want[1] & (~want[0] | two_free | ~low_first);
    for (int l = 0; l < 2; l++) begin
      have_block_next[l] = take[l] | (have_block[l] & ~block_done[l]);
      taken_next[l] = taken[l] + 5'(take[l]) - 5'(free_now[l]);
    end
    free_count_next = free_count + 5'(free_now[0]) + 5'(free_now[1]) - 5'(take[0]) - 5'(take[1]);
    busy_next = busy;
    for (int l = 0; l < 2; l++) begin
      if (free_now[l]) begin
        busy_next[free_block[l]] = 1'b0;
      end
    end
    busy_next = busy_next | (take[0] ? low_hot : 16'd0) | (take[1] ? high_hot : 16'd0);
  end

  // A lane's credit counts its entries written and not yet read against a share of SHARE, or
  // the entries it can still write, whichever leaves it fewer.
  logic [7:0] credit_used [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [7:0] written;
      logic [7:0] room;
      logic [4:0] kept_other;
      kept_other = (taken_next[1 - l] < 5'(RESERVE)) ? 5'(RESERVE) - taken_next[1 - l] : 5'd0;
      written = 8'(7'(write_next[l] - read_ptr_seen[l]));
      room = (have_block_next[l] ? 8'd4 - 8'(write_next[l][1:0]) : 8'd0) +
             {1'b0, 5'(free_count_next - kept_other), 2'b00};
      credit_used[l] = ($signed(written) > $signed(8'(SHARE) - room)) ? written : 8'(SHARE) - room;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      busy <= '0;
      free_count <= 5'(BLOCKS);
      have_block <= '0;
      for (int l = 0; l < 2; l++) begin
        taken[l] <= '0;
        write_block[l] <= '0;
        pool_used[6*l +: 6] <= '0;
      end
    end else begin
      busy <= busy_next;
      free_count <= free_count_next;
      have_block <= have_block_next;
      for (int l = 0; l < 2; l++) begin
        taken[l] <= taken_next[l];
        pool_used[6*l +: 6] <= 6'(credit_used[l]);
      end
      if (take[0]) begin
        write_block[0] <= low_block;
      end
      if (take[1]) begin
        write_block[1] <= high_block;
      end
    end
  end

  assign full_next = ~have_block_next;

  for (genvar l = 0; l < 2; l++) begin : g_address
    assign entry_addr[l] = {write_block[l], write_ptr[l][1:0]};
  end

  // Each block's entries take the flags of the lane that owns it.
  logic [15:0] owner;
  logic [8:0]  block_flags [16];

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 16; b++) begin
      if (take[0] && low_block == 4'(b)) begin
        owner[b] <= 1'b0;
      end else if (take[1] && high_block == 4'(b)) begin
        owner[b] <= 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_block_flags
    assign block_flags[b] = owner[b] ? wr_flags[17:9] : wr_flags[8:0];
  end

  // Entry flags by address, written with the entry's last word.
  for (genvar e = 0; e < 64; e++) begin : g_flags
    logic       flags_clk;
    logic [1:0] here;
    logic [8:0] flags;

    assign here[0] = wr_grant[0] && entry_addr[0] == 6'(e);
    assign here[1] = wr_grant[1] && entry_addr[1] == 6'(e);

    trs_clock_gate flags_gate (
      .clk    (core_clk),
      .en     (here != 2'b00),
      .test_en(scan_en),
      .gclk   (flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      flags <= block_flags[e / 4];
    end

    assign entry_flags[e] = flags;
  end

  // PER LANE
  logic [10:0] flow_slot [2][FLOW_SIDE];
  logic [63:0] seq_slot [2][SIDE];
  logic [8:0]  tag_slot [2][SIDE];
  logic [1:0]  port_valid;
  logic [1:0]  read_want;
  logic [1:0]  read_half;
  logic [1:0]  read_pair;    // macro pair that holds the lane's next word
  logic [1:0]  read_grant;
  logic [6:0]  read_ptr [2];
  logic [6:0]  read_gray [2];
  logic [5:0]  head_addr [2];  // address of the lane's entry at read_ptr

  for (genvar l = 0; l < 2; l++) begin : g_lane

    // ENTRY WRITE SIDE
    logic [6:0] write_gray;
    logic [6:0] read_gray_sync;

    // the lane's blocks in write order
    for (genvar s = 0; s < BLOCKS; s++) begin : g_order
      logic       order_clk;
      logic [3:0] order_entry;

      trs_clock_gate order_gate (
        .clk    (core_clk),
        .en     (take[l] && write_next[l][5:2] == 4'(s)),
        .test_en(scan_en),
        .gclk   (order_clk)
      );

      always_ff @(posedge order_clk) begin
        order_entry <= (l == 0) ? low_block : high_block;
      end

      assign order_block[l][s] = order_entry;
    end

    trs_sync #(.WIDTH(7)) read_sync (
      .clk(core_clk),
      .d  (read_gray[l]),
      .q  (read_gray_sync)
    );

    for (genvar b = 0; b < 7; b++) begin : g_read_bin
      assign read_ptr_seen[l][b] = ^read_gray_sync[6:b];
    end

    // A block is freed once the synchronized read pointer has passed its last entry.
    assign free_now[l] = free_ptr[l] != read_ptr_seen[l][6:2];
    always_comb begin
      free_block[l] = '0;
      for (int b = 0; b < BLOCKS; b++) begin
        free_block[l] = free_block[l] | (order_block[l][b] & {4{free_ptr[l][3:0] == 4'(b)}});
      end
    end

    // The Gray pointer follows the binary one by a cycle, so it moves at the macro's write edge.
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        write_ptr[l] <= '0;
        write_gray <= '0;
        free_ptr[l] <= '0;
      end else begin
        write_ptr[l] <= write_next[l];
        write_gray <= write_ptr[l] ^ (write_ptr[l] >> 1);
        free_ptr[l] <= free_ptr[l] + 5'(free_now[l]);
      end
    end

    // SIDEBAND WRITE SIDE
    logic [4:0] flow_wptr;
    logic [3:0] seq_wptr;
    logic [3:0] tag_wptr;
    logic [4:0] flow_wptr_next;
    logic [3:0] seq_wptr_next;
    logic [3:0] tag_wptr_next;
    logic [4:0] flow_rgray;
    logic [3:0] seq_rgray;
    logic [3:0] tag_rgray;
    logic [4:0] flow_rgray_sync;
    logic [3:0] seq_rgray_sync;
    logic [3:0] tag_rgray_sync;
    logic [4:0] flow_rptr_seen;
    logic [3:0] seq_rptr_seen;
    logic [3:0] tag_rptr_seen;
    logic [4:0] flow_used;
    logic [3:0] seq_used;
    logic [3:0] tag_used;

    assign flow_wptr_next = flow_wptr + 5'(flow_push[l]);
    assign seq_wptr_next = seq_wptr + 4'(seq_push[l]);
    assign tag_wptr_next = tag_wptr + 4'(tag_push[l]);

    for (genvar s = 0; s < FLOW_SIDE; s++) begin : g_flow
      logic        flow_clk;
      logic [10:0] flow_entry;

      trs_clock_gate flow_gate (
        .clk    (core_clk),
        .en     (flow_push[l] && flow_wptr[3:0] == 4'(s)),
        .test_en(scan_en),
        .gclk   (flow_clk)
      );

      always_ff @(posedge flow_clk) begin
        flow_entry <= {push_raw[l], push_flow[10*l +: 10]};
      end

      assign flow_slot[l][s] = flow_entry;
    end

    for (genvar s = 0; s < SIDE; s++) begin : g_side
      logic        seq_clk;
      logic        tag_clk;
      logic [63:0] seq_entry;
      logic [8:0]  tag_entry;

      trs_clock_gate seq_gate (
        .clk    (core_clk),
        .en     (seq_push[l] && seq_wptr[2:0] == 3'(s)),
        .test_en(scan_en),
        .gclk   (seq_clk)
      );

      trs_clock_gate tag_gate (
        .clk    (core_clk),
        .en     (tag_push[l] && tag_wptr[2:0] == 3'(s)),
        .test_en(scan_en),
        .gclk   (tag_clk)
      );

      // Pass-through units carry record sequence 0.
      always_ff @(posedge seq_clk) begin
        seq_entry <= push_raw[l] ? 64'd0 : push_seq[64*l +: 64];
      end

      always_ff @(posedge tag_clk) begin
        tag_entry <= push_tag[9*l +: 9];
      end

      assign seq_slot[l][s] = seq_entry;
      assign tag_slot[l][s] = tag_entry;
    end

    trs_sync #(.WIDTH(13)) side_sync (
      .clk(core_clk),
      .d  ({flow_rgray, seq_rgray, tag_rgray}),
      .q  ({flow_rgray_sync, seq_rgray_sync, tag_rgray_sync})
    );

    for (genvar b = 0; b < 5; b++) begin : g_flow_bin
      assign flow_rptr_seen[b] = ^flow_rgray_sync[4:b];
    end

    for (genvar b = 0; b < 4; b++) begin : g_side_bin
      assign seq_rptr_seen[b] = ^seq_rgray_sync[3:b];
      assign tag_rptr_seen[b] = ^tag_rgray_sync[3:b];
    end

    // A piece taken next cycle pushes at most one entry into each FIFO.
    assign flow_used = flow_wptr_next - flow_rptr_seen;
    assign seq_used = seq_wptr_next - seq_rptr_seen;
    assign tag_used = tag_wptr_next - tag_rptr_seen;
    assign side_ok[l] = flow_used < 5'(FLOW_SIDE) && seq_used < 4'(SIDE) && tag_used < 4'(SIDE);

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        flow_wptr <= '0;
        seq_wptr <= '0;
        tag_wptr <= '0;
      end else begin
        flow_wptr <= flow_wptr_next;
        seq_wptr <= seq_wptr_next;
        tag_wptr <= tag_wptr_next;
      end
    end

    // READ ISSUE (crypto_clk)
    logic [6:0] write_gray_sync;
    logic [6:0] write_ptr_seen;
    logic [8:0] head_flags;
    logic       two_words;
    logic       last_word;
    logic [4:0] word_bytes;
    logic [2:0] in_flight;
    logic       issue_done;
    logic [6:0] read_ptr_next;
    logic       half_next;
    logic       consume;

    trs_sync #(.WIDTH(7)) write_sync (
      .clk(crypto_clk),
      .d  (write_gray),
      .q  (write_gray_sync)
    );

    for (genvar b = 0; b < 7; b++) begin : g_write_bin
      assign write_ptr_seen[b] = ^write_gray_sync[6:b];
    end

    // Entry flags: [8] abort, [7] eor, [6] sor, [5] last of fragment, [4:0] bytes - 1.
    logic [3:0] head_block;

    // head entry
    always_comb begin
      head_block = '0;
      for (int b = 0; b < BLOCKS; b++) begin
        head_block = head_block | (order_block[l][b] & {4{read_ptr[l][5:2] == 4'(b)}});
      end
    end

    assign head_addr[l] = {head_block, read_ptr[l][1:0]};

    // The reads of the pool's flop arrays are one-hot AND-OR trees, which synthesis builds in
    // about half the cells of a mux tree.
    always_comb begin
      head_flags = '0;
      for (int e = 0; e < 64; e++) begin
        head_flags = head_flags | (entry_flags[e] & {9{head_addr[l] == 6'(e)}});
      end
    end
    assign two_words = head_flags[4] & ~head_flags[8];
    assign last_word = read_half[l] | ~two_words;

    always_comb begin
      if (head_flags[8]) begin
        word_bytes = 5'd0;
      end else if (read_half[l]) begin
        word_bytes = {1'b0, head_flags[3:0]} + 5'd1;
      end else if (two_words) begin
        word_bytes = 5'd16;
      end else begin
        word_bytes = head_flags[4:0] + 5'd1;
      end
    end

    // Words wait while the lanes flush, since a lane would drop them.
    assign read_want[l] = read_ptr[l] != write_ptr_seen && in_flight < 3'(SKID + 1) && !lane_flush;
    assign issue_done = read_grant[l] & last_word;
    assign read_ptr_next = read_ptr[l] + 7'(issue_done);
    assign half_next = read_grant[l] ? ~last_word : read_half[l];
    assign consume = port_valid[l] & lane_ready[l];

    always_ff @(posedge crypto_clk) begin
      if (!crypto_reset_n) begin
        read_ptr[l] <= '0;
        read_gray[l] <= '0;
        read_half[l] <= 1'b0;
        read_pair[l] <= 1'(l);
        in_flight <= '0;
      end else begin
        read_ptr[l] <= read_ptr_next;
        read_gray[l] <= read_ptr_next ^ (read_ptr_next >> 1);
        read_half[l] <= half_next;
        read_pair[l] <= read_pair[l] ^ read_grant[l];
        in_flight <= in_flight + 3'(read_grant[l]) - 3'(consume);
      end
    end

    // READ PIPELINE
    // Word flags: [8] last of fragment, [7] abort, [6] eor, [5] sor, [4:0] bytes.
    logic [1:0] issued;
    logic [1:0] issued_pair;
    logic [8:0] issued_flags [2];

    always_ff @(posedge crypto_clk) begin
      if (!crypto_reset_n) begin
        issued <= '0;
      end else begin
        issued <= {issued[0], read_grant[l]};
      end
    end

    always_ff @(posedge crypto_clk) begin
      issued_pair <= {issued_pair[0], read_pair[l]};
      issued_flags[0] <= {head_flags[5] & last_word, head_flags[8] & last_word, head_flags[7] & last_word,
                          head_flags[6] & ~read_half[l], word_bytes};
      issued_flags[1] <= issued_flags[0];
    end

    // SKID AND PORT REGISTER
    logic         arrive;
    logic [136:0] arrival;
    logic [1:0]   skid_head;
    logic [1:0]   skid_tail;
    logic [1:0]   skid_count;
    logic         port_free;
    logic         port_load;
    logic         from_skid;
    logic         skid_push;
    logic         skid_pop;
    logic [136:0] skid_slot [SKID];
    logic [136:0] port_next;

    assign arrive = issued[1];
    assign arrival = {issued_flags[1], issued_pair[1] ? {read_word[3], read_word[2]} : {read_word[1], read_word[0]}};
    assign port_free = ~port_valid[l] | lane_ready[l];
    assign from_skid = skid_count != 2'd0;
    assign port_load = port_free & (from_skid | arrive);
    assign skid_pop = port_free & from_skid;
    assign skid_push = arrive & ~(port_free & ~from_skid);
    assign port_next = from_skid ? skid_slot[skid_head] : arrival;

    for (genvar s = 0; s < SKID; s++) begin : g_skid
      logic         skid_clk;
      logic [136:0] skid_entry;

      trs_clock_gate skid_gate (
        .clk    (crypto_clk),
        .en     (skid_push && skid_tail == 2'(s)),
        .test_en(scan_en),
        .gclk   (skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        skid_entry <= arrival;
      end

      assign skid_slot[s] = skid_entry;
    end

    always_ff @(posedge crypto_clk) begin
      if (!crypto_reset_n) begin
        skid_head <= '0;
        skid_tail <= '0;
        skid_count <= '0;
        port_valid[l] <= 1'b0;
      end else begin
        skid_head <= skid_pop ? ((skid_head == 2'(SKID - 1)) ? 2'd0 : skid_head + 2'd1) : skid_head;
        skid_tail <= skid_push ? ((skid_tail == 2'(SKID - 1)) ? 2'd0 : skid_tail + 2'd1) : skid_tail;
        skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
        port_valid[l] <= port_free ? (from_skid | arrive) : 1'b1;
      end
    end

    // SIDEBAND READ SIDE
    logic [4:0] flow_rptr;
    logic [3:0] seq_rptr;
    logic [3:0] tag_rptr;
    logic [4:0] flow_rptr_next;
    logic [3:0] seq_rptr_next;
    logic [3:0] tag_rptr_next;
    logic       flow_pop;
    logic       seq_pop;
    logic       tag_pop;

    assign flow_pop = port_load & port_next[136];
    assign seq_pop = port_load & port_next[133];
    assign tag_pop = port_load & port_next[134];
    assign flow_rptr_next = flow_rptr + 5'(flow_pop);
    assign seq_rptr_next = seq_rptr + 4'(seq_pop);
    assign tag_rptr_next = tag_rptr + 4'(tag_pop);

    always_ff @(posedge crypto_clk) begin
      if (!crypto_reset_n) begin
        flow_rptr <= '0;
        seq_rptr <= '0;
        tag_rptr <= '0;
        flow_rgray <= '0;
        seq_rgray <= '0;
        tag_rgray <= '0;
      end else begin
        flow_rptr <= flow_rptr_next;
        seq_rptr <= seq_rptr_next;
        tag_rptr <= tag_rptr_next;
        flow_rgray <= flow_rptr_next ^ (flow_rptr_next >> 1);
        seq_rgray <= seq_rptr_next ^ (seq_rptr_next >> 1);
        tag_rgray <= tag_rptr_next ^ (tag_rptr_next >> 1);
      end
    end

    // LANE PORT REGISTERS
    logic port_clk;
    logic seq_port_clk;
    logic tag_port_clk;

    trs_clock_gate port_gate (
      .clk    (crypto_clk),
      .en     (port_load),
      .test_en(scan_en),
      .gclk   (port_clk)
    );

    trs_clock_gate seq_port_gate (
      .clk    (crypto_clk),
      .en     (seq_pop),
      .test_en(scan_en),
      .gclk   (seq_port_clk)
    );

    trs_clock_gate tag_port_gate (
      .clk    (crypto_clk),
      .en     (tag_pop),
      .test_en(scan_en),
      .gclk   (tag_port_clk)
    );

    // SIDEBAND READS
    logic [63:0] seq_pick;

    always_comb begin
      seq_pick = '0;
      for (int i = 0; i < SIDE; i++) begin
        seq_pick = seq_pick | (seq_slot[l][i] & {64{seq_rptr[2:0] == 3'(i)}});
      end
    end

    logic [10:0] flow_pick;

    always_comb begin
      flow_pick = '0;
      for (int i = 0; i < FLOW_SIDE; i++) begin
        flow_pick = flow_pick | (flow_slot[l][i] & {11{flow_rptr[3:0] == 4'(i)}});
      end
    end

    logic [8:0] tag_pick;

    always_comb begin
      tag_pick = '0;
      for (int i = 0; i < SIDE; i++) begin
        tag_pick = tag_pick | (tag_slot[l][i] & {9{tag_rptr[2:0] == 3'(i)}});
      end
    end

    logic [135:0] port_word;
    logic [10:0]  port_flow;
    logic [63:0]  port_seq;
    logic [8:0]   port_tag;

    always_ff @(posedge port_clk) begin
      port_word <= port_next[135:0];
      port_flow <= flow_pick;
    end

    always_ff @(posedge seq_port_clk) begin
      port_seq <= seq_pick;
    end

    always_ff @(posedge tag_port_clk) begin
      port_tag <= tag_pick;
    end

    // The port shows nothing from the first cycle of reset.
    assign lane_valid[l] = port_valid[l] & crypto_reset_n;
    assign lane_data[128*l +: 128] = port_word[127:0];
    assign lane_bytes[5*l +: 5] = port_word[132:128];
    assign lane_sor[l] = port_word[133];
    assign lane_eor[l] = port_word[134];
    assign lane_abort[l] = port_word[135];
    assign lane_raw[l] = port_flow[10];
    assign lane_flow[10*l +: 10] = port_flow[9:0];
    assign lane_rec_seq[64*l +: 64] = port_seq;
    assign lane_tag[9*l +: 9] = port_tag;
  end

  // READ ARBITERS
  // Each macro pair serves one lane a cycle, and the lane that lost the last conflict wins the next one.
  logic [1:0] pair_last;
  logic [1:0] pair_lane;
  logic [1:0] pair_any;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [1:0] request;

    assign request[0] = read_want[0] & (read_pair[0] == p[0]);
    assign request[1] = read_want[1] & (read_pair[1] == p[0]);
    assign pair_any[p] = request != 2'b00;
    assign pair_lane[p] = (request == 2'b11) ? ~pair_last[p] : request[1];
  end

  assign read_grant[0] = pair_any[read_pair[0]] & ~pair_lane[read_pair[0]];
  assign read_grant[1] = pair_any[read_pair[1]] & pair_lane[read_pair[1]];

  always_ff @(posedge crypto_clk) begin
    if (!crypto_reset_n) begin
      pair_last <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_last[p] <= pair_any[p] ? pair_lane[p] : pair_last[p];
      end
    end
  end

  // one enable register per macro
  for (genvar m = 0; m < 4; m++) begin : g_read_enable
    always_ff @(posedge crypto_clk) begin
      if (!crypto_reset_n) begin
        read_enable[m] <= 1'b0;
      end else begin
        read_enable[m] <= pair_any[m / 2];
      end
    end
  end

  always_ff @(posedge crypto_clk) begin
    for (int p = 0; p < 2; p++) begin
      read_address[2*p] <= head_addr[pair_lane[p]];
      read_address[2*p + 1] <= head_addr[pair_lane[p]];
    end
  end

  // arbiter copies
  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      for (int c = 0; c < 4; c++) begin
        assert (arbiter_start[c] == arbiter_start[GRANT] && arbiter_both[c] == arbiter_both[GRANT] &&
                arbiter_two[c] == arbiter_two[GRANT]);
        assert (arbiter_pair[c] == arbiter_pair[GRANT] && arbiter_half[c] == arbiter_half[GRANT] &&
                arbiter_last[c] == arbiter_last[GRANT] && arbiter_full[c] == arbiter_full[GRANT]);
      end
    end
  end

  // shared blocks: every block is free or held by one lane, and the reserve is kept
  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      assert (free_count == 5'($countones(~busy)));
      assert (taken[0] + taken[1] + free_count == 5'(BLOCKS));
      assert (free_count >= kept[0] + kept[1]);
      for (int l = 0; l < 2; l++) begin
        assert (!have_block[l] || busy[write_block[l]]);
        assert (!arbiter_start[GRANT][l] || have_block[l]);
        assert (have_block[l] || write_ptr[l][1:0] == 2'd0);
        assert (5'(write_ptr[l][6:2] - free_ptr[l]) + 5'(have_block[l]) == taken[l]);
      end
      assert (have_block != 2'b11 || write_block[0] != write_block[1]);
    end
  end

  // macro enables of each pair
  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      assert (write_enable[0] == write_enable[1]);
      assert (write_enable[2] == write_enable[3]);
    end
  end

  always_ff @(posedge crypto_clk) begin
    if (crypto_reset_n) begin
      assert (read_enable[0] == read_enable[1]);
      assert (read_enable[2] == read_enable[3]);
    end
  end

endmodule

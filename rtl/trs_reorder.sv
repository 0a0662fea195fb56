// Dispatch tag ring, completion tracking and in-order release.
module trs_reorder #(
  parameter int LANES = 4,
  parameter int CFG_DEPTH = 8,
  parameter int OUT_DEPTH = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // ALLOCATION
  input  logic [1:0]         al_valid,
  input  logic [63:0]        al_entry,
  input  logic [31:0]        al_cfg_seq,
  output logic [8:0]         al_next_tag,
  output logic               al_space,
  // COMPLETION FIFOS
  input  logic [LANES-1:0]   cpl_valid,
  input  logic [LANES*9-1:0] cpl_tag,
  input  logic [LANES*2-1:0] cpl_status,
  output logic [LANES-1:0]   cpl_pop,
  // RELEASE
  output logic               rel_valid,
  output logic [31:0]        rel_entry,
  output logic [8:0]         rel_tag,
  output logic [1:0]         rel_status,
  output logic [31:0]        rel_cfg_seq,
  output logic [15:0]        rel_dropped,
  input  logic               desc_accepted
);

  // UNIT RESET
  // The unit registers its own copy of the domain reset, so that no reset net
  // spans the block and every unit leaves reset in the same cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int CFG_BITS = $clog2(CFG_DEPTH);

  logic [9:0] alloc_ptr;
  logic [9:0] issue_ptr;
  logic [9:0] free_ptr;
  logic [9:0] in_use;      // allocate pointer minus free pointer

  // ALLOCATION
  logic [1:0]  alloc_count;
  logic [9:0]  alloc_ptr_next;
  logic [31:0] slot_entry [2];
  logic [1:0]  slot_cfg;
  logic [31:0] even_entry;
  logic [31:0] odd_entry;
  logic        even_cfg;
  logic        odd_cfg;
  logic        write_even;
  logic        write_odd;
  logic [1:0]  alloc_take;
  logic [7:0]  even_address;
  logic [7:0]  odd_address;
  logic [8:0]  tag_plus_one;

  // Steer holds a request until it sees space, so a slot is taken only with al_space.
  assign alloc_take = al_valid & {2{al_space}};
  assign slot_entry[0] = al_entry[31:0];
  assign slot_entry[1] = al_entry[63:32];
  assign slot_cfg[0] = al_entry[31:30] == 2'd2;
  assign slot_cfg[1] = al_entry[63:62] == 2'd2;
  assign alloc_count = {1'b0, alloc_take[0]} + {1'b0, alloc_take[1]};
  assign alloc_ptr_next = alloc_ptr + 10'(alloc_count);
  assign tag_plus_one = alloc_ptr[8:0] + 9'd1;

  // Slot 0 takes the next tag and slot 1 the one after, so they always fall in different macros.
  assign even_entry = alloc_ptr[0] ? slot_entry[1] : slot_entry[0];
  assign odd_entry = alloc_ptr[0] ? slot_entry[0] : slot_entry[1];
  assign even_cfg = alloc_ptr[0] ? slot_cfg[1] : slot_cfg[0];
  assign odd_cfg = alloc_ptr[0] ? slot_cfg[0] : slot_cfg[1];
  assign write_even = alloc_ptr[0] ? alloc_take[1] : alloc_take[0];
  assign write_odd = alloc_ptr[0] ? alloc_take[0] : alloc_take[1];
  assign even_address = alloc_ptr[0] ? tag_plus_one[8:1] : alloc_ptr[8:1];
  assign odd_address = alloc_ptr[8:1];

  assign al_next_tag = alloc_ptr[8:0];

  // COMPLETION PICK
  logic [LANE_BITS-1:0] pick_next;
  logic [LANE_BITS-1:0] pick_lane;
  logic                 pick_any;
  logic                 check_valid;
  logic [8:0]           check_tag;
  logic [1:0]           check_status;
  logic [1:0]           check_lane;

  always_comb begin
    pick_any = 1'b0;
    pick_lane = pick_next;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (cpl_valid[(int'(pick_next) + k) % LANES]) begin
        pick_any = 1'b1;
        pick_lane = LANE_BITS'((int'(pick_next) + k) % LANES);
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_pop
    assign cpl_pop[k] = pick_any && pick_lane == LANE_BITS'(k);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_next <= '0;
      check_valid <= 1'b0;
    end else begin
      pick_next <= pick_any ? ((int'(pick_lane) == LANES - 1) ? '0 : pick_lane + 1'b1) : pick_next;
      check_valid <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    check_tag <= cpl_tag[9*pick_lane +: 9];
    check_status <= cpl_status[2*pick_lane +: 2];
    check_lane <= 2'(pick_lane);
  end

  // OUTSTANDING CHECK
  // A tag is outstanding when it lies between the free and allocate pointers and is not done.
  // The update from the previous completion is still a cycle away, so it is forwarded.
  logic       tag_done [512];
  logic [1:0] tag_status [512];
  logic [1:0] tag_lane [512];
  logic [8:0] check_offset;
  logic       check_in_ring;
  logic       check_ok;
  logic       update_valid;
  logic       update_drop;
  logic [8:0] update_tag;
  logic [1:0] update_status;
  logic [1:0] update_lane;

  assign check_offset = check_tag - free_ptr[8:0];
  assign check_in_ring = {1'b0, check_offset} < in_use;
  assign check_ok = check_in_ring & ~tag_done[check_tag] & (tag_lane[check_tag] == check_lane) &
                    ~(update_valid & (update_tag == check_tag));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
      update_drop <= 1'b0;
    end else begin
      update_valid <= check_valid & check_ok;
      update_drop <= check_valid & ~check_ok;
    end
  end

  always_ff @(posedge clk) begin
    update_tag <= check_tag;
    update_status <= check_status;
    update_lane <= check_lane;
  end

  // TAG STATE
  // Allocation and completion never meet on one tag, since a completion needs the tag in the ring.
  for (genvar t = 0; t < 512; t++) begin : g_tag
    logic       alloc_hit;
    logic       update_hit;
    logic       state_clk;
    logic [4:0] state;

    if (t % 2 == 0) begin : g_even
      assign alloc_hit = write_even && (alloc_ptr[0] ? tag_plus_one : alloc_ptr[8:0]) == 9'(t);
    end else begin : g_odd
      assign alloc_hit = write_odd && (alloc_ptr[0] ? alloc_ptr[8:0] : tag_plus_one) == 9'(t);
    end

    assign update_hit = update_valid && update_tag == 9'(t);

    trs_clock_gate state_gate (
      .clk    (clk),
      .en     (alloc_hit | update_hit),
      .test_en(scan_en),
      .gclk   (state_clk)
    );

    // Configuration responses are done at allocation.
    always_ff @(posedge state_clk) begin
      if (alloc_hit) begin
        state <= (t % 2 == 0) ? {even_cfg, 2'd0, even_entry[27:26]} : {odd_cfg, 2'd0, odd_entry[27:26]};
      end else begin
        state <= {1'b1, update_status, update_lane};
      end
    end

    assign tag_done[t] = state[4];
    assign tag_status[t] = state[3:2];
    assign tag_lane[t] = state[1:0];
  end

  // DROPPED COMPLETIONS
  logic [15:0] dropped;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped <= '0;
    end else begin
      dropped <= dropped + 16'(update_drop & (dropped != 16'hffff));
    end
  end

  // RELEASE ISSUE
  // A dispatch write has the macro first, and the release read waits a cycle.
  logic       issue_blocked;
  logic       issue;
  logic [9:0] issue_ptr_next;
  logic [9:0] issue_ptr_plus_one;

  assign issue_blocked = issue_ptr[0] ? write_odd : write_even;
  assign issue = (issue_ptr != alloc_ptr) & tag_done[issue_ptr[8:0]] & ~issue_blocked &
                 (10'(issue_ptr - free_ptr) < 10'(OUT_DEPTH));
  assign issue_ptr_next = issue ? issue_ptr_plus_one : issue_ptr;

  // TAG MACROS
  logic [1:0]       macro_ce;
  logic [1:0]       macro_we;
  logic [1:0][7:0]  macro_address;
  logic [1:0][31:0] macro_wdata;
  logic [1:0][31:0] macro_rdata;
  logic [1:0]       macro_write;
  logic [1:0]       macro_read;
  logic [1:0][7:0]  macro_write_address;
  logic [1:0][31:0] macro_write_entry;

  assign macro_write = {write_odd, write_even};
  assign macro_read[0] = issue & ~issue_ptr[0];
  assign macro_read[1] = issue & issue_ptr[0];
  assign macro_write_address[0] = even_address;
  assign macro_write_address[1] = odd_address;
  assign macro_write_entry[0] = even_entry;
  assign macro_write_entry[1] = odd_entry;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic data_clk;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        macro_ce[m] <= 1'b0;
        macro_we[m] <= 1'b0;
      end else begin
        macro_ce[m] <= macro_write[m] | macro_read[m];
        macro_we[m] <= macro_write[m];
      end
    end

    always_ff @(posedge clk) begin
      macro_address[m] <= macro_write[m] ? macro_write_address[m] : issue_ptr[8:1];
    end

    trs_clock_gate data_gate (
      .clk    (clk),
      .en     (macro_write[m]),
      .test_en(scan_en),
      .gclk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      macro_wdata[m] <= macro_write_entry[m];
    end

    trs_sram_tag tag_macro (
      .clk  (clk),
      .ce   (macro_ce[m]),
      .we   (macro_we[m]),
      .addr (macro_address[m]),
      .wdata(macro_wdata[m]),
      .rdata(macro_rdata[m])
    );
  end

  // RELEASE PIPELINE
  logic [1:0]  read_valid;
  logic [8:0]  read_tag [2];
  logic [1:0]  read_status [2];
  logic        entry_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= '0;
      rel_valid <= 1'b0;
    end else begin
      read_valid <= {read_valid[0], issue};
      rel_valid <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_tag[0] <= issue_ptr[8:0];
    read_status[0] <= tag_status[issue_ptr[8:0]];
    read_tag[1] <= read_tag[0];
    read_status[1] <= read_status[0];
  end

  trs_clock_gate entry_gate (
    .clk    (clk),
    .en     (read_valid[1]),
    .test_en(scan_en),
    .gclk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    rel_entry <= macro_rdata[read_tag[1][0]];
    rel_tag <= read_tag[1];
    rel_status <= read_status[1];
  end

  assign rel_dropped = dropped;

  // CONFIGURATION RESPONSE FIFO
  logic [31:0]         cfg_slot [CFG_DEPTH];
  logic [CFG_BITS:0]   cfg_wptr;
  logic [CFG_BITS:0]   cfg_rptr;
  logic [CFG_BITS:0]   cfg_wptr_next;
  logic [CFG_BITS:0]   cfg_rptr_next;
  logic                cfg_push;
  logic                cfg_pop;

  assign cfg_push = (alloc_take[0] & slot_cfg[0]) | (alloc_take[1] & slot_cfg[1]);
  assign cfg_pop = rel_valid & (rel_entry[31:30] == 2'd2);
  assign cfg_wptr_next = cfg_wptr + (CFG_BITS+1)'(cfg_push);
  assign cfg_rptr_next = cfg_rptr + (CFG_BITS+1)'(cfg_pop);

  for (genvar s = 0; s < CFG_DEPTH; s++) begin : g_cfg
    logic        cfg_clk;
    logic [31:0] cfg_entry;

    trs_clock_gate cfg_gate (
      .clk    (clk),
      .en     (cfg_push && cfg_wptr[CFG_BITS-1:0] == CFG_BITS'(s)),
      .test_en(scan_en),
      .gclk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
      cfg_entry <= al_cfg_seq;
    end

    assign cfg_slot[s] = cfg_entry;
  end

  assign rel_cfg_seq = cfg_slot[cfg_rptr[CFG_BITS-1:0]];

  // POINTERS AND SPACE
  // Space is decided from the registered counts compared against each possible change, so
  // the allocation inputs only steer the final select.
  logic [9:0]        in_use_grown;
  logic [CFG_BITS:0] cfg_used;
  logic              space_q;
  logic              tags_ok;
  logic              cfg_ok;

  // The descriptor handshake arrives late from the port, so the free pointer and the ring
  // count take it from a flop a cycle later. Both sums are registered, and the flop only
  // selects between them, so the counts in each cycle are the same as without the delay.
  logic       accepted_q;
  logic [9:0] free_base;           // free pointer without the last cycle's acceptance
  logic [9:0] free_base_plus_one;
  logic [9:0] in_use_base;         // ring count without the last cycle's acceptance
  logic [9:0] in_use_base_minus_one;

  assign free_ptr = accepted_q ? free_base_plus_one : free_base;
  assign in_use = accepted_q ? in_use_base_minus_one : in_use_base;
  assign in_use_grown = in_use + 10'(alloc_count);
  assign cfg_used = cfg_wptr - cfg_rptr;

  // Two tags must be free next cycle: in_use_base - accepted_q + alloc_count - desc_accepted
  // at most 510. The base count is compared with 508 to 511 a cycle early, and the late
  // handshake picks one of the registered results.
  logic [4:0] base_within;     // base count at most 508 + i; never above 512
  logic [2:0] within_pick;

  assign within_pick = 3'd2 + 3'(accepted_q) - 3'(alloc_count);
  assign tags_ok = desc_accepted ? base_within[within_pick + 3'd1] : base_within[within_pick];

  always_comb begin
    case ({cfg_push, cfg_pop})
      2'b10:   cfg_ok = cfg_used < (CFG_BITS+1)'(CFG_DEPTH - 1);
      2'b01:   cfg_ok = 1'b1;
      default: cfg_ok = cfg_used < (CFG_BITS+1)'(CFG_DEPTH);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_ptr <= '0;
      issue_ptr <= '0;
      issue_ptr_plus_one <= 10'd1;
      accepted_q <= 1'b0;
      free_base <= '0;
      free_base_plus_one <= 10'd1;
      in_use_base <= '0;
      in_use_base_minus_one <= '1;
      base_within <= '1;
      cfg_wptr <= '0;
      cfg_rptr <= '0;
      space_q <= 1'b0;
    end else begin
      alloc_ptr <= alloc_ptr_next;
      issue_ptr <= issue_ptr_next;
      issue_ptr_plus_one <= issue ? issue_ptr_plus_one + 10'd1 : issue_ptr_plus_one;
      accepted_q <= desc_accepted;
      free_base <= free_ptr;
      free_base_plus_one <= free_ptr + 10'd1;
      in_use_base <= in_use_grown;
      in_use_base_minus_one <= in_use_grown - 10'd1;
      base_within <= {1'b1, in_use_grown <= 10'd511, in_use_grown <= 10'd510, in_use_grown <= 10'd509,
                      in_use_grown <= 10'd508};
      cfg_wptr <= cfg_wptr_next;
      cfg_rptr <= cfg_rptr_next;
      space_q <= tags_ok & cfg_ok;
    end
  end

  assign al_space = space_q;

  // Slot 1 is only used together with slot 0.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (al_valid != 2'b10);
    end
  end

endmodule

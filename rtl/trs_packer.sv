// Byte packer of one lane, from steered pieces to 256-bit staging entries.
module trs_packer #(
  parameter int QUEUE = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // PIECES
  input  logic         pk_valid,
  input  logic [255:0] pk_data,
  input  logic [4:0]   pk_first,
  input  logic [5:0]   pk_count,
  input  logic         pk_sof,
  input  logic         pk_eof,
  input  logic         pk_sor,
  input  logic         pk_eor,
  input  logic         pk_abort,
  input  logic         pk_tail,    // bytes 0 to pk_first - 1 end the lane's open record
  output logic         pk_space,
  output logic [5:0]   pk_free,
  // SIDEBAND PUSHES
  output logic         flow_push,
  output logic         seq_push,
  output logic         tag_push,
  input  logic         side_ok,    // every sideband FIFO has room for a piece taken next cycle
  // POOL WRITE
  output logic         wr_valid,
  output logic [255:0] wr_data,
  output logic [8:0]   wr_flags,   // abort, eor, sor, last of fragment, bytes - 1
  output logic [2:0]   wr_backlog, // entries waiting for the pool, merge stage included
  output logic [3:0]   wr_macro_valid,   // copies of wr_valid, one per staging macro
  output logic [7:0]   wr_macro_flags,   // copies of wr_flags[8] and [4], one pair per staging macro
  output logic [11:0]  wr_macro_backlog, // copies of wr_backlog, one per staging macro
  input  logic         wr_grant,   // the head entry is in the pool
  input  logic [5:0]   pool_used
);

  // UNIT RESET
  // The unit registers its own copy of the domain reset, so that no reset net
  // spans the block and every unit leaves reset in the same cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int QUEUE_BITS = $clog2(QUEUE);
  localparam int COUNT_BITS = $clog2(QUEUE + 3);
  localparam int CAPACITY = 32 + QUEUE;

  // ROTATE STAGE
  logic         space_q;
  logic         take;
  logic         flush;
  logic         tail_take;
  logic         restart;       // the piece's bytes start a new entry
  logic [4:0]   fill;
  logic         fill_nonzero;
  logic [5:0]   fill_needed;   // bytes that complete the partial entry
  logic         pending_sor;
  logic         closing;
  logic [4:0]   base;
  logic [5:0]   total;
  logic [4:0]   stored_last;
  logic         over;
  logic         exact;
  logic         emit_a;
  logic         emit_b;
  logic         end_on_a;
  logic [4:0]   fill_next;
  logic         pending_sor_next;
  logic [4:0]   rotate_amount;
  logic [31:0][4:0] rotate_source;
  logic [255:0] rotated_next;
  logic [31:0]  mask_next;
  logic [8:0]   a_flags_next;
  logic [8:0]   b_flags_next;

  assign take = pk_valid & pk_space;
  assign flush = pk_eof | pk_eor | pk_abort;
  assign closing = fill_nonzero & (pk_sof | pk_abort);
  assign tail_take = take & pk_tail;
  assign restart = closing | pk_tail;
  assign base = restart ? 5'd0 : fill;
  assign total = {1'b0, base} + pk_count;
  assign stored_last = 5'(total - 6'd1);

  // The entry count is compared against the missing bytes rather than summed, to keep the
  // credit path short.
  assign over = restart ? pk_count[5] : (pk_count >= fill_needed);
  assign exact = restart ? pk_count[5] : (pk_count == fill_needed);

  // Bytes never share a word with an abort flag, so an open partial entry goes out first.
  // A tail is its record's last entry by itself: the steer sends one only while no partial
  // entry is open, and the beat is loaded into the partial entry as it is taken.
  assign emit_a = take & (restart | over | flush);
  assign emit_b = take & (restart ? (pk_count[5] | flush) : (over & flush & ~exact));
  assign end_on_a = ~restart & flush & ~(over & ~exact);

  assign fill_next = flush ? 5'd0 : total[4:0];
  assign pending_sor_next = (fill_next != 5'd0) & (restart ? pk_sor : (~over & (pending_sor | pk_sor)));

  // The tail's entry is not the last of its fragment, so the new record's words keep its flow entry.
  always_comb begin
    if (pk_tail) begin
      a_flags_next = {4'b0100, 5'(pk_first - 5'd1)};
    end else if (closing) begin
      a_flags_next = {2'b00, pending_sor, pk_sof, 5'(fill - 5'd1)};
    end else if (over) begin
      a_flags_next = {pk_abort & end_on_a, pk_eor & end_on_a, pending_sor | pk_sor, end_on_a, 5'd31};
    end else begin
      a_flags_next = {pk_abort & end_on_a, pk_eor & end_on_a, pending_sor | pk_sor, end_on_a, stored_last};
    end
  end

  assign b_flags_next = {pk_abort, pk_eor, restart & pk_sor, flush, stored_last};

  // Byte i of the rotated beat is byte i + first - base of the piece's beat.
  assign rotate_amount = closing ? pk_first : pk_first - fill;

  // The source byte is kept in five bits so that it wraps at the beat's end. Written inside
  // the index, the sum widens to 32 bits and selects past the beat, which synthesis reads
  // as zero.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      rotate_source[i] = 5'(i) + rotate_amount;
      rotated_next[8*i +: 8] = pk_data[8*rotate_source[i] +: 8];
      mask_next[i] = 5'(i) >= base;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill <= '0;
      fill_nonzero <= 1'b0;
      fill_needed <= 6'd32;
      pending_sor <= 1'b0;
    end else begin
      fill <= take ? fill_next : fill;
      fill_nonzero <= take ? (fill_next != 5'd0) : fill_nonzero;
      fill_needed <= take ? 6'd32 - {1'b0, fill_next} : fill_needed;
      pending_sor <= take ? pending_sor_next : pending_sor;
    end
  end

  assign flow_push = take & pk_sof;
  assign seq_push = take & pk_sor;
  assign tag_push = take & (pk_eor | pk_tail);

  // MERGE STAGE
  logic         rotated_clk;
  logic [255:0] rotated;
  logic [31:0]  mask;
  logic         have_a;
  logic         have_b;
  logic         a_from_partial;
  logic [8:0]   a_flags;
  logic [8:0]   b_flags;
  logic         partial_load;
  logic         partial_from_rotated;
  logic [31:0]  partial_clk;
  logic [255:0] partial;
  logic [255:0] merged;
  logic [255:0] a_data;

  trs_clock_gate rotated_gate (
    .clk    (clk),
    .en     (take),
    .test_en(scan_en),
    .gclk   (rotated_clk)
  );

  always_ff @(posedge rotated_clk) begin
    rotated <= rotated_next;
    mask <= mask_next;
    a_from_partial <= restart;
    partial_from_rotated <= restart | over;
    a_flags <= a_flags_next;
    b_flags <= b_flags_next;
  end

  // While its first entry waits, the merge stage holds, and so does the partial entry that
  // the entry was made from.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      have_a <= 1'b0;
      have_b <= 1'b0;
      partial_load <= 1'b0;
    end else begin
      have_a <= emit_a | a_wait;
      have_b <= emit_b | b_wait;
      partial_load <= (take & (fill_next != 5'd0)) | (partial_load & a_wait);
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      merged[8*i +: 8] = mask[i] ? rotated[8*i +: 8] : partial[8*i +: 8];
    end
  end

  assign a_data = a_from_partial ? partial : merged;

  // QUEUE AHEAD OF THE POOL WRITE
  logic [QUEUE_BITS-1:0] head;
  logic [QUEUE_BITS-1:0] tail;
  logic [QUEUE_BITS:0]   queued;
  logic [QUEUE_BITS:0]   queued_next;
  logic                  queue_empty;
  logic                  queue_full;
  logic                  push_a;
  logic                  push_b;
  logic                  queue_room;
  logic                  a_wait;
  logic                  b_wait;
  logic                  pop;
  logic                  room_pop;     // room for the second entry if the pool takes one now
  logic                  room_stay;    // room for it if not
  logic [QUEUE_BITS:0]   queued_pop;
  logic [QUEUE_BITS:0]   queued_stay;
  logic [QUEUE_BITS-1:0] tail_pop;
  logic [QUEUE_BITS-1:0] tail_stay;
  logic [QUEUE_BITS-1:0] tail_b;
  logic [2:0]            backlog;
  logic [264:0]          slot [QUEUE];

  // PARTIAL ENTRY
  // Each byte of the partial entry has a clock gate of its own, which opens when the byte
  // takes the rotated beat (all bytes when the entry restarts from it, the masked bytes when
  // it is merged) or when a tail is taken; a byte that is not loaded holds. The enables are
  // formed here, after a_wait is declared, since a name used in a generate block before its
  // declaration would be taken as an implicit net of that block.
  logic [31:0] partial_en;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      partial_en[i] = (partial_load & ~a_wait & (partial_from_rotated | mask[i])) | tail_take;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_partial_byte
    trs_clock_gate partial_gate (
      .clk    (clk),
      .en     (partial_en[i]),
      .test_en(scan_en),
      .gclk   (partial_clk[i])
    );

    logic [7:0] partial_byte;

    always_ff @(posedge partial_clk[i]) begin
      partial_byte <= tail_take ? pk_data[8*i +: 8] : rotated[8*i +: 8];
    end

    assign partial[8*i +: 8] = partial_byte;
  end

  // An entry that goes from the merge stage straight to the pool is still written into its
  // slot and popped in the same cycle, so that the slot data never waits for the grant.
  // Entries of the merge stage wait there while the queue is full, and the credit keeps the
  // lane from taking a piece until they have gone in.
  assign queue_empty = queued == '0;
  assign queue_full = queued == (QUEUE_BITS+1)'(QUEUE);
  assign pop = wr_grant;

  // The grant comes late from the pool, so the counts are worked out for both outcomes and
  // the grant only selects.
  assign room_pop = queued + (QUEUE_BITS+1)'(have_a) <= (QUEUE_BITS+1)'(QUEUE);
  assign room_stay = (have_a & ~queue_full) ? queued < (QUEUE_BITS+1)'(QUEUE - 1)
                                             : queued < (QUEUE_BITS+1)'(QUEUE);
  assign queued_pop = queued + (QUEUE_BITS+1)'(have_a) + (QUEUE_BITS+1)'(have_b & room_pop) - 1'b1;
  assign queued_stay = queued + (QUEUE_BITS+1)'(have_a & ~queue_full) + (QUEUE_BITS+1)'(have_b & room_stay);
  assign tail_pop = tail + QUEUE_BITS'(have_a) + QUEUE_BITS'(have_b & room_pop);
  assign tail_stay = tail + QUEUE_BITS'(have_a & ~queue_full) + QUEUE_BITS'(have_b & room_stay);

  assign a_wait = have_a & queue_full & ~pop;
  assign push_a = have_a & ~a_wait;
  assign queue_room = pop ? room_pop : room_stay;
  assign push_b = have_b & queue_room;
  assign b_wait = have_b & ~queue_room;
  assign queued_next = pop ? queued_pop : queued_stay;
  assign tail_b = tail + QUEUE_BITS'(have_a);

  for (genvar i = 0; i < QUEUE; i++) begin : g_slot
    logic         slot_clk;
    logic         take_a;
    logic         write_a;
    logic         write_b;
    logic [264:0] entry;

    assign take_a = have_a && tail == QUEUE_BITS'(i);
    assign write_a = push_a && tail == QUEUE_BITS'(i);
    assign write_b = push_b && tail_b == QUEUE_BITS'(i);

    trs_clock_gate slot_gate (
      .clk    (clk),
      .en     (write_a | write_b),
      .test_en(scan_en),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= take_a ? {a_flags, a_data} : {b_flags, rotated};
    end

    assign slot[i] = entry;
  end

  // The data select has its own one-hot head and empty flag, so that the select of the flag
  // bits, which the pool's grant waits for, stays lightly loaded.
  logic [QUEUE-1:0] head_hot;
  logic             data_empty;
  logic [255:0]     head_data;

  always_comb begin
    head_data = '0;
    for (int i = 0; i < QUEUE; i++) begin
      head_data = head_data | (slot[i][255:0] & {256{head_hot[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      queued <= '0;
      head_hot <= QUEUE'(1);
      data_empty <= 1'b1;
    end else begin
      head <= head + QUEUE_BITS'(pop);
      tail <= pop ? tail_pop : tail_stay;
      queued <= queued_next;
      head_hot <= pop ? {head_hot[QUEUE-2:0], head_hot[QUEUE-1]} : head_hot;
      data_empty <= queued_next == '0;
    end
  end

  assign wr_valid = ~queue_empty | have_a;
  assign wr_backlog = backlog;
  assign wr_flags = queue_empty ? a_flags : slot[head][264:256];
  assign wr_data = data_empty ? a_data : head_data;

  // CREDIT
  // The merge stage's entries count as queued. A piece is taken only while the queue and the
  // merge stage hold at most QUEUE entries, so the merge stage is free for it even if the pool
  // takes nothing, and its entries wait there until the queue has room.
  logic [COUNT_BITS-1:0] held_pop;
  logic [COUNT_BITS-1:0] held_stay;
  logic [6:0]            free_next;

  assign held_pop = COUNT_BITS'(queued_pop) + COUNT_BITS'(emit_a) +
                    COUNT_BITS'(emit_b | (have_b & ~room_pop));
  assign held_stay = COUNT_BITS'(queued_stay) + COUNT_BITS'(emit_a | (have_a & queue_full)) +
                     COUNT_BITS'(emit_b | (have_b & ~room_stay));
  assign free_next = pop ? 7'(CAPACITY) - 7'(held_pop) - 7'(pool_used) - 7'd1 : 7'(CAPACITY) - 7'(held_stay) - 7'(pool_used);

  // The backlog of the next cycle is the credit's count for the grant's outcome, so the
  // pool's arbiter starts from a register and not from an adder.
  logic [2:0] backlog_next;

  assign backlog_next = 3'(pop ? held_pop : held_stay);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      space_q <= 1'b0;
      backlog <= '0;
    end else begin
      space_q <= side_ok & (pop ? held_pop <= COUNT_BITS'(QUEUE) : held_stay <= COUNT_BITS'(QUEUE));
      backlog <= backlog_next;
    end
  end

  always_ff @(posedge clk) begin
    pk_free <= free_next[6] ? 6'd0 : free_next[5:0];
  end

  assign pk_space = space_q;

  // COPIES FOR THE POOL'S WORD SELECTS
  // Each staging macro's word is selected by its own copy of the pool's write arbiter. The
  // registers that arrive late there are copied once per macro, so that none of them
  // drives the select of more than one macro. Each copy is a register of its own, because
  // synthesis cuts a multi-bit register loaded with a replicated value down to one bit.
  for (genvar m = 0; m < 4; m++) begin : g_macro_copy
    logic       have_a_copy;
    logic       empty_copy;     // queue_empty, registered
    logic [2:0] backlog_copy;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        have_a_copy <= 1'b0;
        empty_copy <= 1'b1;
        backlog_copy <= '0;
      end else begin
        have_a_copy <= emit_a | a_wait;
        empty_copy <= queued_next == '0;
        backlog_copy <= backlog_next;
      end
    end

    assign wr_macro_valid[m] = ~empty_copy | have_a_copy;
    assign wr_macro_flags[2*m +: 2] = empty_copy ? {a_flags[8], a_flags[4]} : {slot[head][264], slot[head][260]};
    assign wr_macro_backlog[3*m +: 3] = backlog_copy;

    // copy equals its original
    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (have_a_copy == have_a);
        assert (empty_copy == queue_empty);
        assert (backlog_copy == backlog);
      end
    end
  end

  // An abort piece carries no bytes, and no piece comes while the merge stage waits. A
  // tail comes only while no partial entry is open or about to be loaded.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(take && pk_abort && pk_count != 6'd0));
      assert (!(take && (a_wait || b_wait)));
      assert (!(tail_take && (fill_nonzero || partial_load || !pk_sor || pk_eor || pk_first == 5'd0)));
    end
  end

  // backlog count
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (backlog == 3'(queued) + 3'(have_a) + 3'(have_b));
    end
  end

endmodule

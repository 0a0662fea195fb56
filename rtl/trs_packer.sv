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
  output logic         pk_space,
  output logic [5:0]   pk_free,
  // SIDEBAND PUSHES
  output logic         flow_push,
  output logic         seq_push,
  output logic         tag_push,
  input  logic         side_ok,    // every sideband FIFO has two free slots
  // POOL WRITE
  output logic         wr_valid,
  output logic [255:0] wr_data,
  output logic [8:0]   wr_flags,   // abort, eor, sor, last of fragment, bytes - 1
  output logic [2:0]   wr_backlog, // entries waiting for the pool, merge stage included
  input  logic         wr_grant,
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
  logic [255:0] rotated_next;
  logic [31:0]  mask_next;
  logic [8:0]   a_flags_next;
  logic [8:0]   b_flags_next;
  logic [1:0]   emit_count;

  assign take = pk_valid & pk_space;
  assign flush = pk_eof | pk_eor | pk_abort;
  assign closing = fill_nonzero & (pk_sof | pk_abort);
  assign base = closing ? 5'd0 : fill;
  assign total = {1'b0, base} + pk_count;
  assign stored_last = 5'(total - 6'd1);

  // The entry count is compared against the missing bytes rather than summed, to keep the
  // credit path short.
  assign over = closing ? pk_count[5] : (pk_count >= fill_needed);
  assign exact = closing ? pk_count[5] : (pk_count == fill_needed);

  // Bytes never share a word with an abort flag, so an open partial entry goes out first.
  assign emit_a = take & (closing | over | flush);
  assign emit_b = take & (closing ? (pk_count[5] | flush) : (over & flush & ~exact));
  assign end_on_a = ~closing & flush & ~(over & ~exact);
  assign emit_count = {1'b0, emit_a} + {1'b0, emit_b};

  assign fill_next = flush ? 5'd0 : total[4:0];
  assign pending_sor_next = (fill_next != 5'd0) & (closing ? pk_sor : (~over & (pending_sor | pk_sor)));

  always_comb begin
    if (closing) begin
      a_flags_next = {2'b00, pending_sor, pk_sof, 5'(fill - 5'd1)};
    end else if (over) begin
      a_flags_next = {pk_abort & end_on_a, pk_eor & end_on_a, pending_sor | pk_sor, end_on_a, 5'd31};
    end else begin
      a_flags_next = {pk_abort & end_on_a, pk_eor & end_on_a, pending_sor | pk_sor, end_on_a, stored_last};
    end
  end

  assign b_flags_next = {pk_abort, pk_eor, closing & pk_sor, flush, stored_last};

  // Byte i of the rotated beat is byte i + first - base of the piece's beat.
  assign rotate_amount = closing ? pk_first : pk_first - fill;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      rotated_next[8*i +: 8] = pk_data[8*(5'(i) + rotate_amount) +: 8];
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
  assign tag_push = take & pk_eor;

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
  logic         partial_clk;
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
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      have_a <= 1'b0;
      have_b <= 1'b0;
      partial_load <= 1'b0;
    end else begin
      have_a <= emit_a;
      have_b <= emit_b;
      partial_load <= take & (fill_next != 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    mask <= mask_next;
    a_from_partial <= closing;
    partial_from_rotated <= closing | over;
    a_flags <= a_flags_next;
    b_flags <= b_flags_next;
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      merged[8*i +: 8] = mask[i] ? rotated[8*i +: 8] : partial[8*i +: 8];
    end
  end

  assign a_data = a_from_partial ? partial : merged;

  trs_clock_gate partial_gate (
    .clk    (clk),
    .en     (partial_load),
    .test_en(scan_en),
    .gclk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= partial_from_rotated ? rotated : merged;
  end

  // QUEUE AHEAD OF THE POOL WRITE
  logic [QUEUE_BITS-1:0] head;
  logic [QUEUE_BITS-1:0] tail;
  logic [QUEUE_BITS:0]   queued;
  logic [QUEUE_BITS:0]   queued_next;
  logic                  queue_empty;
  logic                  bypass;
  logic                  push_a;
  logic                  push_b;
  logic                  pop;
  logic [QUEUE_BITS-1:0] tail_b;
  logic [264:0]          slot [QUEUE];

  assign queue_empty = queued == '0;
  assign bypass = wr_grant & queue_empty;
  assign pop = wr_grant & ~queue_empty;
  assign push_a = have_a & ~bypass;
  assign push_b = have_b;
  assign tail_b = tail + QUEUE_BITS'(push_a);

  for (genvar i = 0; i < QUEUE; i++) begin : g_slot
    logic         slot_clk;
    logic         write_a;
    logic         write_b;
    logic [264:0] entry;

    assign write_a = push_a && tail == QUEUE_BITS'(i);
    assign write_b = push_b && tail_b == QUEUE_BITS'(i);

    trs_clock_gate slot_gate (
      .clk    (clk),
      .en     (write_a | write_b),
      .test_en(scan_en),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= write_a ? {a_flags, a_data} : {b_flags, rotated};
    end

    assign slot[i] = entry;
  end

  assign queued_next = queued + (QUEUE_BITS+1)'(push_a) + (QUEUE_BITS+1)'(push_b) - (QUEUE_BITS+1)'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      queued <= '0;
    end else begin
      head <= head + QUEUE_BITS'(pop);
      tail <= tail_b + QUEUE_BITS'(push_b);
      queued <= queued_next;
    end
  end

  assign wr_valid = ~queue_empty | have_a;
  assign wr_backlog = 3'(queued) + 3'(have_a) + 3'(have_b);
  assign {wr_flags, wr_data} = queue_empty ? {a_flags, a_data} : slot[head];

  // CREDIT
  // The merge stage's entries count as queued, so a piece taken now fits even if the pool
  // takes nothing for the next two cycles.
  logic [COUNT_BITS-1:0] held_next;
  logic [5:0]            free_next;

  assign held_next = COUNT_BITS'(queued_next) + COUNT_BITS'(emit_count);
  assign free_next = 6'(CAPACITY) - 6'(queued) - 6'(have_a) - 6'(have_b) - pool_used;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      space_q <= 1'b0;
    end else begin
      space_q <= side_ok & (held_next <= COUNT_BITS'(QUEUE - 2));
    end
  end

  always_ff @(posedge clk) begin
    pk_free <= free_next;
  end

  assign pk_space = space_q;

  // An abort piece carries no bytes.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(take && pk_abort && pk_count != 6'd0));
    end
  end

endmodule

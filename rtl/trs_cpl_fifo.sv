// Completion FIFO of one lane, written on crypto_clk and read on core_clk.
module trs_cpl_fifo (
  // CRYPTO SIDE
  input  logic       crypto_clk,
  input  logic       crypto_rst_n,
  input  logic       cpl_valid,
  output logic       cpl_ready,
  input  logic [8:0] cpl_tag,
  input  logic [1:0] cpl_status,
  // CORE SIDE
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       out_valid,
  output logic [8:0] out_tag,
  output logic [1:0] out_status,
  input  logic       out_pop,
  // TEST
  input  logic       scan_en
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

  localparam int DEPTH = 8;

  logic [10:0] storage [DEPTH];
  logic [DEPTH-1:0] storage_clk;
  logic [3:0] write_ptr;
  logic [3:0] write_ptr_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] read_ptr_seen;
  logic       push;
  logic       ready_q;
  logic [3:0] read_ptr;
  logic [3:0] read_ptr_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;
  logic [3:0] write_ptr_seen;

  // WRITE SIDE
  assign push = cpl_valid & cpl_ready;
  assign write_ptr_next = write_ptr + 4'(push);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    trs_clock_gate entry_gate (
      .clk    (crypto_clk),
      .en     (push && write_ptr[2:0] == 3'(i)),
      .test_en(scan_en),
      .gclk   (storage_clk[i])
    );

    logic [10:0] entry;

    always_ff @(posedge storage_clk[i]) begin
      entry <= {cpl_status, cpl_tag};
    end

    assign storage[i] = entry;
  end

  trs_sync #(.WIDTH(4)) read_sync (
    .clk(crypto_clk),
    .d  (read_gray),
    .q  (read_gray_sync)
  );

  assign read_ptr_seen[3] = read_gray_sync[3];
  assign read_ptr_seen[2] = ^read_gray_sync[3:2];
  assign read_ptr_seen[1] = ^read_gray_sync[3:1];
  assign read_ptr_seen[0] = ^read_gray_sync[3:0];

  // Ready drops one entry early, because it comes from a register.
  always_ff @(posedge crypto_clk) begin
    if (!crypto_reset_n) begin
      write_ptr <= '0;
      write_gray <= '0;
      ready_q <= 1'b0;
    end else begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
      ready_q <= 4'(write_ptr_next - read_ptr_seen) < 4'(DEPTH);
    end
  end

  assign cpl_ready = ready_q & crypto_reset_n;

  // READ SIDE
  trs_sync #(.WIDTH(4)) write_sync (
    .clk(core_clk),
    .d  (write_gray),
    .q  (write_gray_sync)
  );

  assign write_ptr_seen[3] = write_gray_sync[3];
  assign write_ptr_seen[2] = ^write_gray_sync[3:2];
  assign write_ptr_seen[1] = ^write_gray_sync[3:1];
  assign write_ptr_seen[0] = ^write_gray_sync[3:0];

  // The write pointer copy has no reset and can still show its value from before a reset,
  // so nothing is taken in the first four cycles after the core reset ends.
  logic [2:0] settle;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      settle <= 3'd4;
    end else begin
      settle <= settle - 3'(settle != 3'd0);
    end
  end

  assign out_valid = (read_ptr != write_ptr_seen) & (settle == 3'd0);
  assign {out_status, out_tag} = storage[read_ptr[2:0]];
  assign read_ptr_next = read_ptr + 4'(out_pop & out_valid);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

endmodule

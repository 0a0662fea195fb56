// Descriptor format and the output register toward the storage engine.
module trs_desc_out #(
  parameter int DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // RELEASED TAGS
  input  logic        in_valid,
  input  logic [31:0] in_entry,
  input  logic [8:0]  in_tag,
  input  logic [1:0]  in_status,
  input  logic [31:0] in_cfg_seq,
  input  logic [15:0] in_dropped,
  output logic        accepted,
  // DESCRIPTOR PORT
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data
);

  // UNIT RESET
  // The unit registers its own copy of the domain reset, so that no reset net
  // spans the block and every unit leaves reset in the same cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int SKID = DEPTH - 1;
  localparam int SKID_BITS = $clog2(SKID);

  // FORMAT
  // Tag entry: [31:30] kind, [29:28] reason or result, [27:26] lane or opcode, [25:10] length, [9:0] flow.
  logic [63:0] formatted;

  always_comb begin
    if (in_entry[31:30] == 2'd2) begin
      formatted = {2'd2, in_entry[9:0], in_entry[27:26], in_entry[29:28], in_dropped, in_cfg_seq};
    end else begin
      formatted = {in_entry[31:30], in_entry[9:0], in_entry[25:10], in_entry[27:26], in_status,
                   in_entry[29:28], 21'd0, in_tag};
    end
  end

  // SKID AND PORT REGISTER
  // The tracker never has more than DEPTH descriptors between its read and this port, so the
  // skid needs no ready.
  logic [SKID_BITS-1:0] skid_head;
  logic [SKID_BITS-1:0] skid_tail;
  logic [SKID_BITS:0]   skid_count;
  logic                 port_free;
  logic                 from_skid;
  logic                 port_load;
  logic                 skid_push;
  logic                 skid_pop;
  logic [63:0]          skid_slot [SKID];
  logic [63:0]          port_next;
  logic                 port_clk;
  logic                 valid_q;

  assign port_free = ~valid_q | desc_ready;
  assign from_skid = skid_count != '0;
  assign port_load = port_free & (from_skid | in_valid);
  assign skid_pop = port_free & from_skid;
  assign skid_push = in_valid & ~(port_free & ~from_skid);
  assign port_next = from_skid ? skid_slot[skid_head] : formatted;

  for (genvar s = 0; s < SKID; s++) begin : g_skid
    logic        skid_clk;
    logic [63:0] skid_entry;

    trs_clock_gate skid_gate (
      .clk    (clk),
      .en     (skid_push && skid_tail == SKID_BITS'(s)),
      .test_en(scan_en),
      .gclk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_entry <= formatted;
    end

    assign skid_slot[s] = skid_entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
      valid_q <= 1'b0;
    end else begin
      skid_head <= skid_pop ? ((skid_head == SKID_BITS'(SKID - 1)) ? '0 : skid_head + 1'b1) : skid_head;
      skid_tail <= skid_push ? ((skid_tail == SKID_BITS'(SKID - 1)) ? '0 : skid_tail + 1'b1) : skid_tail;
      skid_count <= skid_count + (SKID_BITS+1)'(skid_push) - (SKID_BITS+1)'(skid_pop);
      valid_q <= port_free ? (from_skid | in_valid) : 1'b1;
    end
  end

  trs_clock_gate port_gate (
    .clk    (clk),
    .en     (port_load),
    .test_en(scan_en),
    .gclk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    desc_data <= port_next;
  end

  // The port shows nothing from the first cycle of reset.
  assign desc_valid = valid_q & reset_n;
  assign accepted = desc_valid & desc_ready;

endmodule

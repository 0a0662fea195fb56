// Steering: lane choice, record sequence, tag allocation and the pieces for the packers.
module trs_steer #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // PASS RESULT FROM THE SCANNER
  input  logic                 e_valid,
  input  logic                 e_cfg,
  input  logic                 e_last,
  input  logic [9:0]           e_flow,
  input  logic [255:0]         e_data,
  input  logic                 e_ab_valid,
  input  logic [1:0]           e_ab_reason,
  input  logic [15:0]          e_ab_len,
  input  logic                 e_ab_sof,
  input  logic [2:0]           e_pc_valid,
  input  logic [14:0]          e_pc_first,
  input  logic [17:0]          e_pc_end,
  input  logic [2:0]           e_pc_sor,
  input  logic [2:0]           e_pc_eor,
  input  logic [2:0]           e_pc_eof,
  input  logic [2:0]           e_pc_sof,
  input  logic [2:0]           e_pc_raw,
  input  logic [47:0]          e_pc_len,
  input  logic [5:0]           e_pc_reason,
  // PASS STATE FROM THE CONTEXT PIPELINE
  input  logic                 e_again,
  input  logic                 e_store,
  input  logic [173:0]         e_context,
  input  logic [1:0]           e_car_lane,
  input  logic [63:0]          e_car_rec_seq,
  input  logic [1:0]           e_cfg_op,
  input  logic [1:0]           e_cfg_result,
  input  logic [31:0]          e_cfg_exp,
  input  logic                 e_set_rec_seq,
  input  logic [63:0]          e_cfg_rec_seq,
  // WRITE BUFFER
  input  logic                 buffer_full,
  output logic                 put_valid,
  output logic [9:0]           put_flow,
  output logic [173:0]         put_context,
  output logic                 hold_out,
  // PIECES TO THE PACKERS
  output logic [LANES-1:0]     pk_valid,
  output logic [255:0]         pk_data,
  output logic [LANES*5-1:0]   pk_first,
  output logic [LANES*6-1:0]   pk_count,
  output logic [LANES-1:0]     pk_sof,
  output logic [LANES-1:0]     pk_eof,
  output logic [LANES-1:0]     pk_sor,
  output logic [LANES-1:0]     pk_eor,
  output logic [LANES-1:0]     pk_abort,
  output logic [LANES-1:0]     pk_raw,
  output logic [LANES*10-1:0]  pk_flow,
  output logic [LANES*64-1:0]  pk_rec_seq,
  output logic [LANES*9-1:0]   pk_tag,
  input  logic [LANES-1:0]     pk_space,
  input  logic [LANES*6-1:0]   pk_free,
  // TAG ALLOCATION
  output logic [1:0]           al_valid,
  output logic [63:0]          al_entry,
  output logic [31:0]          al_cfg_seq,
  input  logic [8:0]           al_next_tag,
  input  logic                 al_space
);

  // UNIT RESET
  // The unit registers its own copy of the domain reset, so that no reset net
  // spans the block and every unit leaves reset in the same cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Pieces of a pass: index 0 is the abort word, 1 to 3 are scanner slots 0 to 2.
  localparam int PIECES = 4;

  // FLOW CONTROL
  logic s8_block;
  logic al_pending;
  logic f_valid;
  logic insert_want;

  assign s8_block = |(pk_valid & ~pk_space);
  assign al_pending = |al_valid;
  assign insert_want = e_valid & e_last & ~e_again & e_store;
  assign hold_out = s8_block | (f_valid & al_pending & ~al_space) | (insert_want & buffer_full);

  // MERGE OF LANE AND RECORD SEQUENCE
  // The two most recently steered passes are younger than anything the context
  // pipeline could see when this beat merged.
  logic        recent_valid [2];
  logic [9:0]  recent_flow [2];
  logic [1:0]  recent_lane [2];
  logic [63:0] recent_rec_seq [2];
  logic [1:0]  merged_lane;
  logic [63:0] merged_rec_seq;

  always_comb begin
    if (recent_valid[0] && recent_flow[0] == e_flow) begin
      merged_lane = recent_lane[0];
      merged_rec_seq = recent_rec_seq[0];
    end else if (recent_valid[1] && recent_flow[1] == e_flow) begin
      merged_lane = recent_lane[1];
      merged_rec_seq = recent_rec_seq[1];
    end else begin
      merged_lane = e_car_lane;
      merged_rec_seq = e_car_rec_seq;
    end
  end

  // LANE RANKING
  // Fewest open records first, then most free staging entries, then the lowest index,
  // with lanes that have space this cycle ahead of those that do not.
  logic [10:0]      open_count [LANES];
  logic [LANES-1:0] fixed;
  logic [18:0]      lane_key [LANES];
  logic [1:0]       lane_rank [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      fixed[k] = (e_ab_valid | (e_pc_valid[0] & ~e_pc_sor[0])) & (merged_lane == k[1:0]);
    end
    // A record that starts where another ends avoids the ending lane's pool partner,
    // because the two lanes of a pair share one staging write port.
    for (int k = 0; k < LANES; k++) begin
      lane_key[k] = {~pk_space[k], open_count[k], ~pk_free[k*6 +: 6], fixed[k ^ 1]};
    end
    for (int i = 0; i < LANES; i++) begin
      lane_rank[i] = 2'd0;
      for (int j = 0; j < LANES; j++) begin
        if (j != i && !fixed[j] && (lane_key[j] < lane_key[i] || (lane_key[j] == lane_key[i] && j < i))) begin
          lane_rank[i] = lane_rank[i] + 2'd1;
        end
      end
    end
  end

  // PIECE ASSEMBLY
  logic [PIECES-1:0] pc_valid;
  logic [1:0]        pc_lane [PIECES];
  logic [4:0]        pc_first [PIECES];
  logic [5:0]        pc_count [PIECES];
  logic [PIECES-1:0] pc_sof;
  logic [PIECES-1:0] pc_eof;
  logic [PIECES-1:0] pc_sor;
  logic [PIECES-1:0] pc_eor;
  logic [PIECES-1:0] pc_abort;
  logic [PIECES-1:0] pc_raw;
  logic [63:0]       pc_rec_seq [PIECES];
  logic [PIECES-1:0] pc_slot;
  logic [1:0]        new_order;
  logic [1:0]        record_order;
  logic [63:0]       rec_seq_step [4];
  logic [63:0]       next_rec_seq;
  logic [1:0]        lane_out;
  logic [31:0]       entry [PIECES+1];
  logic [PIECES:0]   entry_valid;
  logic [1:0]        al_next_valid;
  logic [63:0]       al_next_entry;
  logic              slot_used;

  // record sequences for up to three record starts in a pass
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      rec_seq_step[r] = merged_rec_seq + 64'(r);
    end
  end

  always_comb begin
    // abort word
    pc_valid[0] = e_ab_valid;
    pc_lane[0] = merged_lane;
    pc_first[0] = 5'd0;
    pc_count[0] = 6'd0;
    pc_sof[0] = e_ab_sof;
    pc_eof[0] = 1'b1;
    pc_sor[0] = 1'b0;
    pc_eor[0] = 1'b1;
    pc_abort[0] = 1'b1;
    pc_raw[0] = 1'b0;
    pc_rec_seq[0] = '0;
    entry_valid[0] = e_ab_valid;
    entry[0] = {2'd0, e_ab_reason, merged_lane, e_ab_len, e_flow};

    // byte pieces, new ones take lanes in rank order
    new_order = 2'd0;
    record_order = 2'd0;
    lane_out = merged_lane;
    for (int p = 0; p < 3; p++) begin
      pc_valid[p+1] = e_pc_valid[p];
      pc_lane[p+1] = merged_lane;
      if (e_pc_sor[p]) begin
        for (int k = 0; k < LANES; k++) begin
          if (!fixed[k] && lane_rank[k] == new_order) begin
            pc_lane[p+1] = k[1:0];
          end
        end
      end
      if (e_pc_valid[p] && e_pc_sor[p]) begin
        new_order = new_order + 2'd1;
      end
      pc_first[p+1] = e_pc_first[p*5 +: 5];
      pc_count[p+1] = e_pc_end[p*6 +: 6] - {1'b0, e_pc_first[p*5 +: 5]};
      pc_sof[p+1] = e_pc_sof[p];
      pc_eof[p+1] = e_pc_eof[p];
      pc_sor[p+1] = e_pc_sor[p];
      pc_eor[p+1] = e_pc_eor[p];
      pc_abort[p+1] = 1'b0;
      pc_raw[p+1] = e_pc_raw[p];
      pc_rec_seq[p+1] = e_pc_raw[p] ? 64'd0 : rec_seq_step[record_order];
      if (e_pc_valid[p] && e_pc_sor[p] && !e_pc_raw[p]) begin
        record_order = record_order + 2'd1;
      end
      if (e_pc_valid[p] && !e_pc_eor[p]) begin
        lane_out = pc_lane[p+1];
      end
      entry_valid[p+1] = e_pc_valid[p] & e_pc_eor[p];
      entry[p+1] = {1'b0, e_pc_raw[p], e_pc_reason[p*2 +: 2], pc_lane[p+1], e_pc_len[p*16 +: 16], e_flow};
    end
    next_rec_seq = rec_seq_step[record_order];
    if (e_cfg && e_set_rec_seq) begin
      next_rec_seq = e_cfg_rec_seq;
    end

    // configuration response
    entry_valid[4] = e_cfg;
    entry[4] = {2'd2, e_cfg_result, e_cfg_op, 16'd0, e_flow};

    // at most two allocations, in stream order
    al_next_valid = 2'b00;
    al_next_entry = '0;
    slot_used = 1'b0;
    pc_slot = '0;
    for (int q = 0; q <= PIECES; q++) begin
      if (entry_valid[q]) begin
        if (!slot_used) begin
          al_next_valid[0] = 1'b1;
          al_next_entry[31:0] = entry[q];
        end else begin
          al_next_valid[1] = 1'b1;
          al_next_entry[63:32] = entry[q];
        end
        if (q < PIECES) begin
          pc_slot[q] = slot_used;
        end
        slot_used = 1'b1;
      end
    end
  end

  // open records per lane, one signed step per lane and pass
  logic [10:0] open_next [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [2:0] opened;
      logic [2:0] closed;
      opened = '0;
      closed = '0;
      for (int q = 0; q < PIECES; q++) begin
        opened = opened + {2'd0, pc_valid[q] & pc_sor[q] & (pc_lane[q] == k[1:0])};
        closed = closed + {2'd0, pc_valid[q] & pc_eor[q] & (pc_lane[q] == k[1:0])};
      end
      open_next[k] = open_count[k] + {{8{1'b0}}, opened} - {{8{1'b0}}, closed};
    end
  end

  // WRITE BUFFER INSERT AT THE SEGMENT'S LAST PASS
  assign put_valid = insert_want & ~hold_out;
  assign put_flow = e_flow;

  always_comb begin
    put_context = e_context;
    put_context[106:43] = next_rec_seq;
    put_context[1:0] = lane_out;
  end

  // STEER REGISTERS
  logic              move;
  logic              step;
  logic [9:0]        f_flow;
  logic [255:0]      f_data;
  logic [PIECES-1:0] f_pc_valid;
  logic [1:0]        f_pc_lane [PIECES];
  logic [4:0]        f_pc_first [PIECES];
  logic [5:0]        f_pc_count [PIECES];
  logic [PIECES-1:0] f_pc_sof;
  logic [PIECES-1:0] f_pc_eof;
  logic [PIECES-1:0] f_pc_sor;
  logic [PIECES-1:0] f_pc_eor;
  logic [PIECES-1:0] f_pc_abort;
  logic [PIECES-1:0] f_pc_raw;
  logic [63:0]       f_pc_rec_seq [PIECES];
  logic [PIECES-1:0] f_pc_slot;
  logic [8:0]        f_tag;
  logic              f_gclk;
  logic              tag_gclk;

  assign move = ~hold_out;
  assign step = move & e_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      f_valid <= 1'b0;
      al_valid <= 2'b00;
      recent_valid[0] <= 1'b0;
      recent_valid[1] <= 1'b0;
      for (int k = 0; k < LANES; k++) begin
        open_count[k] <= '0;
      end
    end else begin
      if (move) begin
        f_valid <= e_valid;
        al_valid <= e_valid ? al_next_valid : 2'b00;
      end else if (al_space) begin
        al_valid <= 2'b00;
      end
      if (step) begin
        recent_valid[0] <= 1'b1;
        recent_valid[1] <= recent_valid[0];
        for (int k = 0; k < LANES; k++) begin
          open_count[k] <= open_next[k];
        end
      end
    end
  end

  trs_clock_gate f_gate (.clk(clk), .en(step), .test_en(scan_en), .gclk(f_gclk));
  trs_clock_gate tag_gate (.clk(clk), .en(al_pending & al_space), .test_en(scan_en), .gclk(tag_gclk));

  always_ff @(posedge f_gclk) begin
    recent_flow[0] <= e_flow;
    recent_lane[0] <= lane_out;
    recent_rec_seq[0] <= next_rec_seq;
    recent_flow[1] <= recent_flow[0];
    recent_lane[1] <= recent_lane[0];
    recent_rec_seq[1] <= recent_rec_seq[0];
    f_flow <= e_flow;
    f_data <= e_data;
    f_pc_valid <= pc_valid;
    f_pc_sof <= pc_sof;
    f_pc_eof <= pc_eof;
    f_pc_sor <= pc_sor;
    f_pc_eor <= pc_eor;
    f_pc_abort <= pc_abort;
    f_pc_raw <= pc_raw;
    f_pc_slot <= pc_slot;
    for (int q = 0; q < PIECES; q++) begin
      f_pc_lane[q] <= pc_lane[q];
      f_pc_first[q] <= pc_first[q];
      f_pc_count[q] <= pc_count[q];
      f_pc_rec_seq[q] <= pc_rec_seq[q];
    end
    al_entry <= al_next_entry;
    al_cfg_seq <= e_cfg_exp;
  end

  // tag base of an allocation taken while the pieces wait
  always_ff @(posedge tag_gclk) begin
    f_tag <= al_next_tag;
  end

  // OUTPUT REGISTERS
  logic [8:0]       tag_base;
  logic [LANES-1:0] lane_hit;
  logic             out_gclk;

  assign tag_base = al_pending ? al_next_tag : f_tag;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_hit[k] = 1'b0;
      for (int q = 0; q < PIECES; q++) begin
        if (f_valid && f_pc_valid[q] && f_pc_lane[q] == k[1:0]) begin
          lane_hit[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pk_valid <= '0;
    end else if (move) begin
      pk_valid <= lane_hit;
    end else begin
      pk_valid <= pk_valid & ~pk_space;
    end
  end

  trs_clock_gate out_gate (.clk(clk), .en(move & f_valid), .test_en(scan_en), .gclk(out_gclk));

  // per-lane crossbar: at most one piece of a pass goes to each lane
  logic [4:0]  lane_first [LANES];
  logic [5:0]  lane_count [LANES];
  logic [LANES-1:0] lane_sof;
  logic [LANES-1:0] lane_eof;
  logic [LANES-1:0] lane_sor;
  logic [LANES-1:0] lane_eor;
  logic [LANES-1:0] lane_abort;
  logic [LANES-1:0] lane_raw;
  logic [63:0] lane_rec_seq [LANES];
  logic        lane_slot [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_first[k] = '0;
      lane_count[k] = '0;
      lane_sof[k] = 1'b0;
      lane_eof[k] = 1'b0;
      lane_sor[k] = 1'b0;
      lane_eor[k] = 1'b0;
      lane_abort[k] = 1'b0;
      lane_raw[k] = 1'b0;
      lane_rec_seq[k] = '0;
      lane_slot[k] = 1'b0;
      for (int q = 0; q < PIECES; q++) begin
        if (f_pc_valid[q] && f_pc_lane[q] == k[1:0]) begin
          lane_first[k] = lane_first[k] | f_pc_first[q];
          lane_count[k] = lane_count[k] | f_pc_count[q];
          lane_sof[k] = lane_sof[k] | f_pc_sof[q];
          lane_eof[k] = lane_eof[k] | f_pc_eof[q];
          lane_sor[k] = lane_sor[k] | f_pc_sor[q];
          lane_eor[k] = lane_eor[k] | f_pc_eor[q];
          lane_abort[k] = lane_abort[k] | f_pc_abort[q];
          lane_raw[k] = lane_raw[k] | f_pc_raw[q];
          lane_rec_seq[k] = lane_rec_seq[k] | f_pc_rec_seq[q];
          lane_slot[k] = lane_slot[k] | f_pc_slot[q];
        end
      end
    end
  end

  always_ff @(posedge out_gclk) begin
    pk_data <= f_data;
    pk_sof <= lane_sof;
    pk_eof <= lane_eof;
    pk_sor <= lane_sor;
    pk_eor <= lane_eor;
    pk_abort <= lane_abort;
    pk_raw <= lane_raw;
    for (int k = 0; k < LANES; k++) begin
      pk_first[k*5 +: 5] <= lane_first[k];
      pk_count[k*6 +: 6] <= lane_count[k];
      pk_rec_seq[k*64 +: 64] <= lane_rec_seq[k];
      pk_tag[k*9 +: 9] <= tag_base + {8'd0, lane_slot[k]};
      pk_flow[k*10 +: 10] <= f_flow;
    end
  end

endmodule

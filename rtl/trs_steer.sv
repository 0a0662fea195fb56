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
  output logic [LANES-1:0]     pk_tail,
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

  logic move;
  logic step;

  assign move = ~hold_out;
  assign step = move & e_valid;

  // MERGE OF LANE AND RECORD SEQUENCE
  // The two most recently steered passes are younger than anything the context
  // pipeline could see when this beat merged.
  logic        recent_valid [2];
  logic [9:0]  recent_flow [2];
  logic [1:0]  recent_lane [2];
  logic [63:0] recent_rec_seq [2];
  logic [2:0]  merge_pick;
  logic [1:0]  merged_lane;
  logic [LANES-1:0] merged_hot;

  assign merge_pick[0] = recent_valid[0] & (recent_flow[0] == e_flow);
  assign merge_pick[1] = ~merge_pick[0] & recent_valid[1] & (recent_flow[1] == e_flow);
  assign merge_pick[2] = ~merge_pick[0] & ~merge_pick[1];

  // the lane is also kept one-hot, decoded from flops ahead of the flow compare
  always_comb begin
    merged_lane = '0;
    merged_hot = '0;
    for (int s = 0; s < 3; s++) begin
      logic [1:0] lane;
      lane = (s == 2) ? e_car_lane : recent_lane[s];
      if (merge_pick[s]) begin
        merged_lane = merged_lane | lane;
      end
      for (int k = 0; k < LANES; k++) begin
        if (merge_pick[s] && lane == k[1:0]) begin
          merged_hot[k] = 1'b1;
        end
      end
    end
  end

  // RECORD SEQUENCE
  // The upper part is incremented a byte at a time, each byte taking its carry
  // from the all-ones flags of the bytes below, so that no carry ripples through
  // 56 bits.
  function automatic logic [55:0] plus_one(input logic [55:0] value);
    logic [6:0]  full;
    logic [6:0]  carry;
    logic [55:0] result;
    for (int b = 0; b < 7; b++) begin
      full[b] = &value[8*b +: 8];
    end
    for (int b = 0; b < 7; b++) begin
      carry[b] = 1'b1;
      for (int c = 0; c < b; c++) begin
        carry[b] = carry[b] & full[c];
      end
    end
    for (int b = 0; b < 7; b++) begin
      result[8*b +: 8] = carry[b] ? value[8*b +: 8] + 8'd1 : value[8*b +: 8];
    end
    plus_one = result;
  endfunction

  // The pieces only need the merged sequence here, because their own steps are
  // added behind the steer registers. The sequence written back, the merged one
  // plus the records started, is formed for every source from flops and picked
  // once the flow compare is done.
  logic [63:0] seq_source [3];
  logic [63:0] seq_base;
  logic [63:0] seq_after;
  logic [1:0]  seq_started;

  assign seq_source[0] = recent_rec_seq[0];
  assign seq_source[1] = recent_rec_seq[1];
  assign seq_source[2] = e_car_rec_seq;

  logic [2:0] seq_take_up;
  logic [2:0] seq_take_same;
  logic       seq_take_cfg;

  always_comb begin
    seq_started = '0;
    for (int p = 0; p < 3; p++) begin
      seq_started = seq_started + {1'b0, e_pc_valid[p] & e_pc_sor[p] & ~e_pc_raw[p]};
    end
    seq_take_cfg = e_cfg & e_set_rec_seq;
    seq_base = '0;
    seq_after = seq_take_cfg ? e_cfg_rec_seq : 64'd0;
    for (int s = 0; s < 3; s++) begin
      logic [7:0] low;
      logic       carry;
      low = seq_source[s][7:0] + {6'd0, seq_started};
      // the low byte overflows when it is at least 256 less the records started
      carry = ((seq_started == 2'd1) & (&seq_source[s][7:0])) |
              ((seq_started == 2'd2) & (&seq_source[s][7:1])) |
              ((seq_started == 2'd3) & (&seq_source[s][7:2]) & (|seq_source[s][1:0]));
      seq_take_up[s] = ~seq_take_cfg & merge_pick[s] & carry;
      seq_take_same[s] = ~seq_take_cfg & merge_pick[s] & ~carry;
      if (merge_pick[s]) begin
        seq_base = seq_base | seq_source[s];
      end
      if (!seq_take_cfg && merge_pick[s]) begin
        seq_after[7:0] = seq_after[7:0] | low;
      end
      seq_after[63:8] = seq_after[63:8] | ({56{seq_take_up[s]}} & plus_one(seq_source[s][63:8])) | ({56{seq_take_same[s]}} & seq_source[s][63:8]);
    end
  end

  // OPEN RECORDS PER LANE
  // Only differences of the per-lane counts matter to the ranking, so each pair of
  // lanes j < i keeps one. The pass held in the steer registers is added a cycle
  // late. Its closes of records that were already open sit on the merged lane and
  // are folded into the pair flags when it steers, and what it opened and left
  // open is one bit per lane, so the ranking below starts from flops alone.
  logic signed [11:0] open_diff [LANES][LANES];  // open records of j minus i, before the held pass
  logic signed [5:0]  open_near [LANES][LANES];  // open_diff clamped to 12
  logic [LANES-1:0]   pair_below [LANES];        // open_diff less the held pass's closes, below 0
  logic [LANES-1:0]   pair_zero [LANES];         // the same, equal to 0
  logic [LANES-1:0]   pair_plus [LANES];         // the same, equal to +1
  logic [LANES-1:0]   pair_minus [LANES];        // the same, equal to -1
  logic [LANES-1:0]   pair_plus2 [LANES];        // the same, equal to +2
  logic [LANES-1:0]   pair_minus2 [LANES];       // the same, equal to -2
  logic [LANES-1:0]   held_open;
  logic signed [2:0]  held_close [LANES];

  // RECORDS HELD OPEN BETWEEN SEGMENTS
  // A record that its flow holds open between segments counts only while its length field
  // is known to be 256 or more, since a shorter one brings its lane little when the flow's
  // next segment comes. Length, bytes left and the header bytes seen stay in the context
  // while the record waits, so the pass that parks it and the pass that resumes or aborts
  // it judge it alike.
  logic              long_after;     // the flow's record after the pass would count if parked
  logic              open_after;
  logic              park;           // the segment ends inside a record that does not count
  logic              resume;         // piece 0 continues a record from an earlier segment
  logic              resume_long;    // the resumed record counted (for a body, from its length)
  logic              resume_cancel;  // a resumed record that did not count ends here
  logic              resume_open;    // a resumed record that did not count goes on past the pass
  logic              park_through;   // piece 0 carries a counted record into the park
  logic              abort_parked;   // the abort word closes a parked record that did not count
  logic signed [2:0] close_count;    // closes that count, all on the merged lane

  assign long_after = (e_context[12:10] == 3'd0) ? (e_context[27:13] >= 15'd261)
                                                  : (e_context[12:10] == 3'd4) & (e_context[9:2] != 8'd0);
  assign open_after = e_context[173] & ~e_context[172] & ((e_context[12:10] != 3'd0) | (e_context[42:28] != 15'd0));
  assign park = e_last & ~e_again & ~e_cfg & open_after & ~long_after;
  assign resume = e_pc_valid[0] & ~e_pc_sor[0] & e_pc_sof[0] & ~e_pc_raw[0];
  assign resume_long = e_pc_len[15:0] >= 16'd261;
  // A record that ends in the first beat of the segment and began its header in the earlier
  // one is at most 36 bytes long, so the length alone judges every record that ends here.
  assign resume_cancel = resume & e_pc_eor[0] & ~resume_long;
  assign park_through = park & e_pc_valid[0] & ~e_pc_sor[0] & ~e_pc_eor[0] & ~resume;
  assign abort_parked = e_ab_valid & e_ab_sof & ~long_after;

  always_comb begin
    close_count = 3'(e_ab_valid) - 3'(abort_parked) - 3'(resume_cancel) + 3'(park_through);
    for (int p = 0; p < 3; p++) begin
      close_count = close_count + 3'(e_pc_valid[p] & ~e_pc_sor[p] & e_pc_eor[p]);
    end
  end

  // A resumed record that goes on past the pass and did not count counts from here on,
  // one cycle late like a record that the pass opens. A continued header shows length 0,
  // and it counted only if all four bytes up to the length's high byte were seen and that
  // byte was not 0, which is read back from the record's length and bytes left.
  always_comb begin
    logic [14:0] seen;
    logic        header_long;
    seen = e_context[27:13] - e_context[42:28] - 15'(e_pc_end[5:0] - {1'b0, e_pc_first[4:0]});
    header_long = (e_context[12:10] == 3'd0) & (e_context[27:13] >= 15'd261) & (seen == 15'd4);
    if (e_pc_len[15:0] != 16'd0) begin
      resume_open = resume & ~e_pc_eor[0] & ~park & ~resume_long;
    end else begin
      resume_open = resume & ~e_pc_eor[0] & ~park & ~header_long;
    end
  end

  // open records relative to lane j, ahead of i (less, same), and the same with
  // lane j one lower (down) or with lane i one lower (up)
  logic [LANES-1:0] open_less [LANES];
  logic [LANES-1:0] open_same [LANES];
  logic [LANES-1:0] less_down [LANES];
  logic [LANES-1:0] same_down [LANES];
  logic [LANES-1:0] less_up [LANES];
  logic [LANES-1:0] same_up [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int i = 0; i < LANES; i++) begin
        open_less[i][j] = 1'b0;
        open_same[i][j] = 1'b0;
        less_down[i][j] = 1'b0;
        same_down[i][j] = 1'b0;
        less_up[i][j] = 1'b0;
        same_up[i][j] = 1'b0;
      end
    end
    for (int j = 0; j < LANES; j++) begin
      for (int i = j + 1; i < LANES; i++) begin
        // open records of j less those of i, with the held pass: below 0, 0, +1, -1
        logic below;
        logic zero;
        logic plus;
        logic minus;
        if (held_open[j] && !held_open[i]) begin
          below = pair_below[i][j] & ~pair_minus[i][j];
          zero = pair_minus[i][j];
          plus = pair_zero[i][j];
          minus = pair_minus2[i][j];
        end else if (held_open[i] && !held_open[j]) begin
          below = pair_below[i][j] | pair_zero[i][j];
          zero = pair_plus[i][j];
          plus = pair_plus2[i][j];
          minus = pair_zero[i][j];
        end else begin
          below = pair_below[i][j];
          zero = pair_zero[i][j];
          plus = pair_plus[i][j];
          minus = pair_minus[i][j];
        end
        open_less[i][j] = below;
        open_same[i][j] = zero;
        open_less[j][i] = ~below & ~zero;
        open_same[j][i] = zero;
        less_down[i][j] = below | zero;
        same_down[i][j] = plus;
        less_down[j][i] = ~below;
        same_down[j][i] = minus;
        less_up[i][j] = below & ~minus;
        same_up[i][j] = minus;
        less_up[j][i] = ~below & ~zero & ~plus;
        same_up[j][i] = plus;
      end
    end
  end

  // next pair state: the held pass joins open_diff, this pass's closes join the flags
  // The flags come from a copy of the difference clamped to 12, which is exact
  // here because one pass moves a difference by at most 9, and keeps the
  // arithmetic on this path to six bits.
  logic signed [11:0] diff_next [LANES][LANES];
  logic signed [5:0]  near_next [LANES][LANES];
  logic [LANES-1:0]   below_next [LANES];
  logic [LANES-1:0]   zero_next [LANES];
  logic [LANES-1:0]   plus_next [LANES];
  logic [LANES-1:0]   minus_next [LANES];
  logic [LANES-1:0]   plus2_next [LANES];
  logic [LANES-1:0]   minus2_next [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int i = 0; i < LANES; i++) begin
        diff_next[j][i] = '0;
        near_next[j][i] = '0;
        below_next[i][j] = 1'b0;
        zero_next[i][j] = 1'b0;
        plus_next[i][j] = 1'b0;
        minus_next[i][j] = 1'b0;
        plus2_next[i][j] = 1'b0;
        minus2_next[i][j] = 1'b0;
      end
    end
    for (int j = 0; j < LANES; j++) begin
      for (int i = j + 1; i < LANES; i++) begin
        logic signed [5:0]  held_step;
        logic signed [5:0]  flag_base [3];
        logic [2:0]         flag_below;
        logic [2:0]         flag_zero;
        logic [2:0]         flag_plus;
        logic [2:0]         flag_minus;
        logic [2:0]         flag_plus2;
        logic [2:0]         flag_minus2;
        logic [2:0]         pick;
        held_step = 6'(held_open[j]) - 6'(held_open[i]) - 6'(held_close[j]) + 6'(held_close[i]);
        diff_next[j][i] = open_diff[j][i] + {{6{held_step[5]}}, held_step};
        if (diff_next[j][i] > 12'sd12) begin
          near_next[j][i] = 6'sd12;
        end else if (diff_next[j][i] < -12'sd12) begin
          near_next[j][i] = -6'sd12;
        end else begin
          near_next[j][i] = diff_next[j][i][5:0];
        end
        // this pass closes on neither lane, on lane i, or on lane j
        flag_base[0] = open_near[j][i] + held_step;
        flag_base[1] = open_near[j][i] + held_step + 6'(close_count);
        flag_base[2] = open_near[j][i] + held_step - 6'(close_count);
        for (int v = 0; v < 3; v++) begin
          flag_below[v] = flag_base[v] < 6'sd0;
          flag_zero[v] = flag_base[v] == 6'sd0;
          flag_plus[v] = flag_base[v] == 6'sd1;
          flag_minus[v] = flag_base[v] == -6'sd1;
          flag_plus2[v] = flag_base[v] == 6'sd2;
          flag_minus2[v] = flag_base[v] == -6'sd2;
        end
        pick[1] = step & merged_hot[i];
        pick[2] = step & merged_hot[j];
        pick[0] = ~pick[1] & ~pick[2];
        below_next[i][j] = |(pick & flag_below);
        zero_next[i][j] = |(pick & flag_zero);
        plus_next[i][j] = |(pick & flag_plus);
        minus_next[i][j] = |(pick & flag_minus);
        plus2_next[i][j] = |(pick & flag_plus2);
        minus2_next[i][j] = |(pick & flag_minus2);
      end
    end
  end

  // A RECORD THAT STARTS WHERE THE FLOW'S LAST ONE ENDS
  // The lane that takes the ending piece of a record of 1,536 bytes or more can take the
  // flow's next record in the same beat, when that record continues past the beat and the
  // ending record's bytes in this segment began at a beat's first byte. That lane's packer then holds no partial entry, and the
  // old record's last entry is the beat itself up to the new record, which the packer
  // keeps while it rotates the new record's bytes. Such a record is longer than a segment of
  // 1,460 bytes, so it ends in a fragment that began at a segment's first byte.
  // Shorter records leave the lane, since keeping them sends whole segments to one lane.
  logic frag_aligned;   // the fragment left open by the last pass began at a beat's first byte
  logic aligned_next;
  logic combine;

  assign combine = e_pc_valid[0] & ~e_pc_sor[0] & e_pc_eor[0] & ~e_pc_raw[0] & ~e_ab_valid &
                   e_pc_valid[1] & ~e_pc_raw[1] & ~e_pc_eor[1] & (e_pc_len[15:0] >= 16'd1536) &
                   (e_pc_sof[0] ? (e_pc_first[4:0] == 5'd0) : frag_aligned);

  always_comb begin
    aligned_next = frag_aligned;
    for (int p = 0; p < 3; p++) begin
      if (e_pc_valid[p] && e_pc_sof[p]) begin
        aligned_next = (e_pc_first[p*5 +: 5] == 5'd0);
      end
    end
  end

  // A RECORD THAT STARTS AT THE BEAT AFTER THE FLOW'S LAST ONE ENDS
  // When a record of 1,536 bytes or more ends on the last byte of a beat and the segment
  // goes on, the next beat starts the flow's next record with no piece on the old lane.
  // That lane is exempt from the free-entry key in the next pass, as a held lane is, so
  // that the flow keeps it.
  logic             edge_end_next;
  logic [LANES-1:0] edge_keep;

  always_comb begin
    logic found;
    edge_end_next = 1'b0;
    found = 1'b0;
    for (int p = 2; p >= 0; p--) begin
      if (e_pc_valid[p] && !found) begin
        edge_end_next = ~e_pc_sor[p] & e_pc_eor[p] & ~e_pc_raw[p] & (e_pc_end[p*6 +: 6] == 6'd32) &
                        (e_pc_len[p*16 +: 16] >= 16'd1536);
      end
      found = found | e_pc_valid[p];
    end
    edge_end_next = edge_end_next & ~e_last & ~e_cfg & ~e_ab_valid;
  end

  // LANE RANKING
  // Lanes that have space this cycle first, then lanes with at least LOW_FREE free entries,
  // then fewest open records, then, when a continuing piece of the beat holds a lane, any
  // lane but its pool partner, because the two lanes of a pair share one staging write
  // port, then most free staging entries, then the lowest index. A lane short of entries
  // ranks late because the next segment may continue a record on it. The order is formed
  // for every lane that a continuing piece can hold, and for none, and picked late by the
  // merged lane. In the order of a held lane, that lane counts one record fewer, the one
  // that ends here, ranks only if the new record can join it, and is never short of entries.
  localparam int CASES = LANES + 1;
  localparam int LOW_FREE = 16;

  logic [LANES-1:0] order_hot [CASES][3];
  logic [1:0]       order_lane [CASES][3];

  always_comb begin
    for (int c = 0; c < CASES; c++) begin
      logic [LANES-1:0] fixed;
      logic [LANES-1:0] low;     // fewer than LOW_FREE free entries, the held lane aside
      logic [1:0]       rank [LANES];
      for (int k = 0; k < LANES; k++) begin
        fixed[k] = (c == k);
        low[k] = ~fixed[k] & ~((c == LANES) & edge_keep[k]) & (pk_free[k*6 +: 6] < 6'(LOW_FREE));
      end
      for (int i = 0; i < LANES; i++) begin
        rank[i] = 2'd0;
        for (int j = 0; j < LANES; j++) begin
          logic space_less;
          logic space_same;
          logic free_more;
          logic free_same;
          logic part_less;   // j is outside the held lane's pool and i is not
          logic part_same;
          logic less;
          logic same;
          logic low_less;    // i is short of free entries and j is not
          logic low_same;
          logic ahead;       // j ranks before i
          space_less = pk_space[j] & ~pk_space[i];
          space_same = pk_space[j] == pk_space[i];
          free_more = pk_free[j*6 +: 6] > pk_free[i*6 +: 6];
          free_same = pk_free[j*6 +: 6] == pk_free[i*6 +: 6];
          part_less = ~fixed[j ^ 1] & fixed[i ^ 1];
          part_same = fixed[j ^ 1] == fixed[i ^ 1];
          if (fixed[j]) begin
            less = less_down[i][j];
            same = same_down[i][j];
          end else if (fixed[i]) begin
            less = less_up[i][j];
            same = same_up[i][j];
          end else begin
            less = open_less[i][j];
            same = open_same[i][j];
          end
          low_less = ~low[j] & low[i];
          low_same = low[j] == low[i];
          ahead = space_less | (space_same & (low_less | (low_same & (less | (same & (part_less | (part_same & (free_more | (free_same & (j < i))))))))));
          if (j != i && (!fixed[j] || combine) && ahead) begin
            rank[i] = rank[i] + 2'd1;
          end
        end
      end
      // with fewer free lanes than new pieces, the extra ones stay on the held lane
      for (int o = 0; o < 3; o++) begin
        order_lane[c][o] = '0;
        for (int k = 0; k < LANES; k++) begin
          order_hot[c][o][k] = (!fixed[k] || combine) && rank[k] == o[1:0];
        end
        if (LANES < 4 && order_hot[c][o] == '0) begin
          order_hot[c][o] = fixed;
        end
        for (int k = 0; k < LANES; k++) begin
          if (order_hot[c][o][k]) begin
            order_lane[c][o] = order_lane[c][o] | k[1:0];
          end
        end
      end
    end
  end

  // late pick of the order by the lane that a continuing piece holds
  logic             fixed_any;
  logic [CASES-1:0] case_pick;
  logic [LANES-1:0] chosen_hot [3];
  logic [1:0]       chosen_lane [3];

  assign fixed_any = e_ab_valid | (e_pc_valid[0] & ~e_pc_sor[0]);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      case_pick[k] = fixed_any & merged_hot[k];
    end
    case_pick[LANES] = ~fixed_any;
    for (int o = 0; o < 3; o++) begin
      chosen_hot[o] = '0;
      chosen_lane[o] = '0;
      for (int c = 0; c < CASES; c++) begin
        if (case_pick[c]) begin
          chosen_hot[o] = chosen_hot[o] | order_hot[c][o];
          chosen_lane[o] = chosen_lane[o] | order_lane[c][o];
        end
      end
    end
  end

  // PIECE ASSEMBLY
  logic [PIECES-1:0] pc_valid;
  logic [1:0]        pc_lane [PIECES];
  logic [LANES-1:0]  pc_hot [PIECES];
  logic [4:0]        pc_first [PIECES];
  logic [5:0]        pc_count [PIECES];
  logic [PIECES-1:0] pc_sof;
  logic [PIECES-1:0] pc_eof;
  logic [PIECES-1:0] pc_sor;
  logic [PIECES-1:0] pc_eor;
  logic [PIECES-1:0] pc_abort;
  logic [PIECES-1:0] pc_raw;
  logic [PIECES-1:0] pc_tail;
  logic [1:0]        pc_seq_step [PIECES];
  logic [PIECES-1:0] pc_seq_zero;
  logic [PIECES-1:0] pc_slot;
  logic [1:0]        new_order;
  logic [1:0]        record_order;
  logic [63:0]       next_rec_seq;
  logic [1:0]        lane_out;
  logic [31:0]       entry [PIECES+1];
  logic [PIECES:0]   entry_valid;
  logic [1:0]        al_next_valid;
  logic [63:0]       al_next_entry;
  logic              slot_used;
  logic              open_seen;

  always_comb begin
    // abort word
    pc_valid[0] = e_ab_valid;
    pc_lane[0] = merged_lane;
    pc_hot[0] = merged_hot;
    pc_first[0] = 5'd0;
    pc_count[0] = 6'd0;
    pc_sof[0] = e_ab_sof;
    pc_eof[0] = 1'b1;
    pc_sor[0] = 1'b0;
    pc_eor[0] = 1'b1;
    pc_abort[0] = 1'b1;
    pc_raw[0] = 1'b0;
    pc_tail = '0;
    pc_seq_step[0] = '0;
    pc_seq_zero[0] = 1'b1;
    entry_valid[0] = e_ab_valid;
    entry[0] = {2'd0, e_ab_reason, merged_lane, e_ab_len, e_flow};

    // byte pieces, new ones take lanes in rank order
    new_order = 2'd0;
    record_order = 2'd0;
    for (int p = 0; p < 3; p++) begin
      pc_valid[p+1] = e_pc_valid[p];
      pc_lane[p+1] = merged_lane;
      pc_hot[p+1] = merged_hot;
      if (e_pc_sor[p]) begin
        pc_lane[p+1] = chosen_lane[new_order];
        pc_hot[p+1] = chosen_hot[new_order];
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
      pc_seq_step[p+1] = record_order;
      pc_seq_zero[p+1] = e_pc_raw[p];
      if (e_pc_valid[p] && e_pc_sor[p] && !e_pc_raw[p]) begin
        record_order = record_order + 2'd1;
      end
      entry_valid[p+1] = e_pc_valid[p] & e_pc_eor[p];
      entry[p+1] = {1'b0, e_pc_raw[p], e_pc_reason[p*2 +: 2], pc_lane[p+1], e_pc_len[p*16 +: 16], e_flow};
    end
    next_rec_seq = seq_after;

    // The ending piece joins the new record's piece as its tail, and the pair takes one
    // flow entry between them, pushed with the ending piece's first fragment.
    pc_tail[1] = combine & |(chosen_hot[0] & merged_hot);
    if (pc_tail[1]) begin
      pc_sof[2] = e_pc_sof[0];
    end

    // configuration response
    entry_valid[4] = e_cfg;
    entry[4] = {2'd2, e_cfg_result, e_cfg_op, 16'd0, e_flow};

    // the lane that stays open: the last piece without an end, else the merged one
    lane_out = '0;
    open_seen = 1'b0;
    for (int p = 2; p >= 0; p--) begin
      if (e_pc_valid[p] && !e_pc_eor[p] && !open_seen) begin
        lane_out = lane_out | pc_lane[p+1];
      end
      open_seen = open_seen | (e_pc_valid[p] & ~e_pc_eor[p]);
    end
    if (!open_seen) begin
      lane_out = merged_lane;
    end

    // at most two allocations, in stream order: slot 0 takes the first entry and
    // slot 1 the last of the others, picked from the valid bits alone
    al_next_valid = 2'b00;
    al_next_entry = '0;
    slot_used = 1'b0;
    pc_slot = '0;
    for (int q = 0; q <= PIECES; q++) begin
      logic later;
      later = 1'b0;
      for (int r = q + 1; r <= PIECES; r++) begin
        later = later | entry_valid[r];
      end
      if (entry_valid[q] && !slot_used) begin
        al_next_entry[31:0] = al_next_entry[31:0] | entry[q];
      end
      if (entry_valid[q] && slot_used && !later) begin
        al_next_entry[63:32] = al_next_entry[63:32] | entry[q];
      end
      if (entry_valid[q]) begin
        if (q < PIECES) begin
          pc_slot[q] = slot_used;
        end
        al_next_valid[slot_used] = 1'b1;
        slot_used = 1'b1;
      end
    end
  end

  // lanes on which this pass opens a record that stays open; new pieces of one
  // pass always go to different lanes, so one bit per lane is enough. A record that the
  // segment leaves open and that does not count is left out.
  logic [LANES-1:0] held_open_next;

  always_comb begin
    held_open_next = resume_open ? merged_hot : '0;
    for (int p = 1; p < PIECES; p++) begin
      if (pc_valid[p] && pc_sor[p] && !pc_eor[p] && !park) begin
        held_open_next = held_open_next | pc_hot[p];
      end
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
  logic [PIECES-1:0] f_pc_tail;
  logic [63:0]       f_seq_base;
  logic [1:0]        f_pc_seq_step [PIECES];
  logic [PIECES-1:0] f_pc_seq_zero;
  logic [PIECES-1:0] f_pc_slot;
  logic [8:0]        f_tag;
  logic              f_gclk;
  logic              tag_gclk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      f_valid <= 1'b0;
      al_valid <= 2'b00;
      recent_valid[0] <= 1'b0;
      recent_valid[1] <= 1'b0;
      held_open <= '0;
      frag_aligned <= 1'b0;
      edge_keep <= '0;
      for (int k = 0; k < LANES; k++) begin
        held_close[k] <= '0;
        for (int i = 0; i < LANES; i++) begin
          open_diff[k][i] <= '0;
          open_near[k][i] <= '0;
          pair_below[k][i] <= 1'b0;
          pair_zero[k][i] <= 1'b1;
          pair_plus[k][i] <= 1'b0;
          pair_minus[k][i] <= 1'b0;
          pair_plus2[k][i] <= 1'b0;
          pair_minus2[k][i] <= 1'b0;
        end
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
        frag_aligned <= aligned_next;
        edge_keep <= edge_end_next ? merged_hot : '0;
      end
      for (int k = 0; k < LANES; k++) begin
        held_open[k] <= step & held_open_next[k];
        held_close[k] <= (step & merged_hot[k]) ? close_count : 3'd0;
        for (int i = 0; i < LANES; i++) begin
          open_diff[k][i] <= diff_next[k][i];
          open_near[k][i] <= near_next[k][i];
          pair_below[i][k] <= below_next[i][k];
          pair_zero[i][k] <= zero_next[i][k];
          pair_plus[i][k] <= plus_next[i][k];
          pair_minus[i][k] <= minus_next[i][k];
          pair_plus2[i][k] <= plus2_next[i][k];
          pair_minus2[i][k] <= minus2_next[i][k];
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
    f_pc_tail <= pc_tail;
    f_pc_slot <= pc_slot;
    f_pc_seq_zero <= pc_seq_zero;
    f_seq_base <= seq_base;
    for (int q = 0; q < PIECES; q++) begin
      f_pc_lane[q] <= pc_lane[q];
      f_pc_first[q] <= pc_first[q];
      f_pc_count[q] <= pc_count[q];
      f_pc_seq_step[q] <= pc_seq_step[q];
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

  // per-lane crossbar: at most one piece of a pass goes to each lane, besides the tail
  // of a record that ends where the lane's new record starts
  logic [4:0]  lane_first [LANES];
  logic [5:0]  lane_count [LANES];
  logic [LANES-1:0] lane_sof;
  logic [LANES-1:0] lane_eof;
  logic [LANES-1:0] lane_sor;
  logic [LANES-1:0] lane_eor;
  logic [LANES-1:0] lane_abort;
  logic [LANES-1:0] lane_raw;
  logic [LANES-1:0] lane_tail;
  logic [63:0] lane_rec_seq [LANES];
  logic        lane_slot [LANES];

  // record sequences of the pass's record starts, the merged one plus 0 to 2
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [1:0] lane_step;
      logic       lane_numbered;
      lane_step = '0;
      lane_numbered = 1'b0;
      for (int q = 0; q < PIECES; q++) begin
        if (f_pc_valid[q] && f_pc_lane[q] == k[1:0] && !f_pc_seq_zero[q]) begin
          lane_step = lane_step | f_pc_seq_step[q];
          lane_numbered = 1'b1;
        end
      end
      lane_rec_seq[k] = lane_numbered ? f_seq_base + {62'd0, lane_step} : 64'd0;
    end
  end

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
      lane_tail[k] = 1'b0;
      lane_slot[k] = 1'b0;
      for (int q = 0; q < PIECES; q++) begin
        if (f_pc_valid[q] && f_pc_lane[q] == k[1:0]) begin
          lane_tail[k] = lane_tail[k] | f_pc_tail[q];
          lane_slot[k] = lane_slot[k] | f_pc_slot[q];
        end
        if (f_pc_valid[q] && !f_pc_tail[q] && f_pc_lane[q] == k[1:0]) begin
          lane_first[k] = lane_first[k] | f_pc_first[q];
          lane_count[k] = lane_count[k] | f_pc_count[q];
          lane_sof[k] = lane_sof[k] | f_pc_sof[q];
          lane_eof[k] = lane_eof[k] | f_pc_eof[q];
          lane_sor[k] = lane_sor[k] | f_pc_sor[q];
          lane_eor[k] = lane_eor[k] | f_pc_eor[q];
          lane_abort[k] = lane_abort[k] | f_pc_abort[q];
          lane_raw[k] = lane_raw[k] | f_pc_raw[q];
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
    pk_tail <= lane_tail;
    for (int k = 0; k < LANES; k++) begin
      pk_first[k*5 +: 5] <= lane_first[k];
      pk_count[k*6 +: 6] <= lane_count[k];
      pk_rec_seq[k*64 +: 64] <= lane_rec_seq[k];
      pk_tag[k*9 +: 9] <= tag_base + {8'd0, lane_slot[k]};
      pk_flow[k*10 +: 10] <= f_flow;
    end
  end

endmodule

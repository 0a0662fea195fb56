// Context read, forwarding merge, TCP sequence check and configuration operations.
module trs_ctx_pipe (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  // BEAT FROM THE INPUT REGISTER
  input  logic           beat_valid,
  output logic           beat_take,
  input  logic           beat_first,
  input  logic           beat_last,
  input  logic           beat_cfg,
  input  logic [9:0]     beat_flow,
  input  logic [1:0]     beat_bank,
  input  logic [7:0]     beat_index,
  input  logic [31:0]    beat_seq,
  input  logic [15:0]    beat_len,
  input  logic [15:0]    beat_offset,
  input  logic [5:0]     beat_bytes,
  input  logic [1:0]     cfg_op,
  input  logic [31:0]    cfg_seq,
  input  logic [63:0]    cfg_rec_seq,
  // CONTEXT STORE
  output logic           front_move,
  output logic [3:0]     plan_move_read, // banks to read next cycle if the front end moves now
  output logic [7:0]     plan_move_index,
  output logic [3:0]     plan_hold_read, // banks to read next cycle if it holds
  output logic [7:0]     plan_hold_index,
  input  logic [3:0]     read_pending,
  input  logic [511:0]   read_data,
  output logic [9:0]     map_flow,
  input  logic           map_valid,
  input  logic           map_oos,
  output logic [9:0]     look_next_flow,
  input  logic           look_hit,
  input  logic [173:0]   look_context,
  output logic           pin_a_valid,
  output logic [9:0]     pin_a_flow,
  output logic           pin_b_valid,
  output logic [9:0]     pin_b_flow,
  // STAGE LOADS FOR THE SCANNER
  input  logic           hold_out,      // steer or write buffer holds the whole front end
  output logic           load_a,
  output logic           load_b,
  output logic           load_c,
  output logic           load_d,
  output logic           load_e,
  // LOOP STAGE
  input  logic           scan_multi,    // the beat in the loop stage may need more than one pass
  output logic           pass_active,
  output logic           d_last,
  output logic           d_cfg,
  output logic [9:0]     d_flow,
  output logic [15:0]    d_len,
  output logic [15:0]    d_offset,
  output logic [5:0]     d_bytes,
  output logic [15:0]    st_left,
  output logic [14:0]    st_tot,
  output logic [2:0]     st_hdr,
  output logic [7:0]     st_lenhi,
  output logic           st_raw,
  output logic           st_pre,
  output logic           st_fresh,
  output logic           st_fopen,
  output logic [1:0]     st_rreason,
  output logic [15:0]    st_unit,
  output logic [4:0]     st_start,
  output logic           dc_rawseg,     // whole segment is one pass-through unit
  output logic [1:0]     dc_rreason,
  output logic           dc_rearm,      // re-arm point lies in this segment
  output logic [15:0]    dc_off,
  output logic           dc_abort,      // close the open record with an abort word
  output logic [1:0]     dc_abreason,
  input  logic [15:0]    nx_left,
  input  logic [14:0]    nx_tot,
  input  logic [2:0]     nx_hdr,
  input  logic [7:0]     nx_lenhi,
  input  logic           nx_raw,
  input  logic           nx_pre,
  input  logic           nx_fresh,
  input  logic           nx_fopen,
  input  logic [1:0]     nx_rreason,
  input  logic [15:0]    nx_unit,
  input  logic [4:0]     nx_start,
  input  logic           nx_again,
  input  logic           scan_bad,
  // LOOP REGISTER SOURCES
  output logic           st_from_check,
  output logic           st_from_pass,
  output logic           st_take_pass,
  output logic           st_keep,
  output logic [14:0]    ck_left,       // context after the TCP check
  output logic [14:0]    ck_tot,
  output logic [2:0]     ck_hdr,
  output logic [7:0]     ck_lenhi,
  output logic [15:0]    ls_left,
  output logic [14:0]    ls_tot,
  output logic [2:0]     ls_hdr,
  output logic [7:0]     ls_lenhi,
  input  logic [15:0]    left_next,
  input  logic [14:0]    tot_next,
  input  logic [2:0]     hdr_next,
  input  logic [7:0]     lenhi_next,
  // TO STEER
  output logic           e_again,
  output logic           e_store,
  output logic [173:0]   e_context,     // loop-side fields after the pass; lane and record sequence unused
  output logic [1:0]     e_car_lane,
  output logic [63:0]    e_car_rec_seq,
  output logic [1:0]     e_cfg_op,
  output logic [1:0]     e_cfg_result,
  output logic [31:0]    e_cfg_exp,
  output logic           e_set_rec_seq,
  output logic [63:0]    e_cfg_rec_seq
);

  // UNIT RESET
  // The unit registers its own copy of the domain reset, so that no reset net
  // spans the block and every unit leaves reset in the same cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // FRONT PIPELINE CONTROL
  logic hold_replay;
  logic a_valid;
  logic a_read;
  logic a_go;
  logic a_free;
  logic b_valid;
  logic b_read;
  logic c_valid;
  logic c_read;
  logic d_firstpass;
  logic ls_again;
  logic d_valid;
  logic d_first;

  assign front_move = ~hold_out & ~hold_replay;

  // SRAM read stage beat
  logic        b_first;
  logic        b_last;
  logic        b_cfg;
  logic [9:0]  b_flow;
  logic [31:0] b_seq;
  logic [15:0] b_len;
  logic [15:0] b_offset;
  logic [5:0]  b_bytes;
  logic [1:0]  b_op;
  logic [31:0] b_cfg_seq;
  logic [63:0] b_cfg_rec_seq;
  logic [31:0] b_seq_end;
  logic        b_wrap;
  logic        b_gclk;

  // address stage beat
  logic        a_first;
  logic        a_last;
  logic        a_cfg;
  logic [9:0]  a_flow;
  logic [31:0] a_seq;
  logic [15:0] a_len;
  logic [15:0] a_offset;
  logic [5:0]  a_bytes;
  logic [1:0]  a_op;
  logic [31:0] a_cfg_seq;
  logic [63:0] a_cfg_rec_seq;

  assign a_go = ~a_read | read_pending[a_flow[1:0]];
  assign a_free = ~a_valid | (front_move & a_go);
  assign beat_take = a_free;
  assign load_a = beat_valid & a_free;
  assign load_b = front_move & a_valid & a_go;
  assign load_c = front_move;
  assign load_d = front_move;
  assign load_e = ~hold_out;

  // read planning for the next cycle
  // The plan is formed for both outcomes of this cycle's move, and the store picks one,
  // so that the hold decision reaches the bank ports through a single select.
  logic       move_load_a;
  logic       move_read;
  logic [1:0] move_bank;
  logic       move_busy;
  logic       hold_load_a;
  logic       hold_read;
  logic [1:0] hold_bank;
  logic       hold_busy;

  assign move_load_a = beat_valid & (~a_valid | a_go);
  assign move_read = move_load_a ? beat_first : (a_valid & a_read & ~a_go);
  assign move_bank = move_load_a ? beat_bank : a_flow[1:0];
  assign plan_move_index = move_load_a ? beat_index : a_flow[9:2];
  assign move_busy = a_valid & a_read & a_go;

  assign hold_load_a = beat_valid & ~a_valid;
  assign hold_read = hold_load_a ? beat_first : (a_valid & a_read);
  assign hold_bank = hold_load_a ? beat_bank : a_flow[1:0];
  assign plan_hold_index = hold_load_a ? beat_index : a_flow[9:2];
  assign hold_busy = b_valid & b_read;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      plan_move_read[b] = move_read & (move_bank == b[1:0]) & ~(move_busy & (a_flow[1:0] == b[1:0]));
      plan_hold_read[b] = hold_read & (hold_bank == b[1:0]) & ~(hold_busy & (b_flow[1:0] == b[1:0]));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
      a_read <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      if (load_a) begin
        a_valid <= 1'b1;
        a_read <= beat_first;
      end else if (a_free) begin
        a_valid <= 1'b0;
        a_read <= 1'b0;
      end
      if (front_move) begin
        b_valid <= a_valid & a_go;
        c_valid <= b_valid;
        d_valid <= c_valid;
      end
    end
  end

  logic a_gclk;
  trs_clock_gate a_gate (.clk(clk), .en(load_a), .test_en(scan_en), .gclk(a_gclk));

  always_ff @(posedge a_gclk) begin
    a_first <= beat_first;
    a_last <= beat_last;
    a_cfg <= beat_cfg;
    a_flow <= beat_flow;
    a_seq <= beat_seq;
    a_len <= beat_len;
    a_offset <= beat_offset;
    a_bytes <= beat_bytes;
    a_op <= cfg_op;
    a_cfg_seq <= cfg_seq;
    a_cfg_rec_seq <= cfg_rec_seq;
  end

  // SRAM READ STAGE

  trs_clock_gate b_gate (.clk(clk), .en(load_b), .test_en(scan_en), .gclk(b_gclk));

  always_ff @(posedge b_gclk) begin
    b_read <= a_read;
    b_first <= a_first;
    b_last <= a_last;
    b_cfg <= a_cfg;
    b_flow <= a_flow;
    b_seq <= a_seq;
    b_len <= a_len;
    b_offset <= a_offset;
    b_bytes <= a_bytes;
    b_op <= a_op;
    b_cfg_seq <= a_cfg_seq;
    b_cfg_rec_seq <= a_cfg_rec_seq;
    {b_wrap, b_seq_end} <= {1'b0, a_seq} + {17'd0, a_len};
  end

  assign map_flow = b_flow;

  // OUTPUT FLOP STAGE
  logic        c_first;
  logic        c_last;
  logic        c_cfg;
  logic [9:0]  c_flow;
  logic [31:0] c_seq;
  logic [15:0] c_len;
  logic [15:0] c_offset;
  logic [5:0]  c_bytes;
  logic [1:0]  c_op;
  logic [31:0] c_cfg_seq;
  logic [63:0] c_cfg_rec_seq;
  logic [31:0] c_seq_end;
  logic        c_wrap;        // the segment's sequence range wraps through zero
  logic [3:0]  c_bank;        // one-hot bank of c_flow
  logic        c_map_valid;
  logic        c_map_oos;
  logic        c_gclk;

  trs_clock_gate c_gate (.clk(clk), .en(load_c & b_valid), .test_en(scan_en), .gclk(c_gclk));

  always_ff @(posedge c_gclk) begin
    c_read <= b_read;
    c_first <= b_first;
    c_last <= b_last;
    c_cfg <= b_cfg;
    c_flow <= b_flow;
    c_seq <= b_seq;
    c_len <= b_len;
    c_offset <= b_offset;
    c_bytes <= b_bytes;
    c_op <= b_op;
    c_cfg_seq <= b_cfg_seq;
    c_cfg_rec_seq <= b_cfg_rec_seq;
    c_seq_end <= b_seq_end;
    c_wrap <= b_wrap;
    c_bank <= 4'b0001 << b_flow[1:0];
    c_map_valid <= map_valid;
    c_map_oos <= map_oos;
  end

  // Beats whose read went before a buffered write keep that entry alive until they merge.
  assign pin_a_valid = b_valid & b_read;
  assign pin_a_flow = b_flow;
  assign pin_b_valid = c_valid & c_read;
  assign pin_b_flow = c_flow;
  assign look_next_flow = (front_move & b_valid) ? b_flow : c_flow;

  // LOOP STAGE REGISTER
  logic [31:0]  d_seq_end;
  logic [1:0]   d_op;
  logic [31:0]  d_cfg_seq;
  logic [63:0]  d_cfg_rec_seq;
  logic         d_seq_eq;
  logic         d_seq_behind;
  logic [15:0]  d_off;
  logic         d_ra_inside;
  logic [31:0]  d_car_exp;
  logic [31:0]  d_car_ra;
  logic [1:0]   d_car_lane;
  logic [63:0]  d_car_rec_seq;
  logic         d_rearm_flag;
  logic         d_gclk;

  // LOOP STATE REGISTER
  // It holds the state after the most recent pass through the loop stage, of any flow.
  logic        ls_valid;
  logic [9:0]  ls_flow;
  logic        ls_inst;
  logic        ls_oos;
  logic        ls_pend;
  logic [31:0] ls_exp;
  logic [31:0] ls_ra;
  logic        ls_raw;
  logic        ls_pre;
  logic        ls_fresh;
  logic        ls_fopen;
  logic [1:0]  ls_rreason;
  logic [15:0] ls_unit;
  logic [4:0]  ls_start;
  logic        ls_store;

  // merged state and decisions of the pass in the loop stage
  logic        use_ls;
  logic        data_start;
  logic [1:0]  cfg_result;
  logic        cfg_install;
  logic        cfg_rearm;
  logic        st_inst;
  logic        st_oos;
  logic        st_pend;
  logic [31:0] st_exp;
  logic [31:0] st_ra;
  logic [15:0] open_left;   // st_left for this unit's own use
  logic [2:0]  open_hdr;    // st_hdr for this unit's own use

  // next loop state, sequence part (shallow, also used by the merge below)
  logic        nx_inst;
  logic        nx_oos_base;
  logic        nx_pend;
  logic [31:0] nx_exp;
  logic [31:0] nx_ra;
  logic        ls_load;

  // loop register input, also the pass result for the loop input registers
  logic        ls_in_inst;
  logic        ls_in_oos;
  logic        ls_in_pend;
  logic [31:0] ls_in_exp;
  logic [31:0] ls_in_ra;
  logic [15:0] ls_in_left;
  logic [14:0] ls_in_tot;
  logic [2:0]  ls_in_hdr;
  logic [7:0]  ls_in_lenhi;

  // FORWARDING MERGE AND SEQUENCE COMPARES
  // X is the pass in the loop stage now, which the loop register holds when this beat
  // reaches the loop. Y is the youngest older source: the loop register, the write
  // buffer, or the bank read with the bitmaps.

  // bank read decode
  logic [127:0] sram_word;
  logic [31:0]  sram_exp;
  logic [63:0]  sram_rec_seq;
  logic [31:0]  sram_state;
  logic [31:0]  sram_ra;
  logic         sram_in_body;
  logic [173:0] sram_context;

  always_comb begin
    sram_word = '0;
    for (int b = 0; b < 4; b++) begin
      sram_word = sram_word | ({128{c_bank[b]}} & read_data[b*128 +: 128]);
    end
  end

  assign sram_exp = sram_word[127:96];
  assign sram_rec_seq = sram_word[95:32];
  assign sram_state = sram_word[31:0];
  assign sram_ra = sram_exp + {1'b0, sram_state[30:0]};
  assign sram_in_body = sram_state[31:17] != 15'd0;

  // The middle field holds the record length inside a body and the partial header
  // between records, so only one of the two is taken from it.
  always_comb begin
    sram_context = '0;
    sram_context[173] = c_map_valid;
    sram_context[172] = c_map_oos;
    sram_context[170:139] = sram_exp;
    sram_context[106:43] = sram_rec_seq;
    sram_context[1:0] = sram_state[1:0];
    if (c_map_oos) begin
      sram_context[171] = sram_state[31];
      sram_context[138:107] = sram_ra;
    end else if (sram_in_body) begin
      sram_context[42:28] = sram_state[31:17];
      sram_context[27:13] = sram_state[16:2];
    end else begin
      sram_context[12:10] = sram_state[16:14];
      sram_context[9:2] = sram_state[13:6];
    end
  end

  // loop register as a bundle
  logic [173:0] ls_context;

  always_comb begin
    ls_context = '0;
    ls_context[173] = ls_inst;
    ls_context[172] = ls_oos;
    ls_context[171] = ls_pend;
    ls_context[170:139] = ls_exp;
    ls_context[138:107] = ls_ra;
    ls_context[42:28] = ls_left[14:0];
    ls_context[27:13] = ls_tot;
    ls_context[12:10] = ls_hdr;
    ls_context[9:2] = ls_lenhi;
  end

  logic         y_from_ls;
  logic [173:0] y_context;

  assign y_from_ls = ls_valid & (ls_flow == c_flow);

  // the loop stage's own pass wins when it loads this cycle
  logic        sel_x;

  assign sel_x = ls_load ? (d_flow == c_flow) : y_from_ls;

  always_comb begin
    if (y_from_ls) begin
      y_context = ls_context;
    end else if (look_hit) begin
      y_context = look_context;
    end else begin
      y_context = sram_context;
    end
  end

  // RE-ARM WINDOW
  // A point R lies in the segment when it falls in [seq, seq + len) modulo 2^32.
  // Both ends are compared at once, so no subtract runs ahead of a compare.
  function automatic logic in_range(input logic [31:0] point, input logic [31:0] low, input logic [31:0] high, input logic wrap);
    logic above;
    logic below;
    above = point >= low;
    below = point < high;
    return wrap ? (above | below) : (above & below);
  endfunction

  // x + y + z + 1 through one carry-save level, so that a single carry chain remains
  function automatic logic [33:0] sum3(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    logic [33:0] half;
    logic [33:0] carry;
    half = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return half + {carry[32:0], 1'b1};
  endfunction

  // BANK READ COMPARES
  // The bank read gives R as E plus an offset. Each bank's word is compared on its own
  // and only the results pass the bank select, so the 128-bit select stays off these
  // paths. Each end of the range is compared against the three-term sum over 34 bits,
  // and the carry of E plus the offset tells which copy of the end the reduced R meets.
  logic [3:0]  bank_inside;
  logic [3:0]  bank_behind;
  logic [15:0] bank_off [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [31:0] exp_b;
      logic [30:0] off_b;
      logic [32:0] sum_b;
      logic [33:0] low_b;
      logic [33:0] high_b;
      logic        above_b;
      logic        past_b;
      exp_b = read_data[b*128+96 +: 32];
      off_b = read_data[b*128 +: 31];
      sum_b = {1'b0, exp_b} + {2'b00, off_b};
      low_b = sum3({2'b00, exp_b}, {3'b000, off_b}, {2'b11, ~c_seq});
      high_b = sum3({2'b00, exp_b}, {3'b000, off_b}, {2'b11, ~c_seq_end});
      above_b = ~low_b[33] & (~sum_b[32] | low_b[32]);
      past_b = ~high_b[33] & (~sum_b[32] | high_b[32]);
      bank_inside[b] = c_wrap ? (above_b | ~past_b) : (above_b & ~past_b);
      bank_behind[b] = low_b[31];
      bank_off[b] = low_b[15:0];
    end
  end

  // Differences are computed per source and the results merged, to keep the adders
  // off the merge path. Data beats need R - seq, configuration packets cfg_seq - E.
  logic [31:0] diff_x;
  logic [31:0] diff_l;
  logic [31:0] diff_h;
  logic [31:0] diff_s;
  logic [31:0] diff_s_cfg;
  logic [31:0] diff_y;
  logic        eq_x;
  logic        eq_y;

  // X is the pass in the loop stage if it loads this cycle, else the loop register.
  // Every difference is formed from flops, and the pass's decisions and the load only
  // select among the results.
  logic [31:0] x_exp_new;
  logic        x_exp_set;
  logic        x_ra_set;
  logic        x_set;
  logic [31:0] diff_c;
  logic [31:0] diff_n;
  logic [31:0] diff_p;
  logic        eq_p;
  logic        inside_l;
  logic        inside_c;
  logic        inside_n;
  logic        inside_p;
  logic        inside_x;
  logic        x_pend;

  assign x_exp_new = d_cfg ? d_cfg_seq : d_seq_end;
  assign x_exp_set = (data_start & st_inst) | cfg_install;
  assign x_ra_set = cfg_rearm;
  assign x_set = c_cfg ? x_exp_set : x_ra_set;
  assign diff_l = c_cfg ? (c_cfg_seq - ls_exp) : (ls_ra - c_seq);
  assign diff_c = c_cfg ? (c_cfg_seq - d_car_exp) : (d_car_ra - c_seq);
  assign diff_n = c_cfg ? (c_cfg_seq - x_exp_new) : (d_cfg_seq - c_seq);
  assign diff_h = c_cfg ? (c_cfg_seq - look_context[170:139]) : (look_context[138:107] - c_seq);
  assign diff_s_cfg = c_cfg_seq - sram_exp;

  // only the sign and the low half are used, and the offset only for data beats
  always_comb begin
    diff_s = '0;
    for (int b = 0; b < 4; b++) begin
      diff_s[31] = diff_s[31] | (c_bank[b] & bank_behind[b]);
      diff_s[15:0] = diff_s[15:0] | ({16{c_bank[b]}} & bank_off[b]);
    end
    if (c_cfg) begin
      diff_s[31] = diff_s_cfg[31];
    end
  end
  assign diff_p = ({32{x_set}} & diff_n) | ({32{~x_set & use_ls}} & diff_l) | ({32{~x_set & ~use_ls}} & diff_c);
  assign diff_x = ({32{ls_load}} & diff_p) | ({32{~ls_load}} & diff_l);

  // The compares are selected as AND-OR terms, so that synthesis keeps one per source
  // instead of sharing one behind the select.
  logic eq_l;
  logic eq_c;
  logic eq_n;

  assign eq_l = (c_seq == ls_exp);
  assign eq_c = (c_seq == d_car_exp);
  assign eq_n = (c_seq == x_exp_new);
  assign eq_p = (x_exp_set & eq_n) | (~x_exp_set & use_ls & eq_l) | (~x_exp_set & ~use_ls & eq_c);
  assign eq_x = (ls_load & eq_p) | (~ls_load & eq_l);

  assign inside_l = in_range(ls_ra, c_seq, c_seq_end, c_wrap);
  assign inside_c = in_range(d_car_ra, c_seq, c_seq_end, c_wrap);
  assign inside_n = in_range(d_cfg_seq, c_seq, c_seq_end, c_wrap);
  assign inside_p = (x_set & inside_n) | (~x_set & use_ls & inside_l) | (~x_set & ~use_ls & inside_c);
  assign inside_x = (ls_load & inside_p) | (~ls_load & inside_l);
  assign x_pend = ls_load ? nx_pend : ls_pend;

  // Y is selected the same way, from results formed per source.
  logic [2:0] y_pick;
  logic       eq_h;
  logic       eq_s;
  logic       inside_h;
  logic       inside_s;
  logic       inside_y;

  assign y_pick[0] = y_from_ls;
  assign y_pick[1] = ~y_from_ls & look_hit;
  assign y_pick[2] = ~y_from_ls & ~look_hit;
  assign eq_h = (c_seq == look_context[170:139]);
  assign eq_s = (c_seq == sram_exp);
  assign inside_h = in_range(look_context[138:107], c_seq, c_seq_end, c_wrap);
  assign inside_s = |(c_bank & bank_inside);
  assign diff_y = ({32{y_pick[0]}} & diff_l) | ({32{y_pick[1]}} & diff_h) | ({32{y_pick[2]}} & diff_s);
  assign eq_y = (y_pick[0] & eq_l) | (y_pick[1] & eq_h) | (y_pick[2] & eq_s);
  assign inside_y = (y_pick[0] & inside_l) | (y_pick[1] & inside_h) | (y_pick[2] & inside_s);

  trs_clock_gate d_gate (.clk(clk), .en(load_d & c_valid), .test_en(scan_en), .gclk(d_gclk));

  always_ff @(posedge d_gclk) begin
    d_first <= c_first;
    d_last <= c_last;
    d_cfg <= c_cfg;
    d_flow <= c_flow;
    d_len <= c_len;
    d_offset <= c_offset;
    d_bytes <= c_bytes;
    d_seq_end <= c_seq_end;
    d_op <= c_op;
    d_cfg_seq <= c_cfg_seq;
    d_cfg_rec_seq <= c_cfg_rec_seq;
    d_seq_eq <= sel_x ? eq_x : eq_y;
    d_seq_behind <= sel_x ? diff_x[31] : diff_y[31];
    d_off <= sel_x ? diff_x[15:0] : diff_y[15:0];
    d_ra_inside <= sel_x ? inside_x : inside_y;
    d_car_exp <= y_context[170:139];
    d_car_ra <= y_context[138:107];
    d_car_lane <= look_hit ? look_context[1:0] : sram_context[1:0];
    d_car_rec_seq <= look_hit ? look_context[106:43] : sram_context[106:43];
    d_rearm_flag <= c_first & ~c_cfg & ((inside_x & x_pend) | (inside_y & y_context[171]));
  end

  // PASS CONTROL
  // A beat that may need a second pass holds the loop stage; the pass after the last
  // active one is idle and lets the beat go.
  assign pass_active = d_valid & (d_firstpass | ls_again);
  assign hold_replay = d_valid & (scan_multi | d_rearm_flag) & (d_firstpass | ls_again);
  assign ls_load = pass_active & ~hold_out;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d_firstpass <= 1'b0;
    end else if (front_move) begin
      d_firstpass <= c_valid;
    end else if (ls_load) begin
      d_firstpass <= 1'b0;
    end
  end

  // The select between the loop register and the carried context is kept in a flop of
  // its own, set when the pass or an empty stage is the source, for the compares
  // against the pass.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      use_ls <= 1'b1;
    end else if (front_move) begin
      use_ls <= ~c_valid | sel_x;
    end else if (ls_load) begin
      use_ls <= 1'b1;
    end
  end

  // MERGED STATE AT THE LOOP INPUT
  // The loop starts from registers. Their source (this pass, the loop register or the
  // context from the TCP check) is picked ahead of the edge, so that the merge select
  // sits behind the loop and not in front of it.
  logic        dc_start;
  logic        st_restart;
  logic        st_gclk;

  assign dc_start = d_first & d_firstpass;
  assign st_from_check = front_move & c_valid & ~sel_x;
  assign st_from_pass = ls_load & (~front_move | ~c_valid | sel_x);
  assign st_restart = front_move & c_valid & c_first;

  trs_clock_gate st_gate (.clk(clk), .en(front_move | ls_load), .test_en(scan_en), .gclk(st_gclk));

  // The loop results come last in the cycle, so every select here is one AND-OR level.
  // The selects of st_left, st_tot, st_hdr and st_lenhi are formed in the scanner beside
  // the loop logic, because a select across the unit boundary is mapped as separate
  // levels after the scanner's own output merge.
  logic        st_take_progress;
  logic        st_keep_progress;

  assign st_take_pass = st_from_pass & ~cfg_install;
  assign st_keep = ~st_from_check & ~st_from_pass;
  assign st_take_progress = ~st_restart & ls_load;
  assign st_keep_progress = ~st_restart & ~ls_load;

  assign ck_left = y_context[42:28];
  assign ck_tot = y_context[27:13];
  assign ck_hdr = y_context[12:10];
  assign ck_lenhi = y_context[9:2];

  // st_left and st_hdr go to the scanner only. This unit reads copies loaded with the same
  // values, so that the registers that start the scanner's loop carry no other load.
  always_ff @(posedge st_gclk) begin
    st_left <= left_next;
    open_left <= left_next;
    st_tot <= tot_next;
    st_hdr <= hdr_next;
    open_hdr <= hdr_next;
    st_lenhi <= lenhi_next;
    st_inst <= (st_from_check & y_context[173]) | (st_from_pass & ls_in_inst) | (st_keep & ls_inst);
    st_oos <= (st_from_check & y_context[172]) | (st_from_pass & ls_in_oos) | (st_keep & ls_oos);
    st_pend <= (st_from_check & y_context[171]) | (st_from_pass & ls_in_pend) | (st_keep & ls_pend);
    st_exp <= ({32{st_from_check}} & y_context[170:139]) | ({32{st_from_pass}} & ls_in_exp) | ({32{st_keep}} & ls_exp);
    st_ra <= ({32{st_from_check}} & y_context[138:107]) | ({32{st_from_pass}} & ls_in_ra) | ({32{st_keep}} & ls_ra);
    // segment progress starts afresh with every segment
    st_raw <= (st_take_progress & nx_raw) | (st_keep_progress & ls_raw);
    st_pre <= (st_take_progress & nx_pre) | (st_keep_progress & ls_pre);
    st_fresh <= (st_take_progress & nx_fresh) | (st_keep_progress & ls_fresh);
    st_fopen <= (st_take_progress & nx_fopen) | (st_keep_progress & ls_fopen);
    st_rreason <= ({2{st_take_progress}} & nx_rreason) | ({2{st_keep_progress}} & ls_rreason);
    st_unit <= ({16{st_take_progress}} & nx_unit) | ({16{st_keep_progress}} & ls_unit);
    st_start <= ({5{st_take_progress}} & nx_start) | ({5{st_keep_progress}} & ls_start);
  end

  // SEGMENT CLASS
  logic        seq_eq;
  logic        seq_behind;
  logic        ra_inside;
  logic        ra_passed;
  logic        open_record;
  logic        cfg_start;

  assign seq_eq = d_seq_eq;
  assign seq_behind = d_seq_behind;
  assign ra_inside = d_ra_inside;
  assign ra_passed = seq_behind;
  assign open_record = ~st_oos & ((open_hdr != 3'd0) | (open_left != 16'd0));
  assign data_start = dc_start & ~d_cfg;
  assign cfg_start = dc_start & d_cfg;
  assign dc_off = d_off;

  always_comb begin
    dc_rawseg = 1'b0;
    dc_rreason = 2'd0;
    dc_rearm = 1'b0;
    dc_abort = 1'b0;
    dc_abreason = 2'd0;
    if (data_start) begin
      if (!st_inst) begin
        dc_rawseg = 1'b1;
        dc_rreason = 2'd1;
      end else if (!st_oos) begin
        if (!seq_eq) begin
          dc_rawseg = 1'b1;
          dc_abort = open_record;
          dc_abreason = 2'd1;
        end
      end else if (st_pend && ra_inside) begin
        dc_rearm = 1'b1;
      end else if (st_pend && ra_passed) begin
        dc_rawseg = 1'b1;
        dc_rreason = 2'd2;
      end else begin
        dc_rawseg = 1'b1;
      end
    end
    if (cfg_start && d_op == 2'd2 && st_inst) begin
      dc_abort = open_record;
      dc_abreason = 2'd3;
    end
  end

  // SEQ-SIDE NEXT STATE AND CONFIGURATION RESULTS

  always_comb begin
    nx_inst = st_inst;
    nx_oos_base = st_oos;
    nx_pend = st_pend;
    nx_exp = st_exp;
    nx_ra = st_ra;
    cfg_result = 2'd0;
    cfg_install = 1'b0;
    cfg_rearm = 1'b0;
    if (data_start && st_inst) begin
      nx_exp = d_seq_end;
      if (!st_oos) begin
        nx_oos_base = ~seq_eq;
      end else if (st_pend && ra_inside) begin
        nx_oos_base = 1'b0;
        nx_pend = 1'b0;
      end else if (st_pend && ra_passed) begin
        nx_pend = 1'b0;
      end
    end
    if (cfg_start) begin
      case (d_op)
        2'd1: begin
          if (st_inst) begin
            cfg_result = 2'd1;
          end else begin
            cfg_install = 1'b1;
            nx_inst = 1'b1;
            nx_oos_base = 1'b0;
            nx_pend = 1'b0;
            nx_exp = d_cfg_seq;
          end
        end
        2'd2: begin
          if (st_inst) begin
            nx_inst = 1'b0;
          end else begin
            cfg_result = 2'd2;
          end
        end
        2'd3: begin
          if (!st_inst) begin
            cfg_result = 2'd2;
          end else if (!st_oos || seq_behind) begin
            cfg_result = 2'd1;
          end else begin
            cfg_rearm = 1'b1;
            nx_pend = 1'b1;
            nx_ra = d_cfg_seq;
          end
        end
        default: cfg_result = 2'd3;
      endcase
    end
  end

  // LOOP REGISTER UPDATE
  logic ls_gclk;
  logic e_gclk;

  trs_clock_gate ls_gate (.clk(clk), .en(ls_load), .test_en(scan_en), .gclk(ls_gclk));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ls_valid <= 1'b0;
      ls_again <= 1'b0;
    end else if (ls_load) begin
      ls_valid <= 1'b1;
      ls_again <= nx_again;
    end
  end

  assign ls_in_inst = nx_inst;
  assign ls_in_oos = nx_oos_base | scan_bad;
  assign ls_in_pend = nx_pend;
  assign ls_in_exp = nx_exp;
  assign ls_in_ra = nx_ra;
  assign ls_in_left = cfg_install ? 16'd0 : nx_left;
  assign ls_in_tot = nx_tot;
  assign ls_in_hdr = cfg_install ? 3'd0 : nx_hdr;
  assign ls_in_lenhi = nx_lenhi;

  always_ff @(posedge ls_gclk) begin
    ls_flow <= d_flow;
    ls_inst <= ls_in_inst;
    ls_oos <= ls_in_oos;
    ls_pend <= ls_in_pend;
    ls_exp <= ls_in_exp;
    ls_ra <= ls_in_ra;
    ls_left <= ls_in_left;
    ls_tot <= ls_in_tot;
    ls_hdr <= ls_in_hdr;
    ls_lenhi <= ls_in_lenhi;
    ls_raw <= nx_raw;
    ls_pre <= nx_pre;
    ls_fresh <= nx_fresh;
    ls_fopen <= nx_fopen;
    ls_rreason <= nx_rreason;
    ls_unit <= nx_unit;
    ls_start <= nx_start;
    ls_store <= dc_start ? (d_cfg | st_inst) : ls_store;
  end

  // side information of the pass for steer
  trs_clock_gate e_gate (.clk(clk), .en(ls_load), .test_en(scan_en), .gclk(e_gclk));

  always_ff @(posedge e_gclk) begin
    e_car_lane <= d_car_lane;
    e_car_rec_seq <= d_car_rec_seq;
    e_cfg_op <= d_op;
    e_cfg_result <= cfg_result;
    e_cfg_exp <= nx_inst ? nx_exp : 32'd0;
    e_set_rec_seq <= cfg_install | cfg_rearm;
    e_cfg_rec_seq <= d_cfg_rec_seq;
  end

  assign e_again = ls_again;
  assign e_store = ls_store;
  assign e_context = ls_context;

  // loop register copies
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (open_left == st_left && open_hdr == st_hdr);
    end
  end

endmodule

// Record boundary scanner: header tables per beat and the boundary loop.
module trs_scanner (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  // BEAT AND STAGE LOADS
  input  logic [255:0]   beat_data,
  input  logic [5:0]     beat_bytes,
  input  logic           beat_last,
  input  logic           load_a,
  input  logic           load_b,
  input  logic           load_c,
  input  logic           load_d,
  input  logic           load_e,
  output logic           scan_multi,
  // LOOP STAGE
  input  logic           pass_active,
  input  logic           d_cfg,
  input  logic [9:0]     d_flow,
  input  logic [15:0]    d_len,
  input  logic [15:0]    d_offset,
  input  logic [5:0]     d_bytes,
  input  logic           d_last,
  input  logic [15:0]    st_left,
  input  logic [14:0]    st_tot,
  input  logic [2:0]     st_hdr,
  input  logic [7:0]     st_lenhi,
  input  logic           st_raw,
  input  logic           st_pre,
  input  logic           st_fresh,
  input  logic           st_fopen,
  input  logic [1:0]     st_rreason,
  input  logic [15:0]    st_unit,       // raw unit: start offset in the segment; prefix: its length
  input  logic [4:0]     st_start,
  input  logic           dc_rawseg,
  input  logic [1:0]     dc_rreason,
  input  logic           dc_rearm,
  input  logic [15:0]    dc_off,
  input  logic           dc_abort,
  input  logic [1:0]     dc_abreason,
  output logic [15:0]    nx_left,
  output logic [14:0]    nx_tot,
  output logic [2:0]     nx_hdr,
  output logic [7:0]     nx_lenhi,
  output logic           nx_raw,
  output logic           nx_pre,
  output logic           nx_fresh,
  output logic           nx_fopen,
  output logic [1:0]     nx_rreason,
  output logic [15:0]    nx_unit,
  output logic [4:0]     nx_start,
  output logic           nx_again,
  output logic           scan_bad,
  // LOOP REGISTER SOURCES
  input  logic           st_from_check,
  input  logic           st_from_pass,
  input  logic           st_take_pass,
  input  logic           st_keep,
  input  logic [14:0]    ck_left,
  input  logic [14:0]    ck_tot,
  input  logic [2:0]     ck_hdr,
  input  logic [7:0]     ck_lenhi,
  input  logic [15:0]    ls_left,
  input  logic [14:0]    ls_tot,
  input  logic [2:0]     ls_hdr,
  input  logic [7:0]     ls_lenhi,
  output logic [15:0]    left_next,
  output logic [14:0]    tot_next,
  output logic [2:0]     hdr_next,
  output logic [7:0]     lenhi_next,
  // PASS RESULT
  output logic           e_valid,
  output logic           e_cfg,
  output logic           e_last,
  output logic [9:0]     e_flow,
  output logic [255:0]   e_data,
  output logic           e_ab_valid,
  output logic [1:0]     e_ab_reason,
  output logic [15:0]    e_ab_len,
  output logic           e_ab_sof,
  output logic [2:0]     e_pc_valid,
  output logic [14:0]    e_pc_first,    // slot s at [s*5 +: 5]
  output logic [17:0]    e_pc_end,      // slot s at [s*6 +: 6], exclusive
  output logic [2:0]     e_pc_sor,
  output logic [2:0]     e_pc_eor,
  output logic [2:0]     e_pc_eof,
  output logic [2:0]     e_pc_sof,
  output logic [2:0]     e_pc_raw,
  output logic [47:0]    e_pc_len,      // slot s at [s*16 +: 16], with eor
  output logic [5:0]     e_pc_reason    // slot s at [s*2 +: 2], with eor
);

  // UNIT RESET
  // The unit registers its own copy of the domain reset, so that no reset net
  // spans the block and every unit leaves reset in the same cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // HEADER ENTRY KINDS
  localparam logic [1:0] PART = 2'd0;
  localparam logic [1:0] BAD = 2'd1;
  localparam logic [1:0] ENDS = 2'd2;
  localparam logic [1:0] SPANS = 2'd3;

  // BEAT PIPELINE
  logic [255:0] a_data;
  logic [5:0]   a_bytes;
  logic         a_last;
  logic [255:0] b_data;
  logic [5:0]   b_bytes;
  logic         b_last;
  logic [255:0] c_data;
  logic [5:0]   c_bytes;
  logic [255:0] d_data;
  logic         a_gclk;
  logic         b_gclk;
  logic         c_gclk;
  logic         d_gclk;

  trs_clock_gate a_gate (.clk(clk), .en(load_a), .test_en(scan_en), .gclk(a_gclk));
  trs_clock_gate b_gate (.clk(clk), .en(load_b), .test_en(scan_en), .gclk(b_gclk));
  trs_clock_gate c_gate (.clk(clk), .en(load_c), .test_en(scan_en), .gclk(c_gclk));
  trs_clock_gate d_gate (.clk(clk), .en(load_d), .test_en(scan_en), .gclk(d_gclk));

  always_ff @(posedge a_gclk) begin
    a_data <= beat_data;
    a_bytes <= beat_bytes;
    a_last <= beat_last;
  end

  always_ff @(posedge b_gclk) begin
    b_data <= a_data;
    b_bytes <= a_bytes;
    b_last <= a_last;
  end

  // HEADER TABLE
  // Entry t describes a header starting at beat offset t - 4. Entries 0 to 3 continue a
  // header whose first 4 to 1 bytes came earlier; entry 0 assumes a zero length high
  // byte. Bytes before the beat were checked when they passed.
  // Bit 32 tells that a record ending in the beat ends exactly at its last byte. It is
  // compared against the length from the beat, not against the computed stop, so that it
  // adds no depth to the table.
  function automatic logic [32:0] header_entry(input logic [255:0] data, input logic [5:0] bytes, input int start);
    logic [7:0]  hb [5];
    logic [4:0]  have;
    logic        bad;
    logic [15:0] length;
    logic [16:0] stop;
    logic [16:0] left;
    logic [5:0]  seen;
    logic [1:0]  kind;
    logic [14:0] value;
    int          target;
    logic        at_end;
    for (int p = 0; p < 5; p++) begin
      if (start + p < 0 || start + p > 31) begin
        hb[p] = 8'd0;
      end else begin
        hb[p] = data[(start+p)*8 +: 8];
      end
      have[p] = (start + p < 0) || (start + p < int'(bytes));
    end
    length = {hb[3], hb[4]};
    bad = 1'b0;
    if (start >= 0 && have[0] && (hb[0] < 8'd20 || hb[0] > 8'd24)) begin
      bad = 1'b1;
    end
    if (start + 1 >= 0 && have[1] && hb[1] != 8'd3) begin
      bad = 1'b1;
    end
    if (start + 2 >= 0 && have[2] && hb[2] != 8'd3) begin
      bad = 1'b1;
    end
    // Byte 3 is judged on its own, so a header whose byte 3 ends the beat fails there.
    if (start + 3 >= 0 && have[3] && hb[3] > 8'h48) begin
      bad = 1'b1;
    end
    if (have[4] && length > 16'd18432) begin
      bad = 1'b1;
    end
    stop = 17'(start + 5) + {1'b0, length};
    left = stop - {11'd0, bytes};
    seen = 6'(int'(bytes) - start);
    if (bad) begin
      kind = BAD;
      value = '0;
    end else if (!have[4]) begin
      kind = PART;
      value = {4'd0, seen[2:0], hb[3]};
    end else if (stop <= {11'd0, bytes}) begin
      kind = ENDS;
      value = {9'd0, stop[5:0]};
    end else begin
      kind = SPANS;
      value = left[14:0];
    end
    target = int'(bytes) - start - 5;
    at_end = (target >= 0) && (length == 16'(target));
    return {at_end, kind, value, length[14:0] + 15'd5};
  endfunction

  // pair check: a record that ends in the beat followed by another that ends
  logic [31:0]  b_ends_inside;
  logic [31:0]  b_closes;
  logic [159:0] b_stop;
  logic [31:0]  p_ends_inside;
  logic [31:0]  p_closes;
  logic [159:0] p_stop;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [32:0] entry;
      entry = header_entry(b_data, b_bytes, i);
      b_ends_inside[i] = (i < int'(b_bytes)) && (entry[31:30] == ENDS) && (entry[20:15] < b_bytes);
      b_closes[i] = (i < int'(b_bytes)) && ((entry[31:30] == ENDS) || (entry[31:30] == BAD && b_last));
      b_stop[i*5 +: 5] = entry[19:15];
    end
  end

  always_ff @(posedge c_gclk) begin
    c_data <= b_data;
    c_bytes <= b_bytes;
    p_ends_inside <= b_ends_inside;
    p_closes <= b_closes;
    p_stop <= b_stop;
  end

  logic        c_multi;
  logic [32:0] c_table [36];

  always_comb begin
    c_multi = 1'b0;
    for (int i = 0; i < 32; i++) begin
      c_multi = c_multi | (p_ends_inside[i] & p_closes[p_stop[i*5 +: 5]]);
    end
    for (int t = 0; t < 36; t++) begin
      c_table[t] = header_entry(c_data, c_bytes, t - 4);
    end
  end

  logic [32:0] table_q [36];

  always_ff @(posedge d_gclk) begin
    d_data <= c_data;
    scan_multi <= c_multi;
    for (int t = 0; t < 36; t++) begin
      table_q[t] <= c_table[t];
    end
  end

  // LOOP
  logic [5:0]  n;
  logic [4:0]  s;
  logic        enter_cont;
  logic [15:0] left_rest;
  logic [32:0] x_entry;
  logic        hi_path;
  logic [15:0] hi_length;
  logic        hi_bad;
  logic [15:0] hi_left;
  logic [14:0] hi_tot;
  logic [4:0]  h1;
  logic [32:0] b_entry;
  logic [4:0]  h2;
  logic [32:0] c_entry;
  logic [14:0] ab_carried;
  logic [15:0] seg_rest;
  logic [10:0] seg_rest_hi_less;

  assign n = d_bytes;
  assign s = st_start;
  assign enter_cont = (st_left >= {10'd0, n});
  assign left_rest = st_left - {10'd0, n};
  assign hi_path = (st_hdr == 3'd4) & (st_lenhi != 8'd0);
  assign hi_length = {st_lenhi, d_data[7:0]};
  assign hi_bad = hi_length > 16'd18432;
  assign hi_left = hi_length + 16'd1 - {10'd0, n};
  assign hi_tot = hi_length[14:0] + 15'd5;
  assign ab_carried = (st_hdr != 3'd0) ? {12'd0, st_hdr} : (st_tot - st_left[14:0]);
  assign seg_rest = d_len - d_offset;
  assign seg_rest_hi_less = seg_rest[15:5] - 11'd1;

  // Bytes of the segment from a header in this beat on. Only the low five bits are
  // subtracted in the loop, and the borrow picks the upper part formed ahead.
  function automatic logic [15:0] rest_from(input logic [15:0] rest, input logic [10:0] hi_less, input logic [4:0] start);
    logic [5:0] low;
    low = {1'b0, rest[4:0]} - {1'b0, start};
    return {low[5] ? hi_less : rest[15:5], low[4:0]};
  endfunction

  always_comb begin
    case (st_hdr)
      3'd1: x_entry = table_q[3];
      3'd2: x_entry = table_q[2];
      3'd3: x_entry = table_q[1];
      default: x_entry = table_q[0];
    endcase
  end

  assign h1 = (st_hdr == 3'd0) ? st_left[4:0] : x_entry[19:15];

  // The two header selects are one-hot AND-OR trees over the 32 entries. Their select
  // lines come from decoded stops, so neither waits for an encoded offset.
  logic [31:0] left_hot;
  logic [31:0] x_hot [4];
  logic [31:0] stop_hot [32];
  logic [31:0] h1_hot;
  logic [31:0] h2_hot;
  logic [2:0]  next_flags [32];
  logic [31:0] entry_part;
  logic [31:0] entry_bad;
  logic [31:0] entry_spans;
  logic [31:0] entry_ends;
  logic [31:0] entry_chain;
  logic [31:0] next_part;
  logic [31:0] next_bad;
  logic [31:0] next_spans;
  logic [31:0] next_ends;
  logic [31:0] next_again;
  logic [31:0] next_closes;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      left_hot[i] = st_left[4:0] == i[4:0];
      for (int k = 0; k < 4; k++) begin
        x_hot[k][i] = table_q[k][19:15] == i[4:0];
      end
      for (int j = 0; j < 32; j++) begin
        stop_hot[j][i] = table_q[j+4][19:15] == i[4:0];
      end
    end
    h1_hot = ({32{st_hdr == 3'd0}} & left_hot) | ({32{st_hdr == 3'd1}} & x_hot[3]) | ({32{st_hdr == 3'd2}} & x_hot[2]) | ({32{st_hdr == 3'd3}} & x_hot[1]) | ({32{st_hdr[2]}} & x_hot[0]);
    h2_hot = '0;
    for (int j = 0; j < 32; j++) begin
      if (h1_hot[j]) begin
        h2_hot = h2_hot | stop_hot[j];
      end
    end
    // kind and end flag of the header after each entry's record, so that the pass
    // decisions take the second header's kind in one select, beside the first's
    for (int j = 0; j < 32; j++) begin
      next_flags[j] = '0;
      for (int i = 0; i < 32; i++) begin
        if (stop_hot[j][i]) begin
          next_flags[j] = next_flags[j] | table_q[i+4][32:30];
        end
      end
    end
    // kinds of each entry and of the header after it, as vectors over the entries
    for (int j = 0; j < 32; j++) begin
      entry_part[j] = table_q[j+4][31:30] == PART;
      entry_bad[j] = table_q[j+4][31:30] == BAD;
      entry_spans[j] = table_q[j+4][31:30] == SPANS;
      entry_ends[j] = table_q[j+4][31:30] == ENDS;
      entry_chain[j] = entry_ends[j] & ~table_q[j+4][32];
      next_part[j] = next_flags[j][1:0] == PART;
      next_bad[j] = next_flags[j][1:0] == BAD;
      next_spans[j] = next_flags[j][1:0] == SPANS;
      next_ends[j] = next_flags[j][1:0] == ENDS;
      next_again[j] = next_ends[j] & ~next_flags[j][2];
      next_closes[j] = next_ends[j] | (next_bad[j] & d_last);
    end
    b_entry = '0;
    c_entry = '0;
    for (int i = 0; i < 32; i++) begin
      if (h1_hot[i]) begin
        b_entry = b_entry | table_q[i+4];
      end
      if (h2_hot[i]) begin
        c_entry = c_entry | table_q[i+4];
      end
    end
  end

  assign h2 = b_entry[19:15];

  // Bytes of the segment from the second header on. The low part is formed ahead for
  // the stop of every entry and taken by the one-hot first header.
  logic [4:0]  rest_low [32];
  logic [31:0] rest_borrow;
  logic [4:0]  rest_second_low;
  logic        rest_second_borrow;
  logic [15:0] rest_second;

  always_comb begin
    rest_second_low = '0;
    for (int j = 0; j < 32; j++) begin
      logic [5:0] low;
      low = {1'b0, seg_rest[4:0]} - {1'b0, table_q[j+4][19:15]};
      rest_low[j] = low[4:0];
      rest_borrow[j] = low[5];
      rest_second_low = rest_second_low | ({5{h1_hot[j]}} & rest_low[j]);
    end
    rest_second_borrow = |(h1_hot & rest_borrow);
    rest_second = {rest_second_borrow ? seg_rest_hi_less : seg_rest[15:5], rest_second_low};
  end

  // pieces of the pass
  logic [2:0]  pc_valid;
  logic [4:0]  pc_first [3];
  logic [5:0]  pc_end [3];
  logic [2:0]  pc_sor;
  logic [2:0]  pc_eor;
  logic [2:0]  pc_sof;
  logic [2:0]  pc_raw;
  logic [15:0] pc_len [3];
  logic [1:0]  pc_reason [3];
  logic        ab_valid;
  logic [1:0]  ab_reason;
  logic [15:0] ab_len;
  logic        new_header;
  logic        first_closes;
  logic [31:0] link_stop;
  logic [31:0] link_second;
  logic        first_ends;
  logic        ends_c;
  logic        again_b;
  logic        again_c;
  logic        second;
  logic        part_b;
  logic        part_c;
  logic        bad_b;
  logic        bad_c;
  logic        spans_b;
  logic        spans_c;

  always_comb begin
    pc_valid = '0;
    pc_sor = '0;
    pc_eor = '0;
    pc_sof = '0;
    pc_raw = '0;
    for (int p = 0; p < 3; p++) begin
      pc_first[p] = '0;
      pc_end[p] = n;
      pc_len[p] = '0;
      pc_reason[p] = '0;
    end
    ab_valid = 1'b0;
    ab_reason = dc_abreason;
    ab_len = {1'b0, ab_carried};
    new_header = 1'b0;
    scan_bad = 1'b0;
    nx_left = st_left;
    nx_tot = st_tot;
    nx_hdr = st_hdr;
    nx_lenhi = st_lenhi;
    nx_raw = st_raw;
    nx_pre = st_pre;
    nx_fresh = st_fresh;
    nx_rreason = st_rreason;
    nx_unit = st_unit;
    nx_start = 5'd0;
    nx_again = 1'b0;
    nx_fopen = 1'b0;

    if (d_cfg) begin
      ab_valid = dc_abort;
    end else if (dc_rawseg) begin
      // whole segment as one pass-through unit, after the abort of an open record
      ab_valid = dc_abort;
      pc_valid[0] = 1'b1;
      pc_sor[0] = 1'b1;
      pc_sof[0] = 1'b1;
      pc_raw[0] = 1'b1;
      pc_eor[0] = d_last;
      pc_len[0] = d_len;
      pc_reason[0] = dc_rreason;
      nx_raw = 1'b1;
      nx_rreason = dc_rreason;
      nx_unit = 16'd0;
    end else if (dc_rearm) begin
      // this pass only sets the restart point; the next pass emits the bytes
      nx_raw = 1'b0;
      nx_pre = (dc_off != 16'd0);
      nx_left = dc_off;
      nx_hdr = 3'd0;
      nx_fresh = 1'b1;
      nx_rreason = 2'd0;
      nx_unit = dc_off;
      nx_again = 1'b1;
    end else if (st_raw) begin
      pc_valid[0] = 1'b1;
      pc_raw[0] = 1'b1;
      pc_eor[0] = d_last;
      pc_len[0] = d_len - st_unit;
      pc_reason[0] = st_rreason;
    end else begin
      nx_fresh = 1'b0;
      // ENTRY: CONTINUATION OF THE CURRENT RECORD OR UNIT
      if (st_hdr == 3'd0) begin
        pc_first[0] = s;
        pc_raw[0] = st_pre;
        pc_sor[0] = st_fresh;
        pc_sof[0] = st_fresh | ~st_fopen;
        pc_len[0] = st_pre ? st_unit : {1'b0, st_tot};
        pc_reason[0] = st_pre ? st_rreason : 2'd0;
        if (enter_cont) begin
          pc_valid[0] = 1'b1;
          pc_eor[0] = (st_left == {10'd0, n});
          nx_fopen = ~pc_eor[0];
          nx_left = left_rest;
          nx_pre = st_pre & (left_rest != 16'd0);
        end else begin
          pc_valid[0] = (st_left[4:0] != s);
          pc_end[0] = {1'b0, st_left[4:0]};
          pc_eor[0] = pc_valid[0];
          nx_pre = 1'b0;
        end
      end else if (hi_path || x_entry[31:30] == BAD) begin
        // A header that began earlier fails here: its record is aborted and the
        // beat from its first byte on is a pass-through unit.
        ab_valid = 1'b1;
        ab_reason = 2'd2;
        ab_len = {13'd0, st_hdr};
        pc_valid[0] = 1'b1;
        pc_sor[0] = 1'b1;
        pc_sof[0] = 1'b1;
        pc_raw[0] = 1'b1;
        pc_eor[0] = d_last;
        pc_len[0] = seg_rest;
        pc_reason[0] = 2'd3;
        scan_bad = 1'b1;
        nx_raw = 1'b1;
        nx_rreason = 2'd3;
        nx_unit = d_offset;
        if (hi_path && !hi_bad) begin
          ab_valid = 1'b0;
          pc_sor[0] = 1'b0;
          pc_sof[0] = ~st_fopen;
          pc_raw[0] = 1'b0;
          pc_eor[0] = 1'b0;
          pc_len[0] = '0;
          pc_reason[0] = 2'd0;
          scan_bad = 1'b0;
          nx_raw = 1'b0;
          nx_rreason = st_rreason;
          nx_unit = st_unit;
          nx_hdr = 3'd0;
          nx_left = hi_left;
          nx_tot = hi_tot;
          nx_fopen = 1'b1;
        end
      end else begin
        pc_valid[0] = 1'b1;
        pc_sof[0] = ~st_fopen;
        if (x_entry[31:30] == PART) begin
          nx_hdr = x_entry[25:23];
          nx_lenhi = x_entry[22:15];
          nx_fopen = 1'b1;
        end else if (x_entry[31:30] == SPANS) begin
          nx_hdr = 3'd0;
          nx_left = {1'b0, x_entry[29:15]};
          nx_tot = x_entry[14:0];
          nx_fopen = 1'b1;
        end else begin
          pc_end[0] = x_entry[20:15];
          pc_eor[0] = 1'b1;
          pc_len[0] = {1'b0, x_entry[14:0]};
          nx_hdr = 3'd0;
          nx_left = 16'd0;
        end
      end

      // FIRST NEW HEADER
      // Both cases exclude the bad-header branch above, so its flags are not waited for.
      new_header = (st_hdr == 3'd0 && !enter_cont) || (st_hdr != 3'd0 && !hi_path && x_entry[31:30] == ENDS && !x_entry[32]);
    end

    // NEW HEADERS
    // The cases of the two new headers are merged as parallel terms rather than nested
    // selects. Each case is formed per entry ahead of the header select, so that it
    // comes out of the select ready to gate the entries taken late in the pass.

    // Under a new header the current record closes in this pass unless it ends exactly
    // at the start offset, which is known without the entry cases above.
    first_closes = (st_hdr != 3'd0) | (st_left[4:0] != s);
    link_stop = {32{first_closes}} & next_closes;
    link_second = entry_chain & ~link_stop;
    part_b = new_header & |(h1_hot & entry_part);
    bad_b = new_header & |(h1_hot & entry_bad);
    spans_b = new_header & |(h1_hot & entry_spans);
    first_ends = new_header & |(h1_hot & entry_ends);
    // three records would close in this pass: stop at the second header
    again_b = new_header & |(h1_hot & entry_chain & link_stop);
    second = new_header & |(h1_hot & link_second);
    part_c = new_header & |(h1_hot & link_second & next_part);
    bad_c = new_header & |(h1_hot & link_second & next_bad);
    spans_c = new_header & |(h1_hot & link_second & next_spans);
    ends_c = new_header & |(h1_hot & link_second & next_ends);
    again_c = new_header & |(h1_hot & link_second & next_again);

    if (new_header) begin
      nx_left = ({16{spans_b}} & {1'b0, b_entry[29:15]}) | ({16{again_b}} & {11'd0, h2}) | ({16{spans_c}} & {1'b0, c_entry[29:15]}) | ({16{again_c}} & {10'd0, c_entry[20:15]});
      nx_hdr = ({3{part_b}} & b_entry[25:23]) | ({3{part_c}} & c_entry[25:23]);
    end
    if (spans_b | spans_c) begin
      nx_tot = ({15{spans_b}} & b_entry[14:0]) | ({15{spans_c}} & c_entry[14:0]);
    end
    if (part_b | part_c) begin
      nx_lenhi = ({8{part_b}} & b_entry[22:15]) | ({8{part_c}} & c_entry[22:15]);
    end
    if (bad_b | bad_c) begin
      nx_rreason = 2'd3;
      nx_unit = {d_offset[15:5], bad_b ? h1 : h2};
    end
    nx_fopen = nx_fopen | part_b | spans_b | part_c | spans_c;
    nx_raw = nx_raw | bad_b | bad_c;
    scan_bad = scan_bad | bad_b | bad_c;
    nx_start = ({5{again_b}} & h2) | ({5{again_c}} & c_entry[19:15]);
    nx_again = nx_again | again_b | again_c;

    // pieces of the new headers
    pc_valid[1] = new_header;
    pc_first[1] = {5{new_header}} & h1;
    pc_sor[1] = new_header;
    pc_sof[1] = new_header;
    pc_raw[1] = bad_b;
    pc_eor[1] = (bad_b & d_last) | first_ends;
    pc_len[1] = bad_b ? rest_from(seg_rest, seg_rest_hi_less, h1) : ({16{first_ends}} & {1'b0, b_entry[14:0]});
    pc_reason[1] = {2{bad_b}};
    pc_end[1] = first_ends ? b_entry[20:15] : n;
    pc_valid[2] = second;
    pc_first[2] = {5{second}} & h2;
    pc_sor[2] = second;
    pc_sof[2] = second;
    pc_raw[2] = bad_c;
    pc_eor[2] = (bad_c & d_last) | ends_c;
    pc_len[2] = bad_c ? rest_second : ({16{ends_c}} & {1'b0, c_entry[14:0]});
    pc_reason[2] = {2{bad_c}};
    pc_end[2] = ends_c ? c_entry[20:15] : n;
  end

  // LOOP REGISTER SELECTS
  // Formed here for the registers in trs_ctx_pipe, so that the pass results and the
  // select are mapped together.
  assign left_next = ({16{st_from_check}} & {1'b0, ck_left}) | ({16{st_take_pass}} & nx_left) | ({16{st_keep}} & ls_left);
  assign tot_next = ({15{st_from_check}} & ck_tot) | ({15{st_from_pass}} & nx_tot) | ({15{st_keep}} & ls_tot);
  assign hdr_next = ({3{st_from_check}} & ck_hdr) | ({3{st_take_pass}} & nx_hdr) | ({3{st_keep}} & ls_hdr);
  assign lenhi_next = ({8{st_from_check}} & ck_lenhi) | ({8{st_from_pass}} & nx_lenhi) | ({8{st_keep}} & ls_lenhi);

  // PASS RESULT REGISTER
  logic e_gclk;

  trs_clock_gate e_gate (.clk(clk), .en(load_e & pass_active), .test_en(scan_en), .gclk(e_gclk));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e_valid <= 1'b0;
    end else if (load_e) begin
      e_valid <= pass_active;
    end
  end

  always_ff @(posedge e_gclk) begin
    e_cfg <= d_cfg;
    e_last <= d_last;
    e_flow <= d_flow;
    e_data <= d_data;
    e_ab_valid <= ab_valid;
    e_ab_reason <= ab_reason;
    e_ab_len <= ab_len;
    e_ab_sof <= ~st_fopen;
    e_pc_valid <= pc_valid;
    e_pc_sor <= pc_sor;
    e_pc_eor <= pc_eor & pc_valid;
    e_pc_sof <= pc_sof;
    e_pc_raw <= pc_raw;
    for (int p = 0; p < 3; p++) begin
      e_pc_first[p*5 +: 5] <= pc_first[p];
      e_pc_end[p*6 +: 6] <= pc_end[p];
      e_pc_eof[p] <= (pc_eor[p] & pc_valid[p]) | (pc_end[p] == n && d_last);
      e_pc_len[p*16 +: 16] <= pc_len[p];
      e_pc_reason[p*2 +: 2] <= pc_reason[p];
    end
  end

endmodule

package trs_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import trs_ref_pkg::*;

  int fail_count = 0;
  int fail_limit = 1;

  function automatic void bench_fail(string message);
    if (fail_count < fail_limit + 4) begin
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    end
    fail_count++;
    if (fail_count >= fail_limit) begin
      $finish;
    end
  endfunction

  // RANDOM NUMBERS (xorshift64*, own state so that runs repeat exactly)
  class trs_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'd1;
      end
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int n);
      bit [63:0] r;
      if (n <= 1) begin
        return 0;
      end
      r = next();
      return int'(r[62:31] % 32'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function byte unsigned random_byte();
      bit [63:0] r;
      r = next();
      return r[40:33];
    endfunction
  endclass

  // SEGMENT BUILDERS
  function automatic trs_segment data_segment(bit [9:0] flow, bit [31:0] seq, const ref byte unsigned bytes[$],
                                              input trs_rng rng);
    trs_segment s;
    s = new();
    s.cfg = 1'b0;
    s.flow = flow;
    s.seq = seq;
    s.len = 16'(bytes.size());
    s.beats = (bytes.size() + BEAT_BYTES - 1) / BEAT_BYTES;
    s.gap = 0;
    s.dropped_low = 0;
    s.accepted = 1'b0;
    foreach (bytes[i]) begin
      s.data.push_back(bytes[i]);
    end
    while (s.data.size() < s.beats * BEAT_BYTES) begin
      s.data.push_back(rng.random_byte());
    end
    return s;
  endfunction

  function automatic trs_segment config_segment(bit [9:0] flow, byte unsigned opcode, bit [31:0] seq,
                                                bit [63:0] rec_seq, trs_rng rng, int beats = 1);
    trs_segment s;
    s = new();
    s.cfg = 1'b1;
    s.flow = flow;
    s.seq = rng.next();
    s.len = 16'(rng.range(1, 65535));
    s.beats = beats;
    s.gap = 0;
    s.dropped_low = 0;
    s.accepted = 1'b0;
    for (int i = 0; i < beats * BEAT_BYTES; i++) begin
      s.data.push_back(rng.random_byte());
    end
    s.data[0] = opcode;
    for (int i = 0; i < 4; i++) begin
      s.data[4 + i] = seq[8 * i +: 8];
    end
    for (int i = 0; i < 8; i++) begin
      s.data[8 + i] = rec_seq[8 * i +: 8];
    end
    return s;
  endfunction

  function automatic void push_header(ref byte unsigned bytes[$], input byte unsigned content_type, bit [15:0] version,
                                      bit [15:0] length);
    bytes.push_back(content_type);
    bytes.push_back(version[15:8]);
    bytes.push_back(version[7:0]);
    bytes.push_back(length[15:8]);
    bytes.push_back(length[7:0]);
  endfunction

  // FLOW SENDER: a TCP byte stream of TLS records
  class trs_sender;
    bit [9:0]       flow;
    bit [31:0]      seq;              // TCP sequence of stream[0]
    longint         position;         // stream offset of stream[0]
    byte unsigned   stream[$];
    longint         header_positions[$];
    bit [63:0]      header_records[$];
    bit [63:0]      next_record;
    int             body_min;
    int             body_max;
    int             long_percent;     // share of records drawn from long_min..long_max
    int             long_min;
    int             long_max;
    trs_rng         rng;

    function new(bit [9:0] flow_id, bit [31:0] start_seq, bit [63:0] first_record, trs_rng generator);
      flow = flow_id;
      seq = start_seq;
      position = 0;
      next_record = first_record;
      body_min = 59;
      body_max = 59;
      long_percent = 0;
      long_min = 59;
      long_max = 59;
      rng = generator;
    endfunction

    function void add_record(int body, byte unsigned content_type = 8'd23, bit [15:0] version = 16'h0303,
                             int length = -1);
      header_positions.push_back(position + stream.size());
      header_records.push_back(next_record);
      next_record++;
      push_header(stream, content_type, version, 16'((length < 0) ? body : length));
      for (int i = 0; i < body; i++) begin
        stream.push_back(rng.random_byte());
      end
    endfunction

    function void add_random_record();
      int body;
      if (long_percent > 0 && rng.chance(long_percent)) begin
        body = rng.range(long_min, long_max);
      end else begin
        body = rng.range(body_min, body_max);
      end
      add_record(body, byte'(rng.range(20, 24)));
    endfunction

    function void ensure(int count);
      while (stream.size() < count) begin
        add_random_record();
      end
    endfunction

    function void drop(int count);
      ensure(count);
      for (int i = 0; i < count; i++) begin
        void'(stream.pop_front());
      end
      position += count;
      seq += 32'(count);
      while (header_positions.size() > 0 && header_positions[0] < position) begin
        void'(header_positions.pop_front());
        void'(header_records.pop_front());
      end
    endfunction

    function trs_segment take(int count);
      byte unsigned bytes[$];
      trs_segment s;
      ensure(count);
      for (int i = 0; i < count; i++) begin
        bytes.push_back(stream[i]);
      end
      s = data_segment(flow, seq, bytes, rng);
      drop(count);
      return s;
    endfunction

    // Bytes until the next record header, 0 when one starts at the front.
    function int to_next_header();
      if (header_positions.size() == 0) begin
        return stream.size();
      end
      return int'(header_positions[0] - position);
    endfunction

    // Header at least min_ahead bytes ahead: its sequence and record number.
    // Records are added until one starts that far ahead, because callers send data up to the
    // header without a check. Every record adds at least its 5-byte header, so the loop ends.
    function void header_ahead(int min_ahead, output bit [31:0] header_seq, output bit [63:0] record);
      while (header_positions.size() == 0 || header_positions[$] - position < min_ahead) begin
        add_random_record();
      end

      foreach (header_positions[i]) begin
        if (header_positions[i] - position >= min_ahead) begin
          header_seq = seq + 32'(header_positions[i] - position);
          record = header_records[i];
          return;
        end
      end
    endfunction
  endclass

  // OPEN UNIT ON ONE LANE AND FLOW
  class trs_lane_buffer;
    bit           open;
    int           sizes[$];
    byte unsigned bytes[$];
    bit           raw;
    bit [63:0]    rec_seq;

    function new();
      open = 1'b0;
    endfunction
  endclass

  // SCOREBOARD
  class trs_scoreboard;
    trs_model       model;
    int             epoch;
    int             desc_count;
    trs_lane_buffer buffers[int];
    trs_unit        outstanding[4][int];
    realtime        bogus_times[$];
    int             bogus_sent;
    int             words;
    int             units;
    int             completions;
    int             descriptors;
    int             lane_units[4];
    int             max_outstanding;
    int             start_lane[int];   // lane of each flow's latest lane_sor word
    int             record_lane[bit [63:0]];   // lane of each record, by its sequence

    function new();
      epoch = 0;
      words = 0;
      units = 0;
      completions = 0;
      descriptors = 0;
      max_outstanding = 0;
      foreach (lane_units[i]) lane_units[i] = 0;
      start_epoch();
    endfunction

    function void start_epoch();
      model = new();
      desc_count = 0;
      buffers.delete();
      foreach (outstanding[l]) outstanding[l].delete();
      bogus_times.delete();
      bogus_sent = 0;
      epoch++;
    endfunction

    function int in_flight();
      int total;
      total = 0;
      foreach (outstanding[l]) total += outstanding[l].num();
      return total;
    endfunction

    function int bogus_before(realtime limit);
      int count;
      count = 0;
      foreach (bogus_times[i]) begin
        if (bogus_times[i] <= limit) begin
          count++;
        end
      end
      return count;
    endfunction

    function void bogus(realtime now);
      bogus_times.push_back(now);
      bogus_sent++;
    endfunction

    // LANE WORDS
    function trs_unit word(int lane, bit [9:0] flow, int count, const ref byte unsigned data[16], input bit sor, bit eor,
                           bit raw, bit abort_flag, bit [63:0] rec_seq, bit [8:0] tag);
      trs_lane_buffer b;
      int key;
      key = lane * FLOW_COUNT + int'(flow);
      if (!buffers.exists(key)) begin
        buffers[key] = new();
      end
      b = buffers[key];
      words++;
      if (sor) begin
        start_lane[int'(flow)] = lane;
      end
      if (sor && !raw) begin
        record_lane[rec_seq] = lane;
      end
      if (count > WORD_BYTES) begin
        bench_fail($sformatf("lane %0d flow %0d: lane_bytes %0d above 16", lane, flow, count));
      end
      if (count == 0 && !(eor && abort_flag)) begin
        bench_fail($sformatf("lane %0d flow %0d: lane_bytes 0 on a word that is not an abort word", lane, flow));
      end
      if (abort_flag && !eor) begin
        bench_fail($sformatf("lane %0d flow %0d: lane_abort without lane_eor", lane, flow));
      end
      if (sor) begin
        if (b.open) begin
          bench_fail($sformatf("lane %0d flow %0d: lane_sor while a unit of the flow is open on the lane", lane, flow));
        end
        b.open = 1'b1;
        b.sizes.delete();
        b.bytes.delete();
        b.raw = raw;
        b.rec_seq = rec_seq;
      end else if (!b.open) begin
        bench_fail($sformatf("lane %0d flow %0d: word without lane_sor and no unit open (bytes %0d eor %0d raw %0d)",
                             lane, flow, count, eor, raw));
      end
      if (raw != b.raw) begin
        bench_fail($sformatf("lane %0d flow %0d: lane_raw changes inside a unit", lane, flow));
      end
      b.sizes.push_back(count);
      for (int i = 0; i < count && i < WORD_BYTES; i++) begin
        b.bytes.push_back(data[i]);
      end
      if (!eor) begin
        return null;
      end
      b.open = 1'b0;
      return finish_unit(lane, flow, b, abort_flag, tag);
    endfunction

    function trs_unit finish_unit(int lane, bit [9:0] flow, trs_lane_buffer b, bit abort_flag, bit [8:0] tag);
      trs_unit u;
      int sizes[$];
      if (model.tag_units[tag].size() == 0) begin
        bench_fail($sformatf("lane %0d flow %0d: lane_eor with tag %0d, which the model has not allocated to a unit (%0d bytes in %0d words, raw %0d abort %0d, rec_seq %0d; model flow state: %s)",
                             lane, flow, tag, b.bytes.size(), b.sizes.size(), b.raw, abort_flag, b.rec_seq,
                             model.flow_state(flow)));
        return null;
      end
      u = model.tag_units[tag][0];
      if (u.flow != flow) begin
        bench_fail($sformatf("lane %0d: tag %0d ends a unit of flow %0d, model expects %s", lane, tag, flow,
                             u.describe()));
        return null;
      end
      u.word_sizes(sizes);
      if (sizes.size() != b.sizes.size()) begin
        bench_fail($sformatf("lane %0d: %s arrived as %0d words, expected %0d (received sizes %p, expected %p)",
                             lane, u.describe(), b.sizes.size(), sizes.size(), b.sizes, sizes));
        return null;
      end
      foreach (sizes[i]) begin
        if (sizes[i] != b.sizes[i]) begin
          bench_fail($sformatf("lane %0d: %s word %0d has %0d bytes, expected %0d (received %p, expected %p)",
                               lane, u.describe(), i, b.sizes[i], sizes[i], b.sizes, sizes));
          return null;
        end
      end
      foreach (u.bytes[i]) begin
        if (u.bytes[i] != b.bytes[i]) begin
          bench_fail($sformatf("lane %0d: %s byte %0d is %02x, expected %02x", lane, u.describe(), i, b.bytes[i],
                               u.bytes[i]));
          return null;
        end
      end
      if (b.raw != u.raw || abort_flag != u.abort) begin
        bench_fail($sformatf("lane %0d: %s arrived with raw %0d abort %0d", lane, u.describe(), b.raw, abort_flag));
        return null;
      end
      if (b.rec_seq != u.rec_seq) begin
        bench_fail($sformatf("lane %0d: %s arrived with rec_seq %0d", lane, u.describe(), b.rec_seq));
        return null;
      end
      foreach (outstanding[l]) begin
        if (outstanding[l].exists(int'(tag))) begin
          bench_fail($sformatf("lane %0d: tag %0d reused while outstanding on lane %0d", lane, tag, l));
        end
      end
      if (desc_count < u.index - (TAG_COUNT - 1)) begin
        bench_fail($sformatf("lane %0d: tag %0d of descriptor %0d in use before descriptor %0d was accepted", lane,
                             tag, u.index, u.index - TAG_COUNT));
      end
      void'(model.tag_units[tag].pop_front());
      u.arrived = 1'b1;
      u.lane = lane;
      outstanding[lane][int'(tag)] = u;
      units++;
      lane_units[lane]++;
      if (in_flight() > max_outstanding) begin
        max_outstanding = in_flight();
      end
      return u;
    endfunction

    // COMPLETIONS
    function void complete(int lane, bit [8:0] tag, bit [1:0] status);
      trs_unit u;
      if (!outstanding[lane].exists(int'(tag))) begin
        bench_fail($sformatf("lane %0d: bench completion for tag %0d that is not outstanding", lane, tag));
        return;
      end
      u = outstanding[lane][int'(tag)];
      u.completed = 1'b1;
      u.status = status;
      outstanding[lane].delete(int'(tag));
      completions++;
    endfunction

    // DESCRIPTORS
    function void descriptor(bit [63:0] data);
      trs_desc d;
      bit [63:0] expected;
      if (desc_count >= model.descs.size()) begin
        bench_fail($sformatf("descriptor %016x beyond the %0d expected", data, model.descs.size()));
        return;
      end
      d = model.descs[desc_count];
      if (d.kind == KIND_CONFIG) begin
        int dropped_high;
        expected = d.value(0, 2'd0, data[47:32]);
        dropped_high = (bogus_sent > 65535) ? 65535 : bogus_sent;
        if (int'(data[47:32]) < d.segment.dropped_low || int'(data[47:32]) > dropped_high) begin
          bench_fail($sformatf("descriptor %0d: dropped-completion count %0d outside %0d..%0d", desc_count,
                               data[47:32], d.segment.dropped_low, dropped_high));
        end
      end else begin
        if (!d.unit.arrived) begin
          bench_fail($sformatf("descriptor %0d (%016x) released before the last word of %s reached a lane",
                               desc_count, data, d.unit.describe()));
          return;
        end
        if (!d.unit.completed) begin
          bench_fail($sformatf("descriptor %0d (%016x) released before the completion of %s", desc_count, data,
                               d.unit.describe()));
          return;
        end
        expected = d.value(d.unit.lane, d.unit.status, 16'd0);
      end
      if (data !== expected) begin
        bench_fail($sformatf("descriptor %0d is %016x, expected %016x (%s)", desc_count, data, expected,
                             (d.unit != null) ? d.unit.describe() : $sformatf("configuration flow %0d", d.flow)));
      end
      desc_count++;
      descriptors++;
    endfunction

    function bit drained();
      return desc_count == model.descs.size();
    endfunction

    function void check_drained(string where);
      if (desc_count != model.descs.size()) begin
        bench_fail($sformatf("%s: %0d of %0d descriptors accepted", where, desc_count, model.descs.size()));
      end
      // A record still open in the model has sent every steered byte; anything else must be closed.
      foreach (buffers[key]) begin
        if (buffers[key].open) begin
          trs_unit u;
          int sizes[$];
          u = model.flows[key % FLOW_COUNT].record;
          if (u == null || u.raw) begin
            bench_fail($sformatf("%s: unit still open on lane %0d flow %0d", where, key / FLOW_COUNT,
                                 key % FLOW_COUNT));
            continue;
          end
          u.word_sizes(sizes);
          if (sizes != buffers[key].sizes || u.bytes != buffers[key].bytes || buffers[key].rec_seq != u.rec_seq) begin
            bench_fail($sformatf("%s: open %s arrived on lane %0d as %0d words %p, expected %p", where, u.describe(),
                                 key / FLOW_COUNT, buffers[key].sizes.size(), buffers[key].sizes, sizes));
          end
        end
      end
      foreach (model.flows[f]) begin
        if (model.flows[f].record != null) begin
          bit found;
          found = 1'b0;
          for (int l = 0; l < 4; l++) begin
            if (buffers.exists(l * FLOW_COUNT + f) && buffers[l * FLOW_COUNT + f].open) begin
              found = 1'b1;
            end
          end
          if (!found) begin
            bench_fail($sformatf("%s: open %s has no words on any lane", where, model.flows[f].record.describe()));
          end
        end
      end
      foreach (outstanding[l]) begin
        if (outstanding[l].num() != 0) begin
          bench_fail($sformatf("%s: lane %0d has %0d completions outstanding", where, l, outstanding[l].num()));
        end
      end
      foreach (model.tag_units[t]) begin
        if (model.tag_units[t].size() != 0) begin
          bench_fail($sformatf("%s: %s never reached a lane", where, model.tag_units[t][0].describe()));
          break;
        end
      end
    endfunction
  endclass

endpackage

module lombok_trs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import trs_ref_pkg::*;
  import trs_tb_pkg::*;

  localparam int LANES = 4;

  // DUT PORTS
  logic                 core_clk = 1'b0;
  logic                 crypto_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 crypto_rst_n = 1'b0;
  logic                 seg_valid = 1'b0;
  logic                 seg_ready;
  logic [255:0]         seg_data = '0;
  logic                 seg_sop = 1'b0;
  logic                 seg_eop = 1'b0;
  logic [9:0]           seg_flow = '0;
  logic [31:0]          seg_seq = '0;
  logic [15:0]          seg_len = '0;
  logic                 seg_cfg = 1'b0;
  logic [LANES-1:0]     lane_valid;
  logic [LANES-1:0]     lane_ready = '0;
  logic [LANES*128-1:0] lane_data;
  logic [LANES*5-1:0]   lane_bytes;
  logic [LANES*10-1:0]  lane_flow;
  logic [LANES-1:0]     lane_sor;
  logic [LANES-1:0]     lane_eor;
  logic [LANES-1:0]     lane_raw;
  logic [LANES-1:0]     lane_abort;
  logic [LANES*64-1:0]  lane_rec_seq;
  logic [LANES*9-1:0]   lane_tag;
  logic [LANES-1:0]     lane_cpl_valid = '0;
  logic [LANES-1:0]     lane_cpl_ready;
  logic [LANES*9-1:0]   lane_cpl_tag = '0;
  logic [LANES*2-1:0]   lane_cpl_status = '0;
  logic                 lane_flush;
  logic                 desc_valid;
  logic                 desc_ready = 1'b0;
  logic [63:0]          desc_data;
  logic                 scan_en = 1'b0;
  logic                 scan_mode = 1'b0;
  logic [15:0]          scan_in = '0;
  logic [15:0]          scan_out;

  // INPUTS
  // The bench computes its inputs at the clock edge and applies them a little later, as a flop
  // would, so that no flop of the block (gated clocks included) sees a new value at the edge
  // that launches it.
  localparam real INPUT_SKEW = 0.1;

  logic                 seg_valid_next = 1'b0;
  logic [255:0]         seg_data_next = '0;
  logic                 seg_sop_next = 1'b0;
  logic                 seg_eop_next = 1'b0;
  logic [9:0]           seg_flow_next = '0;
  logic [31:0]          seg_seq_next = '0;
  logic [15:0]          seg_len_next = '0;
  logic                 seg_cfg_next = 1'b0;
  logic                 desc_ready_next = 1'b0;
  logic [LANES-1:0]     lane_ready_next = '0;
  logic [LANES-1:0]     lane_cpl_valid_next = '0;
  logic [LANES*9-1:0]   lane_cpl_tag_next = '0;
  logic [LANES*2-1:0]   lane_cpl_status_next = '0;

  always @(posedge core_clk) begin
    #(INPUT_SKEW);
    seg_valid = seg_valid_next;
    seg_data = seg_data_next;
    seg_sop = seg_sop_next;
    seg_eop = seg_eop_next;
    seg_flow = seg_flow_next;
    seg_seq = seg_seq_next;
    seg_len = seg_len_next;
    seg_cfg = seg_cfg_next;
    desc_ready = desc_ready_next;
  end

  always @(posedge crypto_clk) begin
    #(INPUT_SKEW);
    lane_ready = lane_ready_next;
    lane_cpl_valid = lane_cpl_valid_next;
    lane_cpl_tag = lane_cpl_tag_next;
    lane_cpl_status = lane_cpl_status_next;
  end

  lombok_trs dut (
    .core_clk       (core_clk),
    .crypto_clk     (crypto_clk),
    .core_rst_n     (core_rst_n),
    .crypto_rst_n   (crypto_rst_n),
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .seg_data       (seg_data),
    .seg_sop        (seg_sop),
    .seg_eop        (seg_eop),
    .seg_flow       (seg_flow),
    .seg_seq        (seg_seq),
    .seg_len        (seg_len),
    .seg_cfg        (seg_cfg),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready),
    .lane_data      (lane_data),
    .lane_bytes     (lane_bytes),
    .lane_flow      (lane_flow),
    .lane_sor       (lane_sor),
    .lane_eor       (lane_eor),
    .lane_raw       (lane_raw),
    .lane_abort     (lane_abort),
    .lane_rec_seq   (lane_rec_seq),
    .lane_tag       (lane_tag),
    .lane_cpl_valid (lane_cpl_valid),
    .lane_cpl_ready (lane_cpl_ready),
    .lane_cpl_tag   (lane_cpl_tag),
    .lane_cpl_status(lane_cpl_status),
    .lane_flush     (lane_flush),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SETTINGS
  string   test_name = "workload";
  bit      trace = 1'b0;
  int      seed = 1;
  real     core_period = 1.0;
  real     crypto_period = 1.25;
  real     reset_minimum = 5.0;
  real     time_limit = 500000.0;   // ns of simulated time before the run is cut off
  real     power_on_ns = 20.0;      // both reset pins low from time 0
  real     watchdog_ns = 20000.0;   // no transfer for this long while work is outstanding

  trs_rng        rng = new(64'd1);
  trs_scoreboard sb = new();
  trs_sender     senders[int];

  // CLOCKS
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      core_period = value;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Crypto edges are offset so that they never coincide with core edges.
  initial begin
    #(0.13);
    forever begin
      #(crypto_period / 2.0);
      crypto_clk = ~crypto_clk;
    end
  end

  // RESET WINDOWS
  // Outputs are judged only where the synchronized reset is sure to be asserted: from the
  // fifth edge after a pin falls until the third edge after both pins are high again. With
  // scan_mode high the pins bypass the synchronizers, and the window runs from the third edge
  // to the first.
  wire     pins_low = !core_rst_n || !crypto_rst_n;

  // A window is judged in the mode in which its pins fell, because scan_mode may be changed
  // while the lane_flush window of a functional-mode reset is still open.
  bit      reset_scan = 1'b0;

  always @(negedge core_rst_n or negedge crypto_rst_n) begin
    reset_scan = scan_mode;
  end
  int      core_fall_edges = 0;
  int      core_rise_edges = 0;
  bit      core_prev_low = 1'b0;
  bit      core_in_reset = 1'b0;
  bit      core_started = 1'b0;
  bit      core_quiet = 1'b0;
  int      crypto_fall_edges = 0;
  int      crypto_rise_edges = 0;
  bit      crypto_prev_low = 1'b0;
  bit      crypto_in_reset = 1'b0;
  bit      crypto_started = 1'b0;
  bit      crypto_quiet = 1'b0;
  int      resets_done = 0;
  int      flush_rises = 0;
  bit      flush_prev = 1'b0;
  int      held_at_reset = 0;

  // Edges after the pin at which each domain's reset was seen to act: desc_valid falling
  // while its descriptor waits, lane_cpl_ready falling with no completion taken.
  int      core_reset_edge = 0;
  bit      desc_wait_prev = 1'b0;
  int      crypto_reset_edge = 0;
  int      flush_rise_edge = 0;
  int      flush_fall_edge = 0;
  bit [3:0] cpl_free_prev = '0;

  // DRIVER STATE
  trs_segment seg_queue[$];
  trs_segment seg_current = null;
  int      beat_index = 0;
  int      idle_left = 0;
  bit      junk_presented = 1'b0;
  bit      junk_during_reset = 1'b1;
  int      valid_idle_percent = 0;
  bit      later_junk = 1'b0;      // other segment fields on beats after the first
  longint  core_cycle = 0;
  longint  beats_accepted = 0;
  longint  segments_accepted = 0;
  bit      measuring = 1'b0;
  longint  measure_valid_cycles = 0;
  longint  measure_beats = 0;
  longint  measure_cycles = 0;
  event    sop_accepted;
  longint  sop_cycle = 0;          // cycle of the latest first beat accepted
  longint  sop_spacing = 0;        // cycles between the latest two first beats
  realtime last_progress = 0.0;
  bit      watchdog_pause = 1'b0;
  longint  stall_cycles = 0;       // seg_valid high and seg_ready low
  longint  stalls_same_flow = 0;   // first beat of a segment of the previous segment's flow
  longint  stalls_other_flow = 0;
  longint  stalls_later = 0;
  int      last_flow = -1;

  // DESCRIPTOR SINK STATE
  int      desc_ready_percent = 100;
  int      desc_stall_percent = 0;
  int      desc_stall_min = 10;
  int      desc_stall_max = 100;
  int      desc_stall_left = 0;
  bit      desc_block = 1'b0;
  bit      desc_hold_prev = 1'b0;
  logic [63:0] desc_data_prev = '0;

  // LANE MODEL STATE
  typedef struct {
    bit [8:0] tag;
    bit [1:0] status;
    longint   due;
    bit       bogus;
  } completion_t;

  completion_t cpl_pending[LANES][$];
  completion_t cpl_script[LANES][$];
  completion_t cpl_current[LANES];
  bit          cpl_busy[LANES];
  bit          cpl_hold = 1'b0;
  bit          lane_hold[LANES];
  int          cpl_delay_min = 4;
  int          cpl_delay_max = 40;
  int          lane_ready_percent[LANES];
  int          lane_stall_percent = 0;
  int          lane_stall_min = 4;
  int          lane_stall_max = 40;
  int          lane_stall_left[LANES];
  longint      crypto_cycle = 0;
  int          lanes_idle = 0;
  int          same_cycle_completions = 0;
  bit          lane_hold_prev[LANES];
  logic [127:0] lane_data_prev[LANES];
  logic [108:0] lane_side_prev[LANES];

  initial begin
    for (int k = 0; k < LANES; k++) begin
      cpl_busy[k] = 1'b0;
      lane_hold[k] = 1'b0;
      lane_ready_percent[k] = 100;
      lane_stall_left[k] = 0;
      lane_hold_prev[k] = 1'b0;
      lane_data_prev[k] = '0;
      lane_side_prev[k] = '0;
    end
  end

  function automatic logic [108:0] lane_side(int k);
    return {lane_bytes[k*5 +: 5], lane_flow[k*10 +: 10], lane_sor[k], lane_eor[k], lane_raw[k], lane_abort[k],
            lane_rec_seq[k*64 +: 64], lane_tag[k*9 +: 9], 17'd0};
  endfunction

  function automatic string scan_note();
    if (reset_scan) begin
      return " (scan mode)";
    end
    return "";
  endfunction

  // CORE DOMAIN: reset window, driver, descriptor sink
  always @(posedge core_clk) begin
    core_cycle++;
    if (pins_low && !core_prev_low) begin
      core_fall_edges = 1;
    end else begin
      core_fall_edges++;
    end
    if (pins_low) begin
      core_rise_edges = 0;
    end else begin
      core_rise_edges++;
    end
    core_prev_low = pins_low;
    if (reset_scan) begin
      core_in_reset = (core_fall_edges >= 2) && (core_rise_edges <= 1);
    end else begin
      core_in_reset = (core_fall_edges >= 5) && (core_rise_edges <= 3);
    end
    if (core_in_reset) begin
      core_started = 1'b1;
    end
    core_quiet = core_started && !pins_low && (core_rise_edges > 6);

    // CORE RESET EDGE
    // seg_ready must be low from the edge at which desc_valid drops, and no beat is taken
    // until the domain leaves reset.
    if (pins_low && core_fall_edges == 1) begin
      core_reset_edge = 0;
    end
    if (desc_wait_prev && desc_valid === 1'b0 && core_reset_edge == 0 &&
        (pins_low || core_rise_edges <= (reset_scan ? 1 : 4))) begin
      core_reset_edge = core_fall_edges;
      if (core_fall_edges < (reset_scan ? 2 : 4)) begin
        bench_fail($sformatf("desc_valid fell at core edge %0d after the reset pin, before the core reset can act",
                             core_fall_edges - 1));
      end
      if (seg_ready !== 1'b0) begin
        bench_fail($sformatf("seg_ready still high after core edge %0d from the reset pin, at which desc_valid fell%s",
                             core_fall_edges - 1, scan_note()));
      end
    end
    if (core_reset_edge > 0 && (pins_low || core_rise_edges <= (reset_scan ? 1 : 3)) && seg_valid && seg_ready) begin
      bench_fail($sformatf("beat accepted at core edge %0d after the reset pin, desc_valid having fallen at edge %0d",
                           core_fall_edges, core_reset_edge - 1));
    end
    desc_wait_prev = core_started && desc_valid === 1'b1 && desc_ready === 1'b0;

    // RESET AND X CHECKS
    if (core_in_reset) begin
      if (seg_ready !== 1'b0) begin
        bench_fail("seg_ready not low while the core domain is in reset");
      end
      if (desc_valid !== 1'b0) begin
        bench_fail("desc_valid not low while the core domain is in reset");
      end
    end else if (core_started) begin
      if ($isunknown(seg_ready) || $isunknown(desc_valid)) begin
        bench_fail("seg_ready or desc_valid unknown after reset");
      end
    end

    // SEGMENT TRANSFER
    if (core_started && seg_valid && seg_ready) begin
      last_progress = $realtime;
      if (!junk_presented && seg_current != null) begin
        if (beat_index == 0) begin
          if (trace) begin
            $display("TRACE %0.3f ns: %s", $realtime, sb.model.describe_segment(seg_current));
          end
          seg_current.accepted = 1'b1;
          segments_accepted++;
          if (seg_current.cfg) begin
            seg_current.dropped_low = sb.bogus_before($realtime - 100.0);
          end
          sop_spacing = core_cycle - sop_cycle;
          sop_cycle = core_cycle;
          ->sop_accepted;
        end
        beats_accepted++;
        beat_index++;
        if (beat_index == seg_current.beats) begin
          last_flow = seg_current.flow;
          seg_current = null;
        end
      end
    end
    if (core_started && seg_valid && !seg_ready && !pins_low) begin
      stall_cycles++;
    end
    if (measuring) begin
      measure_cycles++;
      if (seg_valid) begin
        measure_valid_cycles++;
      end
      if (seg_valid && !seg_ready && seg_current != null) begin
        if (beat_index != 0) begin
          stalls_later++;
        end else if (seg_current.flow == last_flow) begin
          stalls_same_flow++;
        end else begin
          stalls_other_flow++;
        end
      end
      if (seg_valid && seg_ready) begin
        measure_beats++;
      end
    end

    // NEXT BEAT
    // While a reset pin is low the open segment runs to its end, then whole single-beat junk
    // segments follow. Whatever the block takes before its reset acts must be lost.
    if (pins_low) begin
      seg_queue.delete();
      idle_left = 0;
    end
    if (pins_low && seg_current != null && !(seg_valid && !seg_ready && !junk_presented)) begin
      logic [255:0] beat;
      for (int i = 0; i < BEAT_BYTES; i++) begin
        beat[8*i +: 8] = seg_current.data[beat_index * BEAT_BYTES + i];
      end
      junk_presented = 1'b0;
      seg_valid_next = 1'b1;
      seg_data_next = beat;
      seg_sop_next = (beat_index == 0);
      seg_eop_next = (beat_index == seg_current.beats - 1);
    end else if (pins_low && seg_current == null) begin
      junk_presented = 1'b1;
      seg_valid_next = junk_during_reset;
      seg_sop_next = 1'b1;
      seg_eop_next = 1'b1;
      seg_cfg_next = 1'b0;
      seg_flow_next = 10'(rng.below(FLOW_COUNT));
      seg_seq_next = rng.next();
      seg_len_next = 16'd32;
      seg_data_next = {rng.next(), rng.next(), rng.next(), rng.next()};
    end else if (!pins_low && !(seg_valid && !seg_ready && !junk_presented)) begin
      junk_presented = 1'b0;
      if (seg_current == null && seg_queue.size() > 0) begin
        seg_current = seg_queue.pop_front();
        beat_index = 0;
        idle_left = seg_current.gap;
      end
      if (seg_current == null || idle_left > 0 || (valid_idle_percent > 0 && rng.chance(valid_idle_percent))) begin
        if (idle_left > 0) begin
          idle_left--;
        end
        seg_valid_next = 1'b0;
      end else begin
        logic [255:0] beat;
        for (int i = 0; i < BEAT_BYTES; i++) begin
          beat[8*i +: 8] = seg_current.data[beat_index * BEAT_BYTES + i];
        end
        seg_valid_next = 1'b1;
        seg_data_next = beat;
        seg_sop_next = (beat_index == 0);
        seg_eop_next = (beat_index == seg_current.beats - 1);
        seg_flow_next = seg_current.flow;
        seg_seq_next = seg_current.seq;
        seg_len_next = seg_current.len;
        seg_cfg_next = seg_current.cfg;
        // the segment fields are read on the first beat only
        if (later_junk && beat_index != 0 && rng.chance(70)) begin
          seg_flow_next = 10'(rng.below(FLOW_COUNT));
          seg_seq_next = rng.next();
          seg_len_next = 16'(rng.next());
          seg_cfg_next = rng.chance(50);
        end
      end
    end

    // DESCRIPTORS
    if (core_started && desc_valid && desc_ready) begin
      if (trace) begin
        $display("TRACE %0.3f ns: descriptor %0d %016x", $realtime, sb.desc_count, desc_data);
      end
      last_progress = $realtime;
      sb.descriptor(desc_data);
    end
    if (desc_hold_prev && core_quiet) begin
      if (desc_valid !== 1'b1 || desc_data !== desc_data_prev) begin
        bench_fail($sformatf("descriptor changed while valid and not ready (%016x to %016x, valid %b)", desc_data_prev,
                             desc_data, desc_valid));
      end
    end
    desc_hold_prev = core_quiet && desc_valid && !desc_ready;
    desc_data_prev = desc_data;
    if (desc_block) begin
      desc_ready_next = 1'b0;
    end else if (desc_stall_left > 0) begin
      desc_stall_left--;
      desc_ready_next = 1'b0;
    end else if (desc_stall_percent > 0 && rng.chance(desc_stall_percent)) begin
      desc_stall_left = rng.range(desc_stall_min, desc_stall_max);
      desc_ready_next = 1'b0;
    end else begin
      desc_ready_next = rng.chance(desc_ready_percent);
    end
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    if ($realtime > time_limit) begin
      bench_fail($sformatf("watchdog: run not finished after %0.0f ns", time_limit));
    end
    if (core_quiet && !watchdog_pause && work_outstanding() && ($realtime - last_progress > watchdog_ns)) begin
      bench_fail($sformatf("watchdog: no transfer for %0.0f ns (queue %0d, descriptors %0d of %0d, in flight %0d)",
                           watchdog_ns, seg_queue.size(), sb.desc_count, sb.model.descs.size(), sb.in_flight()));
      last_progress = $realtime;
    end
  end

  function automatic bit work_outstanding();
    return seg_queue.size() > 0 || seg_current != null || !sb.drained();
  endfunction

  // CRYPTO DOMAIN: lane models
  always @(posedge crypto_clk) begin
    int presented;
    crypto_cycle++;
    if (pins_low && !crypto_prev_low) begin
      crypto_fall_edges = 1;
    end else begin
      crypto_fall_edges++;
    end
    if (pins_low) begin
      crypto_rise_edges = 0;
    end else begin
      crypto_rise_edges++;
    end
    crypto_prev_low = pins_low;
    if (reset_scan) begin
      crypto_in_reset = (crypto_fall_edges >= 2) && (crypto_rise_edges <= 1);
    end else begin
      crypto_in_reset = (crypto_fall_edges >= 5) && (crypto_rise_edges <= 3);
    end
    if (crypto_in_reset) begin
      crypto_started = 1'b1;
    end
    crypto_quiet = crypto_started && !pins_low && (crypto_rise_edges > 6);

    // RESET, FLUSH AND X CHECKS
    if (crypto_in_reset) begin
      if (lane_valid !== '0) begin
        bench_fail($sformatf("lane_valid %b not low while the crypto domain is in reset", lane_valid));
      end
      if (lane_cpl_ready !== '0) begin
        bench_fail($sformatf("lane_cpl_ready %b not low while the crypto domain is in reset", lane_cpl_ready));
      end
    end
    if (crypto_started) begin
      if ($isunknown(lane_valid) || $isunknown(lane_cpl_ready) || $isunknown(lane_flush)) begin
        bench_fail("lane_valid, lane_cpl_ready or lane_flush unknown after reset");
      end
    end

    // FLUSH WINDOW
    // The crypto reset asserts and ends at the third or fourth edge after the pins (the first
    // with scan_mode high), and lane_flush falls 16 cycles after its end.
    if (pins_low && crypto_fall_edges == 1) begin
      crypto_reset_edge = 0;
      flush_rise_edge = 0;
      flush_fall_edge = 0;
    end
    if (crypto_started) begin
      if (crypto_fall_edges >= (reset_scan ? 2 : 5) && crypto_rise_edges <= (reset_scan ? 17 : 19) &&
          lane_flush !== 1'b1) begin
        bench_fail($sformatf("lane_flush low after crypto edge %0d from the reset pin's fall%s%s", crypto_fall_edges - 1,
                             pins_low ? string'("") : $sformatf(" and %0d from the rise", crypto_rise_edges - 1),
                             scan_note()));
      end
      if (crypto_rise_edges >= (reset_scan ? 18 : 21) && lane_flush !== 1'b0) begin
        bench_fail($sformatf("lane_flush still high after crypto edge %0d from the reset pins' rise%s",
                             crypto_rise_edges - 1, scan_note()));
      end
      if ((cpl_free_prev & ~lane_cpl_ready) != '0 && crypto_reset_edge == 0 &&
          (pins_low || crypto_rise_edges <= (reset_scan ? 1 : 4))) begin
        crypto_reset_edge = crypto_fall_edges;
        if (crypto_fall_edges < (reset_scan ? 2 : 4)) begin
          bench_fail($sformatf("lane_cpl_ready %b fell at crypto edge %0d after the reset pin, before the crypto reset can act",
                               lane_cpl_ready, crypto_fall_edges - 1));
        end
        if (lane_flush !== 1'b1) begin
          bench_fail($sformatf("lane_flush still low after crypto edge %0d from the reset pin, at which lane_cpl_ready fell%s",
                               crypto_fall_edges - 1, scan_note()));
        end
      end
      if (lane_flush === 1'b1 && !flush_prev && flush_rise_edge == 0) begin
        flush_rise_edge = crypto_fall_edges;
      end
      if (lane_flush === 1'b0 && flush_prev && !pins_low && flush_fall_edge == 0) begin
        flush_fall_edge = crypto_rise_edges;
      end
    end
    // Lanes drop what they take while lane_flush is high, so no word may be offered then (checked
    // from its second cycle, since it rises together with the crypto reset).
    if (crypto_started && flush_prev && lane_flush === 1'b1 && lane_valid !== '0) begin
      bench_fail($sformatf("lane_valid %b high while lane_flush is high", lane_valid));
    end
    if (lane_flush === 1'b1 && !flush_prev) begin
      flush_rises++;
    end
    flush_prev = (lane_flush === 1'b1);

    presented = 0;
    for (int k = 0; k < LANES; k++) begin
      // WORDS
      if (crypto_started && lane_valid[k] && lane_ready[k]) begin
        byte unsigned data[16];
        trs_unit unit;
        last_progress = $realtime;
        for (int j = 0; j < 16; j++) begin
          data[j] = lane_data[k*128 + 8*j +: 8];
        end
        if (trace) begin
          $display("TRACE %0.3f ns: lane %0d word flow %0d bytes %0d sor %0b eor %0b raw %0b abort %0b tag %0d",
                   $realtime, k, lane_flow[k*10 +: 10], lane_bytes[k*5 +: 5], lane_sor[k], lane_eor[k], lane_raw[k],
                   lane_abort[k], lane_tag[k*9 +: 9]);
        end
        unit = sb.word(k, lane_flow[k*10 +: 10], int'(lane_bytes[k*5 +: 5]), data, lane_sor[k], lane_eor[k],
                       lane_raw[k], lane_abort[k], lane_rec_seq[k*64 +: 64], lane_tag[k*9 +: 9]);
        if (lane_eor[k] && unit != null) begin
          completion_t c;
          c.tag = lane_tag[k*9 +: 9];
          c.status = 2'(rng.below(4));
          c.due = crypto_cycle + longint'(rng.range(cpl_delay_min, cpl_delay_max));
          c.bogus = 1'b0;
          cpl_pending[k].push_back(c);
        end
      end
      if (lane_hold_prev[k] && crypto_quiet) begin
        if (lane_valid[k] !== 1'b1 || lane_data[k*128 +: 128] !== lane_data_prev[k] || lane_side(k) !== lane_side_prev[k]) begin
          bench_fail($sformatf("lane %0d word changed while valid and not ready", k));
        end
      end
      lane_hold_prev[k] = crypto_quiet && lane_valid[k] && !lane_ready[k];
      lane_data_prev[k] = lane_data[k*128 +: 128];
      lane_side_prev[k] = lane_side(k);

      // COMPLETION HANDSHAKE
      if (crypto_started && lane_cpl_valid[k] && lane_cpl_ready[k] && cpl_busy[k]) begin
        last_progress = $realtime;
        if (cpl_current[k].bogus) begin
          sb.bogus($realtime);
        end else begin
          sb.complete(k, cpl_current[k].tag, cpl_current[k].status);
        end
        cpl_busy[k] = 1'b0;
        presented++;
      end

      // FLUSH, OR NEXT COMPLETION AND READY
      if (lane_flush === 1'b1) begin
        cpl_pending[k].delete();
        cpl_script[k].delete();
        cpl_busy[k] = 1'b0;
        lane_cpl_valid_next[k] = 1'b0;
        lane_ready_next[k] = 1'b0;
      end else begin
        if (!cpl_busy[k]) begin
          choose_completion(k);
        end
        lane_cpl_valid_next[k] = cpl_busy[k];
        lane_cpl_tag_next[k*9 +: 9] = cpl_current[k].tag;
        lane_cpl_status_next[k*2 +: 2] = cpl_current[k].status;
        if (lane_stall_left[k] > 0) begin
          lane_stall_left[k]--;
          lane_ready_next[k] = 1'b0;
        end else if (lane_stall_percent > 0 && rng.chance(lane_stall_percent)) begin
          lane_stall_left[k] = rng.range(lane_stall_min, lane_stall_max);
          lane_ready_next[k] = 1'b0;
        end else begin
          lane_ready_next[k] = rng.chance(lane_ready_percent[k]);
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      cpl_free_prev[k] = crypto_started && lane_cpl_ready[k] === 1'b1 && lane_cpl_valid[k] !== 1'b1;
    end
    if (presented > 1) begin
      same_cycle_completions++;
    end
    lanes_idle = (lane_valid == '0) ? lanes_idle + 1 : 0;
  end

  // Scripted completions go first, in order; otherwise a random due one, so lanes finish out of order.
  function automatic void choose_completion(int k);
    if (cpl_script[k].size() > 0) begin
      completion_t c;
      c = cpl_script[k][0];
      if (c.bogus) begin
        cpl_current[k] = c;
        cpl_busy[k] = 1'b1;
        void'(cpl_script[k].pop_front());
        return;
      end
      foreach (cpl_pending[k][i]) begin
        if (cpl_pending[k][i].tag == c.tag) begin
          cpl_current[k] = cpl_pending[k][i];
          cpl_busy[k] = 1'b1;
          cpl_pending[k].delete(i);
          void'(cpl_script[k].pop_front());
          return;
        end
      end
      return;
    end
    if (cpl_hold || lane_hold[k]) begin
      return;
    end
    begin
      int due[$];
      foreach (cpl_pending[k][i]) begin
        if (cpl_pending[k][i].due <= crypto_cycle) begin
          due.push_back(i);
        end
      end
      if (due.size() > 0) begin
        int pick;
        pick = due[rng.below(due.size())];
        cpl_current[k] = cpl_pending[k][pick];
        cpl_busy[k] = 1'b1;
        cpl_pending[k].delete(pick);
      end
    end
  endfunction

  function automatic int completions_waiting();
    int total;
    total = 0;
    for (int k = 0; k < LANES; k++) begin
      total += cpl_pending[k].size() + cpl_script[k].size() + int'(cpl_busy[k]);
    end
    return total;
  endfunction

  // SENDING
  function automatic void send(trs_segment s);
    if (!s.cfg && (s.len == 0 || s.beats != (int'(s.len) + BEAT_BYTES - 1) / BEAT_BYTES)) begin
      bench_fail($sformatf("bench error: data segment of flow %0d with length %0d", s.flow, s.len));
    end
    sb.model.process(s);
    seg_queue.push_back(s);
  endfunction

  task automatic throttle(int depth = 8);
    while (seg_queue.size() >= depth) begin
      @(posedge core_clk);
    end
  endtask

  task automatic send_paced(trs_segment s, int depth = 8);
    throttle(depth);
    send(s);
  endtask

  task automatic wait_sent();
    while (seg_queue.size() > 0 || seg_current != null) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain(string where, real limit_ns = 100000.0);
    realtime start;
    start = $realtime;
    while (work_outstanding() || completions_waiting() > 0 || lanes_idle < 40) begin
      @(posedge core_clk);
      if ($realtime - start > limit_ns) begin
        bench_fail($sformatf("%s: not drained after %0.0f ns (queue %0d, descriptors %0d of %0d, in flight %0d, waiting %0d)",
                             where, limit_ns, seg_queue.size(), sb.desc_count, sb.model.descs.size(), sb.in_flight(),
                             completions_waiting()));
        return;
      end
    end
    sb.check_drained(where);
  endtask

  function automatic trs_segment cfg(bit [9:0] flow, byte unsigned opcode, bit [31:0] seq = 0, bit [63:0] rec = 0,
                                     int gap = 0, int beats = 1);
    trs_segment s;
    s = config_segment(flow, opcode, seq, rec, rng, beats);
    s.gap = gap;
    return s;
  endfunction

  function automatic trs_segment bytes_segment(bit [9:0] flow, bit [31:0] seq, const ref byte unsigned bytes[$],
                                               input int gap = 0);
    trs_segment s;
    s = data_segment(flow, seq, bytes, rng);
    s.gap = gap;
    return s;
  endfunction

  function automatic trs_sender sender(int flow);
    if (!senders.exists(flow)) begin
      senders[flow] = new(10'(flow), rng.next(), {rng.next()}, rng);
    end
    return senders[flow];
  endfunction

  // Install a flow at its sender's next record header.
  function automatic void install(int flow, int gap = 0);
    trs_sender f;
    f = sender(flow);
    f.drop(f.to_next_header());
    f.ensure(5);
    send(cfg(10'(flow), OP_INSTALL, f.seq, f.header_records[0], gap));
  endfunction

  function automatic trs_segment take(int flow, int count, int gap = 0);
    trs_segment s;
    s = sender(flow).take(count);
    s.gap = gap;
    return s;
  endfunction

  function automatic void good_record(ref byte unsigned bytes[$], input int total, byte unsigned content_type = 8'd23);
    push_header(bytes, content_type, 16'h0303, 16'(total - 5));
    for (int i = 0; i < total - 5; i++) begin
      bytes.push_back(rng.random_byte());
    end
  endfunction

  // Header with one defect: 0 type low, 1 type high, 2 version high byte, 3 version low byte,
  // 4 length 18,433, 5 length 40,000.
  function automatic void bad_header(ref byte unsigned bytes[$], input int defect);
    case (defect)
      0: push_header(bytes, 8'd19, 16'h0303, 16'd20);
      1: push_header(bytes, 8'd25, 16'h0303, 16'd20);
      2: push_header(bytes, 8'd23, 16'h0203, 16'd20);
      3: push_header(bytes, 8'd22, 16'h0301, 16'd20);
      4: push_header(bytes, 8'd23, 16'h0303, 16'd18433);
      default: push_header(bytes, 8'd21, 16'h0303, 16'd40000);
    endcase
  endfunction

  function automatic int defect_position(int defect);
    case (defect)
      0, 1: return 0;
      2: return 1;
      3: return 2;
      4: return 4;
      default: return 3;
    endcase
  endfunction

  function automatic void random_bytes(ref byte unsigned bytes[$], input int count);
    for (int i = 0; i < count; i++) begin
      bytes.push_back(rng.random_byte());
    end
  endfunction

  // RESETS
  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;

  task automatic pulse_reset(bit core, bit crypto, real length, real stagger = 0.0);
    if (trace) begin
      $display("TRACE %0.3f ns: reset pins fall (core %0b crypto %0b), %0d completions held by lanes", $realtime, core,
               crypto, completions_waiting());
    end
    held_at_reset += completions_waiting();
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (stagger > 0.0) begin
      #(stagger);
    end
    if (crypto) begin
      crypto_rst_n = 1'b0;
    end
    #(length);
    core_rst_n = 1'b1;
    if (stagger > 0.0) begin
      #(stagger);
    end
    crypto_rst_n = 1'b1;
    seg_current = null;
    resets_done++;
    if (trace) begin
      $display("TRACE %0.3f ns: reset pins rise", $realtime);
    end
    sb.start_epoch();
    foreach (senders[f]) begin
      senders[f].drop(rng.range(0, 200));
    end
  endtask

  // RANDOM TRAFFIC over traffic_flows, with every kind of event
  int random_install_percent = 3;
  int random_error_percent = 4;
  int traffic_flows[$];

  function automatic void random_event(int max_length);
    int flow;
    int pick;
    trs_sender f;
    flow = traffic_flows[rng.below(traffic_flows.size())];
    f = sender(flow);
    pick = rng.below(100);
    if (pick < random_install_percent) begin
      install(flow);
    end else if (pick < random_install_percent + random_error_percent) begin
      case (rng.below(8))
        0: send(cfg(10'(flow), OP_RETIRE));
        1: begin
          f.drop(rng.range(1, 3000));
          send(take(flow, rng.range(1, max_length)));
        end
        2, 3: begin
          bit [31:0] header_seq;
          bit [63:0] record;
          f.header_ahead(rng.range(0, 400), header_seq, record);
          send(cfg(10'(flow), OP_REARM, header_seq, record));
        end
        4: begin
          f.ensure(rng.range(1, 100));
          f.add_record(rng.range(0, 40), byte'(rng.range(18, 26)), rng.chance(80) ? 16'h0303 : 16'h0302,
                       rng.chance(50) ? 18433 : -1);
        end
        5: send(cfg(10'(flow), byte'(rng.chance(50) ? 0 : rng.range(4, 255))));
        6: send(cfg(10'(flow), OP_INSTALL, rng.next(), {rng.next()}));
        default: begin
          bit [31:0] header_seq;
          bit [63:0] record;
          f.header_ahead(0, header_seq, record);
          send(cfg(10'(flow), OP_REARM, header_seq - 32'(rng.range(1, 100)), record));
        end
      endcase
    end else begin
      send(take(flow, rng.chance(5) ? 1460 : rng.range(1, max_length)));
    end
  endfunction

  task automatic random_traffic(int segments, int max_length = 200, bit background = 1'b0);
    if (background) begin
      traffic_running = 1'b1;
    end
    for (int i = 0; i < segments; i++) begin
      throttle(6);
      if ((background && traffic_stop) || pins_low) begin
        break;
      end
      random_event(max_length);
    end
    if (background) begin
      traffic_running = 1'b0;
    end
  endtask

  // BITMAP ROWS
  // A flow of every row of the valid and out-of-sync bitmaps is installed, used, put out of
  // sync, re-armed, retired and used again, each step only after the write buffer has let its
  // context go, so that the banks and bitmaps answer.
  task automatic settle();
    byte unsigned bytes[$];
    wait_sent();
    random_bytes(bytes, 20);
    send(bytes_segment(10'd1023, rng.next(), bytes));
    send(bytes_segment(10'd1022, rng.next(), bytes));
    wait_sent();
    wait_cycles(40);
  endtask

  task automatic bitmap_rows(int column);
    for (int r = 0; r < 32; r++) begin
      int flow;
      trs_sender f;
      bit [31:0] header_seq;
      bit [63:0] record;
      flow = 32 * r + (column + 7 * r) % 32;
      f = sender(flow);
      f.body_min = 0;
      f.body_max = 40;
      send(take(flow, rng.range(1, 40)));
      settle();
      install(flow);
      settle();
      send(take(flow, rng.range(1, 40)));
      settle();
      install(flow);
      settle();
      f.drop(rng.range(1, 20));
      send(take(flow, rng.range(1, 40)));
      settle();
      send(take(flow, rng.range(1, 40)));
      settle();
      f.header_ahead(rng.range(0, 30), header_seq, record);
      send(cfg(10'(flow), OP_REARM, header_seq, record));
      settle();
      send(take(flow, int'(header_seq - f.seq) + rng.range(1, 40)));
      settle();
      send(take(flow, rng.range(1, 40)));
      settle();
      send(cfg(10'(flow), OP_REARM, f.seq, 64'd1));
      settle();
      send(cfg(10'(flow), OP_RETIRE));
      settle();
      send(take(flow, rng.range(1, 40)));
      settle();
      send(cfg(10'(flow), OP_RETIRE));
      settle();
      install(flow);
      settle();
      send(take(flow, rng.range(1, 40)));
    end
    settle();
  endtask

  // FLOW TABLE SWEEP
  // Every flow is put into one of three states, so that flows next to each other in number
  // and flows 32 apart differ: 0 not installed, 1 in sync, 2 out of sync. A re-arm ahead of
  // the expected sequence then tells each flow's state by its result (2, 1 or 0). Each phase
  // shifts the states and probes in another order.
  function automatic int sweep_state(int flow, int phase);
    return (flow % 32 + flow / 32 + phase) % 3;
  endfunction

  function automatic int sweep_flow(int n, int phase);
    case (phase)
      1: return 32 * (n % 32) + n / 32;
      2: return FLOW_COUNT - 1 - n;
      default: return n;
    endcase
  endfunction

  task automatic quiet(int cycles = 60);
    wait_sent();
    wait_cycles(cycles);
  endtask

  task automatic probe_flow(int flow);
    send_paced(cfg(10'(flow), OP_REARM, sb.model.flows[flow].expected + 32'd64, 64'(flow)), 64);
  endtask

  task automatic flow_table_sweep();
    int results[3];
    results[0] = sb.model.config_results[3][RESULT_DONE];
    results[1] = sb.model.config_results[3][RESULT_REFUSED];
    results[2] = sb.model.config_results[3][RESULT_NOT_INSTALLED];
    for (int phase = 0; phase < 3; phase++) begin
      // every flow retired, then the installed ones installed afresh
      for (int flow = 0; flow < FLOW_COUNT; flow++) begin
        send_paced(cfg(10'(flow), OP_RETIRE), 64);
      end
      quiet();
      for (int flow = 0; flow < FLOW_COUNT; flow++) begin
        if (sweep_state(flow, phase) != 0) begin
          send_paced(cfg(10'(flow), OP_INSTALL, rng.next(), {rng.next()}), 64);
        end
      end
      quiet();

      // a 5-byte record keeps a flow in sync, a jump puts it out of sync
      for (int flow = 0; flow < FLOW_COUNT; flow++) begin
        byte unsigned bytes[$];
        bit [31:0] expected;
        expected = sb.model.flows[flow].expected;
        if (sweep_state(flow, phase) == 1) begin
          push_header(bytes, 8'd23, 16'h0303, 16'd0);
          send_paced(bytes_segment(10'(flow), expected, bytes), 64);
        end else if (sweep_state(flow, phase) == 2) begin
          random_bytes(bytes, 1 + flow % 8);
          send_paced(bytes_segment(10'(flow), expected + 32'd1000, bytes), 64);
        end
      end
      quiet();

      for (int n = 0; n < FLOW_COUNT; n++) begin
        probe_flow(sweep_flow(n, phase));
      end
      quiet();
    end
    results[0] = sb.model.config_results[3][RESULT_DONE] - results[0];
    results[1] = sb.model.config_results[3][RESULT_REFUSED] - results[1];
    results[2] = sb.model.config_results[3][RESULT_NOT_INSTALLED] - results[2];
    if (results[0] < FLOW_COUNT || results[1] < FLOW_COUNT || results[2] < FLOW_COUNT) begin
      bench_fail($sformatf("flow table sweep: re-arm results done/refused/not installed %0d/%0d/%0d",
                           results[0], results[1], results[2]));
    end
  endtask

  // Every flow installed before a reset answers as not installed after it: a re-arm, a data
  // segment, or an install and a retire, by flow number.
  task automatic reset_sweep(bit core, bit crypto);
    int counted;
    // Lanes answer at once here, because configuration responses queue behind an unfinished
    // record and would hold the input.
    cpl_delay_min = 1;
    cpl_delay_max = 8;
    for (int flow = 0; flow < FLOW_COUNT; flow++) begin
      if (!sb.model.flows[flow].installed) begin
        send_paced(cfg(10'(flow), OP_INSTALL, rng.next(), {rng.next()}), 64);
      end
    end
    drain("reset sweep install");
    pulse_reset(core, crypto, reset_minimum);
    counted = sb.model.pass_reasons[PASS_NOT_INSTALLED] + sb.model.config_results[3][RESULT_NOT_INSTALLED] +
             sb.model.config_results[1][RESULT_DONE];
    for (int flow = 0; flow < FLOW_COUNT; flow++) begin
      case (flow % 3)
        0: send_paced(cfg(10'(flow), OP_REARM, rng.next(), 64'd0), 64);
        1: begin
          byte unsigned bytes[$];
          good_record(bytes, 5 + flow % 40);
          send_paced(bytes_segment(10'(flow), rng.next(), bytes), 64);
        end
        default: begin
          send_paced(cfg(10'(flow), OP_INSTALL, rng.next(), {rng.next()}), 64);
          send_paced(cfg(10'(flow), OP_RETIRE), 64);
        end
      endcase
    end
    drain("reset sweep");
    if (sb.model.pass_reasons[PASS_NOT_INSTALLED] + sb.model.config_results[3][RESULT_NOT_INSTALLED] +
        sb.model.config_results[1][RESULT_DONE] - counted != FLOW_COUNT) begin
      bench_fail("reset sweep: not every flow was found not installed by the model");
    end
  endtask

  // RATE
  // From an idle block, a long segment of a retired flow whose dropped re-arm point lies
  // inside it goes at one beat a cycle.
  task automatic rate_check();
    longint stalled;
    trs_sender f;
    bit [31:0] header_seq;
    bit [63:0] record;
    int flow;
    flow = 777;
    f = sender(flow);
    f.body_min = 20;
    f.body_max = 60;
    install(flow);
    send(take(flow, 50));
    f.drop(10);
    send(take(flow, 30));
    f.ensure(400);
    f.header_ahead(200, header_seq, record);
    send(cfg(10'(flow), OP_REARM, header_seq, record));
    send(cfg(10'(flow), OP_RETIRE));
    drain("rate retire");
    stalled = stall_cycles;
    send(take(flow, 640));
    wait_sent();
    if (stall_cycles - stalled > 6) begin
      bench_fail($sformatf("rate: %0d stalled cycles for a 20-beat segment of a retired flow",
                           stall_cycles - stalled));
    end
    wait_cycles(60);
  endtask

  // TESTS
  task automatic test_workload();
    int offsets[64];
    int offsets_seen;
    int flow_list[8];
    int next_flow;
    int stretch_left;
    int stretch_flow;
    int warm_cycles;
    int measure_cycles;
    int total_cycles;
    longint start_cycle;
    real start_ns;
    foreach (offsets[i]) offsets[i] = 0;
    flow_list = '{3, 12, 21, 30, 64, 77, 515, 1022};
    warm_cycles = 600;
    measure_cycles = 4000;
    void'($value$plusargs("measure=%d", measure_cycles));
    total_cycles = warm_cycles + measure_cycles;
    foreach (flow_list[i]) begin
      trs_sender f;
      f = sender(flow_list[i]);
      f.body_min = 59;
      f.body_max = 59;
      f.ensure(1);
      f.stream.delete();
      f.header_positions.delete();
      f.header_records.delete();
      f.add_record(59 + 8 * i + 1);
      install(flow_list[i]);
    end
    next_flow = 0;
    stretch_left = 0;
    stretch_flow = 0;
    start_cycle = core_cycle;
    while (core_cycle - start_cycle < longint'(total_cycles)) begin
      int flow;
      trs_sender f;
      throttle(12);
      if (!measuring && core_cycle - start_cycle >= longint'(warm_cycles)) begin
        measuring = 1'b1;
        start_ns = $realtime;
      end
      if (stretch_left > 0) begin
        flow = stretch_flow;
        stretch_left--;
      end else if (rng.chance(15)) begin
        stretch_flow = flow_list[rng.below(8)];
        stretch_left = rng.range(2, 6) - 1;
        flow = stretch_flow;
      end else begin
        flow = flow_list[next_flow];
        next_flow = (next_flow + 1) % 8;
      end
      f = sender(flow);
      // every 12th record of a flow is 9 bytes longer, so record offsets walk through all 64
      while (f.stream.size() < 64) begin
        if (f.next_record % 12 == 0) begin
          f.add_record(59 + 9);
        end else begin
          f.add_record(59);
        end
      end
      foreach (f.header_positions[i]) begin
        if (f.header_positions[i] - f.position < 64) begin
          int offset;
          offset = int'(f.header_positions[i] - f.position);
          if (offsets[offset] == 0) begin
            offsets_seen++;
          end
          offsets[offset]++;
        end
      end
      send(take(flow, 64));
    end
    measuring = 1'b0;
    $display("FIGURE beats_per_kcycle %0d", int'(measure_beats * 1000 / measure_valid_cycles));
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    $display("NOTE workload: %0d beats in %0d cycles with seg_valid high, record offsets covered %0d of 64",
             measure_beats, measure_valid_cycles, offsets_seen);
    $display("NOTE workload: stalls on a first beat of the same flow %0d, of another flow %0d, on later beats %0d",
             stalls_same_flow, stalls_other_flow, stalls_later);
    if (offsets_seen != 64) begin
      bench_fail($sformatf("workload covered %0d of 64 record offsets", offsets_seen));
    end
    drain("workload");
  endtask

  // SUSTAINED RATE
  // Lanes and descriptors always ready, each completion 10 to 60 crypto cycles after its eor
  // word, and seg_valid high in every cycle. Beats are counted over a window after a warm-up.
  // Every window of the run prints its figure before a window below one beat a cycle fails it.
  localparam int PICK_TURN = 0;
  localparam int PICK_RANDOM = 1;
  localparam int PICK_SAME = 2;     // the previous segment's flow again with 30% chance

  int      rate_flows[$];
  int      rate_pick = PICK_TURN;
  int      rate_segment = 1460;
  bit      rate_feeding = 1'b0;
  bit      rate_feeder_done = 1'b1;
  int      rate_figure;
  string   rate_misses[$];

  task automatic rate_feeder();
    int previous;
    int n;
    previous = 0;
    n = 0;
    rate_feeder_done = 1'b0;
    while (rate_feeding) begin
      int pick;
      throttle(12);
      if (!rate_feeding) begin
        break;
      end
      case (rate_pick)
        PICK_TURN: pick = n % rate_flows.size();
        PICK_RANDOM: pick = rng.below(rate_flows.size());
        default: begin
          if (rng.chance(30)) begin
            pick = previous;
          end else begin
            pick = (previous + 1 + rng.below(rate_flows.size() - 1)) % rate_flows.size();
          end
        end
      endcase
      send(take(rate_flows[pick], rate_segment));
      previous = pick;
      n++;
    end
    rate_feeder_done = 1'b1;
  endtask

  // Flows 0 to flow_count - 1, installed at a record start and, with random_start, first sent
  // a random part of a record.
  task automatic rate_window(string name, int flow_count, int segment_bytes, int record_bytes, int pick,
                             bit random_start, int warm_cycles, int window_cycles);
    int units[LANES];
    int figure;
    cpl_delay_min = 10;
    cpl_delay_max = 60;
    hold_lanes(100);
    desc_ready_percent = 100;
    rate_flows.delete();
    for (int flow = 0; flow < flow_count; flow++) begin
      sender(flow).body_min = record_bytes - 5;
      sender(flow).body_max = record_bytes - 5;
      install(flow);
      rate_flows.push_back(flow);
    end
    if (random_start) begin
      foreach (rate_flows[i]) begin
        int part;
        part = rng.below(record_bytes);
        if (part > 0) begin
          send_paced(take(rate_flows[i], part), 12);
        end
      end
    end
    rate_pick = pick;
    rate_segment = segment_bytes;
    rate_feeding = 1'b1;
    fork
      rate_feeder();
    join_none
    wait_cycles(warm_cycles);

    foreach (units[k]) units[k] = sb.lane_units[k];
    stalls_same_flow = 0;
    stalls_other_flow = 0;
    stalls_later = 0;
    measure_cycles = 0;
    measure_valid_cycles = 0;
    measure_beats = 0;
    measuring = 1'b1;
    while (measure_cycles < longint'(window_cycles)) begin
      @(posedge core_clk);
    end
    measuring = 1'b0;
    rate_feeding = 1'b0;
    while (!rate_feeder_done) begin
      @(posedge core_clk);
    end

    figure = int'(measure_beats * 1000 / measure_cycles);
    rate_figure = figure;
    $display("FIGURE %s_beats_per_kcycle %0d", name, figure);
    $display("NOTE %s: %0d beats in %0d cycles; stalls on a first beat of the same flow %0d, of another flow %0d, on later beats %0d; units per lane %0d/%0d/%0d/%0d",
             name, measure_beats, measure_cycles, stalls_same_flow, stalls_other_flow, stalls_later,
             sb.lane_units[0] - units[0], sb.lane_units[1] - units[1], sb.lane_units[2] - units[2],
             sb.lane_units[3] - units[3]);
    if (measure_valid_cycles != measure_cycles) begin
      bench_fail($sformatf("bench error: %s: seg_valid high in %0d of the %0d measured cycles", name,
                           measure_valid_cycles, measure_cycles));
    end
    if (figure < 1000) begin
      rate_misses.push_back($sformatf("%s %0d", name, figure));
    end
    drain(name);
  endtask

  // Between windows the block is reset and every flow starts afresh.
  task automatic rate_restart();
    pulse_reset(1'b1, 1'b1, reset_minimum);
    senders.delete();
    wait_cycles(40);
  endtask

  // A reset as at power-on: both pins low for power_on_ns and released at the same phase of the
  // two clocks, then two core edges. A window at full rate depends on that phase as much as on its
  // seed, so the window that follows prints what the first window of a run of its own prints.
  task automatic rate_restart_as_power_on();
    longint core_ps;
    longint crypto_ps;
    longint divisor;
    longint remainder;
    longint common_ps;
    longint now_ps;
    core_ps = longint'(core_period * 1000.0);
    crypto_ps = longint'(crypto_period * 1000.0);
    common_ps = core_ps;
    divisor = crypto_ps;
    while (divisor != 0) begin
      remainder = common_ps % divisor;
      common_ps = divisor;
      divisor = remainder;
    end
    common_ps = core_ps / common_ps * crypto_ps;

    now_ps = longint'($realtime * 1000.0);
    #(real'(common_ps - now_ps % common_ps) / 1000.0);
    pulse_reset(1'b1, 1'b1, power_on_ns);
    senders.delete();
    while (core_rise_edges < 2) begin
      @(posedge core_clk);
    end
  endtask

  // The rate itself is judged by the sign-off's goals on the printed figures, so that a
  // workload short of one beat per cycle still leaves its run to the functional checks.
  task automatic rate_verdict();
    string text;
    if (rate_misses.size() > 0) begin
      text = rate_misses[0];
      for (int i = 1; i < rate_misses.size(); i++) begin
        text = {text, ", ", rate_misses[i]};
      end
      $display("NOTE below 1,000 beats per 1,000 cycles: %s", text);
    end
    rate_misses.delete();
  endtask

  // 1,460-byte segments of back-to-back 16,384-byte records, flows in turn, then seed 1 of each
  // workload over long records
  task automatic test_long();
    rate_window("long8", 8, 1460, 16384, PICK_TURN, 1'b0, 5000, 40000);
    rate_restart();
    rate_window("long4", 4, 1460, 16384, PICK_TURN, 1'b0, 5000, 40000);

    // flows in turn
    rate_restart_as_power_on();
    turn_windows(8, 1000, 1'b0, '{1});
    rate_restart_as_power_on();
    turn_windows(8, 2000, 1'b0, '{1});
    rate_restart_as_power_on();
    turn_windows(8, 2048, 1'b0, '{1});
    rate_restart_as_power_on();
    turn_windows(8, 3000, 1'b0, '{1});
    rate_restart_as_power_on();
    turn_windows(8, 4096, 1'b0, '{1});
    rate_restart_as_power_on();
    turn_windows(8, 12000, 1'b0, '{1});
    rate_restart_as_power_on();
    turn_windows(8, 16384, 1'b1, '{1});
    rate_restart_as_power_on();
    turn_windows(6, 16384, 1'b0, '{1});
    rate_restart_as_power_on();
    turn_windows(4, 2000, 1'b0, '{1});
    rate_restart_as_power_on();
    turn_windows(4, 1000, 1'b0, '{1});

    // 16 random flows
    rate_restart_as_power_on();
    mixed_windows(1460, 16384, 8000, '{1});
  endtask

  // Four seeds of a manual run (+seeds=a,b,c,d)
  task automatic read_seeds(string name, output int seeds[$]);
    string seeds_text;
    int values[4];
    seeds_text = "1,2,3,4";
    void'($value$plusargs("seeds=%s", seeds_text));
    if ($sscanf(seeds_text, "%d,%d,%d,%d", values[0], values[1], values[2], values[3]) != 4) begin
      bench_fail($sformatf("%s: +seeds=%s is not four seeds", name, seeds_text));
    end
    seeds.delete();
    foreach (values[i]) begin
      seeds.push_back(values[i]);
    end
  endtask

  // One window for each seed with a reset between, then the lowest when there are several. The
  // seed drives the completion delays and the random start points.
  task automatic rate_seeds(string name, int seeds[$], bit [63:0] salt, int flow_count, int segment_bytes,
                            int record_bytes, int pick, bit random_start, int warm_cycles);
    int lowest;
    foreach (seeds[i]) begin
      if (i > 0) begin
        rate_restart();
      end
      rng = new(64'(seeds[i]) * 64'd1000003 + salt);
      rate_window($sformatf("%s_seed%0d", name, seeds[i]), flow_count, segment_bytes, record_bytes, pick,
                  random_start, warm_cycles, 20000);
      if (i == 0 || rate_figure < lowest) begin
        lowest = rate_figure;
      end
    end
    if (seeds.size() > 1) begin
      $display("FIGURE %s_beats_per_kcycle %0d", name, lowest);
    end
  endtask

  // 16 flows from random places in their records, the flow of each segment drawn at random
  task automatic mixed_windows(int segment_bytes, int record_bytes, int warm_cycles, int seeds[$]);
    rate_seeds($sformatf("mixed%0dx%0d", segment_bytes, record_bytes), seeds,
               64'(segment_bytes) * 64'd65536 + 64'(record_bytes), 16, segment_bytes, record_bytes, PICK_RANDOM,
               1'b1, warm_cycles);
  endtask

  task automatic test_mixed();
    int segment_bytes;
    int record_bytes;
    int warm_cycles;
    int seeds[$];
    segment_bytes = 1460;
    record_bytes = 64;
    warm_cycles = 3000;
    void'($value$plusargs("segment=%d", segment_bytes));
    void'($value$plusargs("record=%d", record_bytes));
    void'($value$plusargs("warm=%d", warm_cycles));
    read_seeds("mixed", seeds);
    mixed_windows(segment_bytes, record_bytes, warm_cycles, seeds);
  endtask

  // 1,460-byte segments of back-to-back records, flows 0 to flow_count - 1 in turn, each from a
  // record start or, with random_start, first sent a random part of a record
  task automatic turn_windows(int flow_count, int record_bytes, bit random_start, int seeds[$]);
    string name;
    name = $sformatf("turn%0dx%0d", flow_count, record_bytes);
    if (random_start) begin
      name = {name, "_random"};
    end
    rate_seeds(name, seeds, {31'(flow_count), 32'(record_bytes), random_start}, flow_count, 1460,
               record_bytes, PICK_TURN, random_start, 8000);
  endtask

  task automatic test_turn();
    int flow_count;
    int record_bytes;
    string start;
    int seeds[$];
    flow_count = 8;
    record_bytes = 16384;
    start = "record";
    void'($value$plusargs("flows=%d", flow_count));
    void'($value$plusargs("record=%d", record_bytes));
    void'($value$plusargs("start=%s", start));
    if (start != "record" && start != "random") begin
      bench_fail($sformatf("turn: +start=%s is neither record nor random", start));
    end
    read_seeds("turn", seeds);
    turn_windows(flow_count, record_bytes, start == "random", seeds);
  endtask

  // 64-byte segments and records over 16 flows, runs of one flow
  task automatic test_same();
    rate_window("same64", 16, 64, 64, PICK_SAME, 1'b1, 3000, 30000);
  endtask

  task automatic test_forward();
    int same_bank[4];
    int other_bank[4];
    same_bank = '{1, 9, 13, 17};
    other_bank = '{2, 3, 4, 6};

    // first access long after the reset
    wait_cycles(300);
    foreach (same_bank[i]) install(same_bank[i]);
    foreach (other_bank[i]) install(other_bank[i]);

    // install immediately followed by data, then back-to-back segments of the flow
    for (int v = 0; v < 6; v++) begin
      int flow;
      flow = 5 + 64 * v;
      sender(flow).body_min = 0;
      sender(flow).body_max = 120;
      install(flow);
      send(take(flow, (v == 0) ? 64 : rng.range(1, 64)));
      for (int n = 0; n < 12; n++) begin
        int lengths[6];
        lengths = '{1, 32, 64, 17, 96, 5};
        send(take(flow, lengths[rng.below(6)]));
      end
      wait_sent();
    end

    // install, then data on an idle pipeline, one beat at a time
    for (int v = 0; v < 4; v++) begin
      int flow;
      flow = 40 + v;
      sender(flow).body_min = 0;
      sender(flow).body_max = 40;
      install(flow);
      wait_sent();
      wait_cycles(60);
      for (int n = 0; n < 3; n++) begin
        send(take(flow, rng.range(1, 32)));
        wait_sent();
        wait_cycles(60);
      end
    end

    // long idle periods around an install and a one-beat record
    for (int v = 0; v < 3; v++) begin
      int flow;
      byte unsigned bytes[$];
      flow = 48 + 5 * v;
      wait_sent();
      wait_cycles(400);
      send(cfg(10'(flow), OP_INSTALL, 32'd7000, 64'd3));
      wait_sent();
      wait_cycles(400);
      good_record(bytes, 12 + 5 * v);
      send(bytes_segment(10'(flow), 32'd7000, bytes));
      wait_sent();
      wait_cycles(400);
      bytes.delete();
      good_record(bytes, 40);
      send(bytes_segment(10'(flow), 32'd7000 + 32'(12 + 5 * v), bytes));
    end

    // re-arm right behind a segment, data right behind the re-arm
    for (int v = 0; v < 8; v++) begin
      int flow;
      bit [31:0] header_seq;
      bit [63:0] record;
      trs_sender f;
      flow = 400 + 4 * v;
      f = sender(flow);
      f.body_min = 10;
      f.body_max = 90;
      install(flow);
      send(take(flow, 40));
      f.drop(rng.range(1, 100));
      send(take(flow, 30));
      f.header_ahead((v % 2 == 0) ? 21 : 0, header_seq, record);
      if (v % 2 == 0) begin
        send(take(flow, 20));
        send(cfg(10'(flow), OP_REARM, header_seq, record));
        send(take(flow, int'(header_seq - f.seq) + rng.range(1, 80)));
      end else begin
        f.drop(int'(header_seq - f.seq));
        send(cfg(10'(flow), OP_REARM, header_seq, record));
        send(take(flow, rng.range(1, 90)));
      end
      send(take(flow, 64));
      wait_sent();
    end

    // configuration right behind data of the same flow
    for (int v = 0; v < 8; v++) begin
      int flow;
      trs_sender f;
      flow = 600 + v;
      f = sender(flow);
      f.body_min = 20;
      f.body_max = 200;
      install(flow);
      send(take(flow, f.to_next_header() + 3 + v % 3 * 20));
      case (v % 4)
        0: send(cfg(10'(flow), OP_RETIRE));
        1: send(cfg(10'(flow), OP_INSTALL, rng.next(), 0));
        2: send(cfg(10'(flow), 8'd9));
        default: send(cfg(10'(flow), OP_REARM, f.seq, 0));
      endcase
      if (v % 4 == 0) begin
        install(flow);
      end
      send(take(flow, rng.range(1, 70)));
      f.drop(5);
      send(take(flow, 10));
      send(cfg(10'(flow), OP_REARM, f.seq + 32'd100, 0));
      send(cfg(10'(flow), OP_RETIRE));
      wait_sent();
    end

    // segment A of flow 5, others, then B of flow 5 a few cycles after A
    install(5);
    sender(5).body_min = 3;
    sender(5).body_max = 60;
    for (int round = 0; round < 3; round++) begin
      for (int gap = 1; gap <= 12; gap++) begin
        trs_sender f;
        int length;
        f = sender(5);
        f.ensure(200);
        while (f.to_next_header() > 27) begin
          send(take(5, f.to_next_header() - rng.range(0, 20)));
        end
        case ((gap + round) % 3)
          0: length = f.to_next_header() + 1 + gap % 4;
          1: length = rng.range(f.to_next_header() + 5 > 32 ? 32 : f.to_next_header() + 5, 32);
          default: length = f.to_next_header();
        endcase
        if (length < 1) begin
          length = 1 + gap % 4;
        end
        wait_sent();
        wait_cycles(20);
        send(take(5, length));
        for (int n = 1; n < gap; n++) begin
          case (round)
            0: send(take(same_bank[n % 4], rng.range(1, 32)));
            1: send(take(other_bank[n % 4], rng.range(1, 32)));
            default: send(take((n % 2 == 0) ? same_bank[n % 4] : other_bank[n % 4], rng.range(1, 32)));
          endcase
        end
        send(take(5, rng.range(1, 32)));
        send(take(5, rng.range(1, 64)));
        wait_sent();
      end
    end

    // the same gaps with idle cycles in place of other flows
    for (int gap = 1; gap <= 12; gap++) begin
      trs_sender f;
      f = sender(5);
      wait_sent();
      wait_cycles(20);
      send(take(5, (f.to_next_header() % 32) + 2));
      send(take(5, rng.range(1, 32), gap - 1));
      wait_sent();
    end
    rate_check();
    drain("forward");
  endtask

  task automatic test_headers();
    int flows[8];
    later_junk = 1'b1;
    flows = '{100, 101, 102, 103, 228, 357, 486, 615};
    foreach (flows[i]) begin
      sender(flows[i]).body_min = 0;
      sender(flows[i]).body_max = 70;
      install(flows[i]);
    end

    // header split across segments after 1 to 4 bytes, and across beats inside a segment
    for (int rep = 0; rep < 4; rep++) begin
      for (int k = 1; k <= 4; k++) begin
        int flow;
        trs_sender f;
        int d;
        flow = flows[(rep * 4 + k) % 8];
        f = sender(flow);
        send(take(flow, f.to_next_header() + k));
        send(take(flow, rng.range(1, 100)));
        while (f.to_next_header() < 32 - k) begin
          send(take(flow, f.to_next_header() + 1));
        end
        d = f.to_next_header();
        if (d > 32 - k) begin
          send(take(flow, d - (32 - k)));
        end
        send(take(flow, 64 + rng.range(0, 40)));
      end
    end

    // headers delivered one and two bytes per segment
    for (int n = 0; n < 6; n++) begin
      int flow;
      trs_sender f;
      flow = flows[n];
      f = sender(flow);
      if (f.to_next_header() > 0) begin
        send(take(flow, f.to_next_header()));
      end
      for (int b = 0; b < 5; b += 1 + n % 2) begin
        send(take(flow, 1 + n % 2));
      end
      send(take(flow, rng.range(1, 50)));
    end
    wait_sent();

    // two and more headers in one beat
    foreach (flows[i]) begin
      sender(flows[i]).body_min = (i < 4) ? 0 : 8;
      sender(flows[i]).body_max = (i < 4) ? 26 : 12;
    end
    for (int n = 0; n < 400; n++) begin
      int flow;
      flow = flows[rng.below(8)];
      send_paced(take(flow, rng.chance(50) ? rng.range(1, 64) : rng.range(64, 160)));
    end

    // length-0 records only: six headers in a beat
    sender(flows[0]).body_min = 0;
    sender(flows[0]).body_max = 0;
    for (int n = 0; n < 40; n++) begin
      send_paced(take(flows[0], rng.range(28, 96)));
    end
    drain("headers");
    if (sb.model.split_segment[1] == 0 || sb.model.split_segment[2] == 0 || sb.model.split_segment[3] == 0 ||
        sb.model.split_segment[4] == 0 || sb.model.split_beat[1] == 0 || sb.model.split_beat[2] == 0 ||
        sb.model.split_beat[3] == 0 || sb.model.split_beat[4] == 0 || sb.model.beat_headers[2] == 0 ||
        sb.model.beat_headers[3] == 0) begin
      bench_fail($sformatf("headers: cases not reached: %s", sb.model.coverage()));
    end
  endtask

  task automatic test_abort();
    int flow;
    // jump and retire while 1 to 4 header bytes are held, and while a record is open
    for (int k = 0; k <= 5; k++) begin
      for (int action = 0; action < 4; action++) begin
        trs_sender f;
        flow = 200 + k * 8 + action;
        f = sender(flow);
        f.body_min = 10;
        f.body_max = 150;
        install(flow);
        send(take(flow, rng.range(1, 100)));
        if (k == 0) begin
          if (f.to_next_header() > 0) begin
            send(take(flow, f.to_next_header()));
          end
        end else if (k <= 4) begin
          send(take(flow, f.to_next_header() + k));
        end else begin
          send(take(flow, f.to_next_header() + 5 + rng.range(1, 5)));
        end
        if (action % 2 == 1) begin
          send(take(300 + action, rng.range(1, 40)));
        end
        if (action < 2) begin
          f.drop(rng.range(1, 50));
          send(take(flow, rng.range(1, 80)));
          send(take(flow, rng.range(1, 80)));
        end else begin
          send(cfg(10'(flow), OP_RETIRE));
          send(take(flow, rng.range(1, 80)));
          install(flow);
          send(take(flow, rng.range(1, 80)));
        end
      end
      wait_sent();
    end

    // jump right after a fragment end, the abort word going out with nothing else of its record
    for (int n = 0; n < 8; n++) begin
      trs_sender f;
      flow = 260 + n;
      f = sender(flow);
      f.body_min = 40;
      f.body_max = 100;
      install(flow);
      send(take(flow, f.to_next_header() + 20));
      f.drop(7);
      send(take(flow, 32 * (n % 3) + 1));
    end

    // jump on the first segment after install, and retire on an idle flow
    for (int n = 0; n < 4; n++) begin
      trs_sender f;
      flow = 280 + n;
      f = sender(flow);
      install(flow);
      f.drop(1);
      send(take(flow, 50));
      send(cfg(10'(flow), OP_RETIRE));
      install(flow);
      send(take(flow, rng.range(1, 30)));
      send(cfg(10'(flow), OP_RETIRE));
    end
    reinstall_open();
    drain("abort");
    if (sb.model.record_reasons[RECORD_JUMP] < 16 || sb.model.record_reasons[RECORD_RETIRE] < 12 ||
        sb.model.empty_aborts < 28) begin
      bench_fail($sformatf("abort: cases not reached: %s", sb.model.coverage()));
    end
    lane_choice_space();
    lane_choice_full();
    lane_choice_open();
    lane_choice_spread();
    lane_choice_short();
    lane_choice_resume();
    lane_choice_keys();
    shared_staging();
  endtask

  // REINSTALL AFTER AN OPEN RECORD
  // A retire leaves the flow's old bytes left, or its header bytes seen, in the context word.
  // The flow is installed again and data follows at once or a few cycles later, so a parse
  // that starts from the old word instead of a clean one shows on the lanes. The retire is
  // right behind the data that opened the record, or the context is let settle, or other
  // flows pass in between.
  // Installs of two and three beats are sent as well, so that the data also follows right
  // behind the ignored beats of an install.
  task automatic reinstall_open();
    int install_beats[6];
    int gaps[6];
    int behind[4];
    int late[4];
    int retired;
    install_beats = '{1, 2, 3, 2, 1, 3};
    gaps = '{0, 0, 0, 1, 2, 4};
    foreach (behind[i]) behind[i] = 0;
    foreach (late[i]) late[i] = 0;
    retired = sb.model.record_reasons[RECORD_RETIRE];
    for (int route = 0; route < 3; route++) begin
      for (int held = 1; held <= 5; held++) begin
        int flow;
        trs_sender f;
        flow = 320 + 5 * route + held - 1;
        f = sender(flow);
        f.body_min = 40;
        f.body_max = 160;
        install(flow);
        for (int step = 0; step < 6; step++) begin
          int extra;

          // open the record: 1 to 4 header bytes, or the whole header and up to 30 body bytes
          if (held < 5) begin
            send(take(flow, f.to_next_header() + held));
          end else begin
            send(take(flow, f.to_next_header() + 5 + rng.range(0, 30)));
          end
          if (sb.model.flows[flow].record == null ||
              (held < 5 && sb.model.flows[flow].header_seen != held) ||
              (held == 5 && sb.model.flows[flow].body_left == 0)) begin
            bench_fail($sformatf("reinstall: flow %0d not left open as intended (%s)", flow,
                                 sb.model.flow_state(10'(flow))));
          end

          send(cfg(10'(flow), OP_RETIRE));
          if (route == 1) begin
            wait_sent();
            wait_cycles(30);
          end else if (route == 2) begin
            send(take(335 + step % 4, rng.range(1, 40)));
            send(take(flow + 256, rng.range(1, 40)));
          end

          // install at the next header, data behind it
          f.drop(f.to_next_header());
          f.ensure(5);
          send(cfg(10'(flow), OP_INSTALL, f.seq, f.header_records[0], 0, install_beats[step]));
          send(take(flow, rng.range(1, 100), gaps[step]));
          wait_sent();
          extra = int'(sop_spacing) - install_beats[step] - gaps[step];
          if (gaps[step] == 0 && extra == 0) begin
            behind[install_beats[step]]++;
          end else if (gaps[step] == 0) begin
            late[install_beats[step]]++;
          end
          send(take(flow, rng.range(1, 80), rng.range(0, 3)));
        end
      end
    end
    drain("reinstall");

    $display("NOTE abort: reinstall data right behind installs of 1/2/3 beats %0d/%0d/%0d, later %0d/%0d/%0d",
             behind[1], behind[2], behind[3], late[1], late[2], late[3]);
    retired = sb.model.record_reasons[RECORD_RETIRE] - retired;
    if (retired != 90 || behind[1] < 5 || behind[2] < 10 || behind[3] < 10) begin
      bench_fail($sformatf("reinstall: %0d of 90 records aborted by retire, data right behind %0d/%0d/%0d of 15 installs of 1/2/3 beats",
                           retired, behind[1], behind[2], behind[3]));
    end
  endtask

  // LANE CHOICE
  // Lanes are held not ready, so that what each holds is known and stays put, and units and
  // records of new flows are sent one at a time. The lane of each follows from the rule alone,
  // whose keys are at least 16 free staging entries, fewest counted open records, a lane outside
  // the staging pool of another piece of the same beat, most free entries and lowest index.
  task automatic expect_lane(string where, int flow, int lane);
    if (!sb.start_lane.exists(flow)) begin
      bench_fail($sformatf("%s: no unit of flow %0d reached a lane", where, flow));
    end else if (sb.start_lane[flow] != lane) begin
      bench_fail($sformatf("%s: flow %0d started on lane %0d, expected lane %0d", where, flow, sb.start_lane[flow],
                           lane));
    end
  endtask

  task automatic hold_lanes(int percent);
    for (int k = 0; k < LANES; k++) begin
      lane_ready_percent[k] = percent;
    end
  endtask

  function automatic void raw_unit(int flow, int beats);
    byte unsigned bytes[$];
    random_bytes(bytes, 32 * beats);
    send(bytes_segment(10'(flow), rng.next(), bytes));
  endfunction

  // Lanes drain and are then held, so that every lane has all its staging space free.
  task automatic settle_lanes();
    hold_lanes(100);
    wait_sent();
    wait_cycles(30);
    while (lanes_idle < 40) begin
      @(posedge core_clk);
    end
    hold_lanes(0);
  endtask

  // A segment that a wrong lane choice leaves waiting on a held lane is let go after a while,
  // so that the check names the lanes instead of the watchdog firing.
  task automatic wait_sent_within(int cycles);
    for (int i = 0; i < cycles && (seg_queue.size() > 0 || seg_current != null); i++) begin
      @(posedge core_clk);
    end
  endtask

  function automatic void install_records(int flow, int bodies[$]);
    trs_sender f;
    f = sender(flow);
    foreach (bodies[i]) begin
      f.add_record(bodies[i]);
    end
    install(flow);
  endfunction

  task automatic expect_record_lane(string where, bit [63:0] record, int lane);
    if (!sb.record_lane.exists(record)) begin
      bench_fail($sformatf("%s: record %0d reached no lane", where, record));
    end else if (sb.record_lane[record] != lane) begin
      bench_fail($sformatf("%s: record %0d started on lane %0d, expected lane %0d", where, record,
                           sb.record_lane[record], lane));
    end
  endtask

  // Records left open by the cases above are retired first, so that every lane starts with none.
  task automatic retire_open();
    int count;
    count = 0;
    for (int flow = 0; flow < FLOW_COUNT; flow++) begin
      if (sb.model.flows[flow].record != null) begin
        send(cfg(10'(flow), OP_RETIRE));
        count++;
      end
    end
    drain("retire open records");
    $display("NOTE abort: %0d open records retired before the lane choice", count);
  endtask

  // A reset leaves each lane one fresh block and 14 free blocks in each pool.
  task automatic fresh_pools();
    rate_restart();
    settle_lanes();
  endtask

  // Free space decides between lanes with no open unit. Lane 0 holds one beat more than lane 1
  // and lanes 2 and 3 hold more still, so the last unit goes to lane 1. The load steps through
  // eight sizes, so that the free space of lane 0 takes eight successive values.
  task automatic lane_choice_space();
    retire_open();
    for (int load = 4; load < 12; load++) begin
      int flow;
      flow = 400 + 5 * (load - 4);
      hold_lanes(0);
      raw_unit(flow, load);
      quiet();
      raw_unit(flow + 1, load - 1);
      quiet();
      raw_unit(flow + 2, load + 3);
      quiet();
      raw_unit(flow + 3, load + 3);
      quiet();
      raw_unit(flow + 4, 1);
      quiet();
      hold_lanes(100);
      drain("lane choice by space");
      expect_lane("lane choice by space", flow, 0);
      expect_lane("lane choice by space", flow + 1, 1);
      expect_lane("lane choice by space", flow + 2, 2);
      expect_lane("lane choice by space", flow + 3, 3);
      expect_lane("lane choice by space", flow + 4, 1);
    end
  endtask

  // The same with full pools, from a reset, so that each lane starts a fresh block. Units of
  // 36, 36, 28 - less and 26 beats go to lanes 0, 2, 1 and 3. Each partner of a loaded lane
  // counts 28 (its current block, the five free blocks and its packer), and the third and fourth
  // units leave each pool with no free block. Lanes 0 and 2 then count 2 (36 less 34), lane 3
  // counts its packer's 2 free entries and lane 1 its packer's less, though it holds only 22
  // unread entries. The last unit therefore takes lane 0 while less is 1 or 2 and lane 1 after.
  task automatic lane_choice_full();
    int lanes[5];
    for (int less = 1; less <= 4; less++) begin
      int flow;
      flow = 440 + 5 * (less - 1);
      lanes = '{0, 2, 1, 3, (less > 2) ? 1 : 0};
      fresh_pools();
      raw_unit(flow, 36);
      quiet();
      raw_unit(flow + 1, 36);
      quiet();
      raw_unit(flow + 2, 28 - less);
      quiet();
      raw_unit(flow + 3, 26);
      quiet();
      raw_unit(flow + 4, 1);
      quiet();
      hold_lanes(100);
      drain("lane choice with full pools");
      for (int i = 0; i < 5; i++) begin
        expect_lane("lane choice with full pools", flow + i, lanes[i]);
      end
    end
  endtask

  // Open records decide, and a short record only while its own segment is sent. A opens on
  // lane 0 and stops counting at its segment end, and its words leave before the lanes are
  // held, so B finds nothing counted and equal space everywhere and takes lane 0 as well. C, D
  // and E take lanes 1 to 3. B ends, then A ends right behind a long stretch of D that lane 2
  // takes slowly, so the pass that continues and closes A waits in the pipeline. Lane 0 is then
  // the only lane with no counted record, and G takes it. Had A or B stayed counted, G would
  // have gone to lane 3, which holds least.
  task automatic lane_choice_open();
    int flows[6];
    int bodies[6];
    int lanes[6];
    trs_sender f;
    flows = '{470, 471, 472, 473, 474, 475};
    bodies = '{99, 300, 2000, 4000, 2000, 59};
    lanes = '{0, 0, 1, 2, 3, 0};
    for (int i = 0; i < 6; i++) begin
      f = sender(flows[i]);
      f.body_min = bodies[i];
      f.body_max = bodies[i];
      install(flows[i]);
    end
    send(take(flows[0], 64));
    settle_lanes();
    send(take(flows[1], 64));
    quiet();
    for (int i = 2; i <= 3; i++) begin
      send(take(flows[i], 320));
      quiet();
    end
    send(take(flows[4], 64));
    quiet();
    send(take(flows[1], sender(flows[1]).to_next_header()));
    quiet();
    lane_ready_percent[2] = 10;
    send(take(flows[3], 1400));
    send(take(flows[0], sender(flows[0]).to_next_header()));
    send(take(flows[5], 64));
    wait_sent_within(4000);
    wait_cycles(400);
    hold_lanes(100);
    for (int i = 0; i < 6; i++) begin
      send(cfg(10'(flows[i]), OP_RETIRE));
    end
    drain("lane choice by open records");
    for (int i = 0; i < 6; i++) begin
      expect_lane("lane choice by open records", flows[i], lanes[i]);
    end
  endtask

  // Open counts far apart. Fourteen records are opened on each lane, and those on lanes 0 to 2
  // end, so lane 3 leads the others by 14. The next 42 records must fill lanes 0 to 2 evenly.
  // Retires then take lane 3 back to none while the others hold 14, and the next 14 records
  // must all go to lane 3. Lanes are ready and drain between segments, so free space ties.
  int spread_open[LANES];
  int spread_lane[int];

  task automatic open_on_fewest(int flow);
    int lane;
    lane = 0;
    for (int k = 1; k < LANES; k++) begin
      if (spread_open[k] < spread_open[lane]) begin
        lane = k;
      end
    end
    sender(flow).body_min = 300;
    sender(flow).body_max = 300;
    install(flow);
    send(take(flow, 64));
    quiet(24);
    spread_lane[flow] = lane;
    spread_open[lane]++;
  endtask

  task automatic expect_spread(string where, int first, int last);
    quiet(200);
    for (int flow = first; flow <= last; flow++) begin
      expect_lane(where, flow, spread_lane[flow]);
    end
  endtask

  task automatic lane_choice_spread();
    foreach (spread_open[k]) spread_open[k] = 0;
    hold_lanes(100);

    // fourteen open on every lane
    for (int flow = 600; flow < 656; flow++) begin
      open_on_fewest(flow);
    end
    expect_spread("lane choice, 14 open records per lane", 600, 655);

    // lane 3 ahead by 14
    for (int flow = 600; flow < 656; flow++) begin
      if (spread_lane[flow] != 3) begin
        send(take(flow, sender(flow).to_next_header()));
        spread_open[spread_lane[flow]]--;
      end
    end
    quiet();
    for (int flow = 656; flow < 698; flow++) begin
      open_on_fewest(flow);
    end
    expect_spread("lane choice, lane 3 ahead by 14 open records", 656, 697);
    if (spread_open[0] != 14 || spread_open[1] != 14 || spread_open[2] != 14) begin
      bench_fail($sformatf("lane choice bench error: open records %p", spread_open));
    end

    // lane 3 behind by 14
    for (int flow = 600; flow < 656; flow++) begin
      if (spread_lane[flow] == 3) begin
        send(cfg(10'(flow), OP_RETIRE));
        spread_open[3]--;
      end
    end
    quiet();
    for (int flow = 698; flow < 712; flow++) begin
      open_on_fewest(flow);
    end
    expect_spread("lane choice, lane 3 behind by 14 open records", 698, 711);
    for (int flow = 698; flow < 712; flow++) begin
      if (spread_lane[flow] != 3) begin
        bench_fail($sformatf("lane choice bench error: flow %0d predicted on lane %0d", flow, spread_lane[flow]));
      end
    end

    for (int flow = 600; flow < 712; flow++) begin
      if (spread_lane[flow] != 3 || flow >= 698) begin
        send(cfg(10'(flow), OP_RETIRE));
      end
    end
    drain("lane choice with many open records");
  endtask

  // A record left open at its segment end keeps counting only when the high byte of its length
  // has been seen and is not 0. The record opens on lane 0 of an idle block and its words leave.
  // A unit sent with the lanes held then takes lane 0 if the record stopped counting and lane 1
  // if it still counts. The rows cut the record inside its body, after one to three header
  // bytes and after byte 3, at lengths of 255 and 256.
  task automatic lane_choice_short();
    int bodies[7];
    int cut[7];
    int lanes[7];
    bodies = '{255, 256, 300, 300, 300, 255, 256};
    cut = '{64, 64, 1, 2, 3, 4, 4};
    lanes = '{0, 1, 0, 0, 0, 0, 1};
    for (int i = 0; i < 7; i++) begin
      int flow;
      int records[$];
      string where;
      flow = 720 + 2 * i;
      where = $sformatf("lane choice, length %0d cut after %0d bytes", bodies[i], cut[i]);
      records = {bodies[i]};
      install_records(flow, records);
      send(take(flow, cut[i]));
      settle_lanes();
      raw_unit(flow + 1, 1);
      quiet();
      hold_lanes(100);
      send(cfg(10'(flow), OP_RETIRE));
      drain(where);
      expect_lane(where, flow, 0);
      expect_lane(where, flow + 1, lanes[i]);
    end
  endtask

  // A record that stopped counting counts again from the beat in which its flow's next segment
  // continues it, and goes on counting once that segment has shown a length high byte that is
  // not 0. Each record opens on lane 0 with its header cut before the high byte, and a unit sent
  // with the lanes held takes lane 0. The next segment of the flow brings the high byte. A unit
  // right behind it takes lane 1, and so does a unit sent after the lanes have drained. In the
  // last row the high byte is 0 and the record stays uncounted.
  task automatic lane_choice_resume();
    int bodies[4];
    int cut[4];
    int more[4];
    bit counted[4];
    bodies = '{300, 300, 256, 255};
    cut = '{2, 3, 1, 1};
    more = '{30, 1, 3, 3};
    counted = '{1'b1, 1'b1, 1'b1, 1'b0};
    for (int i = 0; i < 4; i++) begin
      int flow;
      int records[$];
      string where;
      flow = 740 + 4 * i;
      where = $sformatf("lane choice, length %0d resumed after %0d header bytes", bodies[i], cut[i]);
      records = {bodies[i]};
      install_records(flow, records);
      send(take(flow, cut[i]));
      settle_lanes();
      raw_unit(flow + 1, 1);
      settle_lanes();

      // resume, with a unit right behind
      send(take(flow, more[i]));
      if (counted[i]) begin
        raw_unit(flow + 2, 1);
      end
      settle_lanes();
      raw_unit(flow + 3, 1);
      quiet();
      hold_lanes(100);
      send(cfg(10'(flow), OP_RETIRE));
      drain(where);
      expect_lane(where, flow, 0);
      expect_lane({where, ", before"}, flow + 1, 0);
      if (counted[i]) begin
        expect_lane({where, ", right behind"}, flow + 2, 1);
      end
      expect_lane({where, ", after"}, flow + 3, counted[i] ? 1 : 0);
    end
  endtask

  // Lanes 1 to 3 each hold one counted record, and lane 0 none.
  task automatic lane_choice_base();
    int records[$];
    records = {300};
    for (int k = 0; k < LANES; k++) begin
      install_records(760 + k, records);
      send(take(760 + k, 64));
      settle_lanes();
    end
    send(cfg(10'd760, OP_RETIRE));
    settle_lanes();
  endtask

  // Lanes with at least 16 free staging entries rank ahead of the open-record count. A unit of
  // 20 or 23 beats takes lane 0, the only lane with no counted record, and stays there with the
  // lanes held. The up to four words read toward the port no longer count, so lane 0 has 16 to
  // 18 free entries after 20 beats and 13 to 15 after 23. A one-beat unit then takes lane 0, or
  // lane 1 when lane 0 is under 16.
  task automatic lane_choice_free();
    int beats[2];
    int lanes[2];
    beats = '{20, 23};
    lanes = '{0, 1};
    for (int i = 0; i < 2; i++) begin
      int flow;
      string where;
      flow = 764 + 2 * i;
      where = $sformatf("lane choice behind a unit of %0d beats", beats[i]);
      raw_unit(flow, beats[i]);
      quiet();
      raw_unit(flow + 1, 1);
      quiet();
      settle_lanes();
      expect_lane(where, flow, 0);
      expect_lane(where, flow + 1, lanes[i]);
    end
  endtask

  // The lane that takes the last piece of a record of 1,536 bytes or more is ranked for the
  // flow's next record in the same beat when the ending record's bytes in that segment began at
  // a beat's first byte, and it then counts one record fewer. R opens on lane 0, the only lane
  // with no counted record, and S starts in the beat where R ends. S stays on lane 0 when R
  // qualifies. At 1,535 bytes R does not, and S goes to lane 2, because lane 1 shares lane 0's
  // pool. R's last piece comes in a segment of its own, either short and after R's earlier
  // words have left, or long and taken by lane 0 at a tenth of the rate, so that lane 0 is
  // under 16 free entries when S is placed. A unit right behind S must then avoid lane 0.
  // The long piece follows a 12-byte opening segment, because a record of exactly 1,536 bytes
  // that starts on a beat's first byte in the segment where it ends also ends on a beat's last
  // byte. Lane 0 then still holds a unit of 16 beats, so that R's last piece fills it further.
  task automatic lane_choice_same_beat();
    int totals[4];
    bit long_piece[4];
    int lanes[4];
    totals = '{1536, 1535, 1536, 1535};
    long_piece = '{1'b0, 1'b0, 1'b1, 1'b1};
    lanes = '{0, 2, 0, 2};
    for (int i = 0; i < 4; i++) begin
      int flow;
      int records[$];
      bit [63:0] ending;
      bit [63:0] following;
      string where;
      flow = 768 + i;
      where = $sformatf("lane choice where a record of %0d bytes ends (%s)", totals[i],
                        long_piece[i] ? string'("long last piece") : string'("last piece alone"));
      records = {totals[i] - 5, 35};
      install_records(flow, records);
      ending = sender(flow).header_records[0];
      following = sender(flow).header_records[1];
      if (long_piece[i]) begin
        raw_unit(780 + i, 16);
        quiet();
        send(take(flow, 12));
        quiet();
        lane_ready_percent[0] = 10;
        send(take(flow, totals[i] - 12 + 40));
        raw_unit(790 + i, 1);
        wait_sent_within(4000);
      end else begin
        hold_lanes(100);
        send(take(flow, totals[i] - 20));
        settle_lanes();
        send(take(flow, 60));
        wait_sent_within(4000);
      end
      wait_cycles(60);
      settle_lanes();
      if (long_piece[i]) begin
        expect_lane(where, 780 + i, 0);
        if (sb.start_lane.exists(790 + i) && sb.start_lane[790 + i] == 0) begin
          bench_fail($sformatf("%s: a unit right behind S took lane 0, so lane 0 may never have been short of space",
                               where));
        end
      end
      expect_record_lane(where, ending, 0);
      expect_record_lane(where, following, lanes[i]);
    end
  endtask

  // When a record of 1,536 bytes or more ends on a beat's last byte and its segment goes on,
  // its lane is exempt from the 16-entry key for the new records of the next beat. R opens on
  // lane 0 and its first piece leaves. The lanes are then held, and 24 beats of R come in and
  // settle, so that lane 0 has 12 to 14 free entries but still the fewest counted records. R's
  // last beat and S follow in one segment, S from the next beat, and S stays on lane 0 when R
  // qualifies. At 1,535 bytes, or when R's segment ends with R and S comes in the next one,
  // lane 0 ranks behind the other lanes, which tie, and S goes to lane 1.
  // The 24 beats settle before the last segment, because the count of free entries can trail
  // the beats that have just been steered. The last row holds lane 0 as the first does, so its
  // result also shows that lane 0 was ranked behind the others without the exemption.
  task automatic lane_choice_edge();
    int totals[3];
    bit split[3];
    int lanes[3];
    totals = '{1536, 1535, 1536};
    split = '{1'b0, 1'b0, 1'b1};
    lanes = '{0, 1, 1};
    for (int i = 0; i < 3; i++) begin
      int flow;
      int records[$];
      bit [63:0] ending;
      bit [63:0] following;
      string where;
      flow = 773 + i;
      where = $sformatf("lane choice where a record of %0d bytes ends on a beat's last byte (%s)", totals[i],
                        split[i] ? string'("segment ends with it") : string'("segment goes on"));
      records = {totals[i] - 5, 35};
      install_records(flow, records);
      ending = sender(flow).header_records[0];
      following = sender(flow).header_records[1];

      // first piece, drained
      hold_lanes(100);
      send(take(flow, totals[i] - 800));
      settle_lanes();

      // 24 beats held on lane 0
      send(take(flow, 768));
      quiet();
      if (sender(flow).to_next_header() != 32) begin
        bench_fail($sformatf("%s: bench error, %0d bytes of the record left instead of one beat", where,
                             sender(flow).to_next_header()));
      end

      // last beat, then the next record
      if (split[i]) begin
        send(take(flow, 32));
        send(take(flow, 40));
      end else begin
        send(take(flow, 32 + 40));
      end
      wait_sent_within(4000);
      wait_cycles(60);
      settle_lanes();
      expect_record_lane(where, ending, 0);
      expect_record_lane(where, following, lanes[i]);
      if (split[i] && sb.record_lane.exists(following) && sb.record_lane[following] == 0) begin
        bench_fail($sformatf("%s: lane 0 was ranked for S behind 24 held beats of R, %s", where,
                             "so the 1,536-byte row may have kept S there without the exemption"));
      end
    end
  endtask

  // The same with R starting at byte 20 of the segment, behind a whole record Q, while lanes 0
  // and 1 hold no counted record. Q takes lane 0, and R, kept off lane 0 in that beat, takes
  // lane 1. R does not qualify, so S goes to lane 0. Had lane 1 been ranked, it would have tied
  // with lane 0 and won, since lane 0 is its pool partner. The input is paced to about lane 1's
  // rate, so that R holds few blocks of the pool and lane 0 keeps 16 free entries for S.
  task automatic lane_choice_unaligned();
    int records[$];
    bit [63:0] numbers[3];
    string where;
    where = "lane choice where a record of 2048 bytes from byte 20 ends";
    send(cfg(10'd761, OP_RETIRE));
    settle_lanes();
    records = {15, 2043, 35};
    install_records(772, records);
    for (int i = 0; i < 3; i++) begin
      numbers[i] = sender(772).header_records[i];
    end
    lane_ready_percent[1] = 100;
    valid_idle_percent = 60;
    send(take(772, 20 + 2048 + 40));
    wait_sent_within(4000);
    valid_idle_percent = 0;
    wait_cycles(60);
    settle_lanes();
    expect_record_lane(where, numbers[0], 0);
    expect_record_lane(where, numbers[1], 1);
    expect_record_lane(where, numbers[2], 0);
  endtask

  task automatic lane_choice_keys();
    lane_choice_base();
    lane_choice_free();
    lane_choice_same_beat();
    lane_choice_edge();
    lane_choice_unaligned();
    hold_lanes(100);
    send(cfg(10'd762, OP_RETIRE));
    send(cfg(10'd763, OP_RETIRE));
    drain("lane choice keys");
    for (int k = 0; k < LANES; k++) begin
      expect_lane("lane choice, one counted record per lane", 760 + k, k);
    end
  endtask

  // SHARED STAGING
  // From a reset, a held lane takes 14 blocks of its pool (56 entries) and 4 entries in its
  // packer, 60 beats of 32 bytes, while its partner holds one block. The words that it reads
  // toward its port free nothing, because its first block is not read to the end. The input
  // takes up to 10 more beats behind a waiting piece, a depth of the pipeline and not of the
  // pool, so the stop is compared between rows and only bounded by itself.
  localparam int LANE_TAKES = 60;
  localparam int INPUT_SLACK = 10;

  // Beats taken since start, once the input has been stopped for 200 cycles.
  task automatic beats_at_stop(string where, longint start, output longint beats);
    int stopped;
    stopped = 0;
    for (int i = 0; i < 20000 && stopped < 200; i++) begin
      @(posedge core_clk);
      stopped = (seg_valid && !seg_ready) ? stopped + 1 : 0;
    end
    beats = beats_accepted - start;
    if (stopped < 200) begin
      bench_fail($sformatf("%s: the input did not stop (%0d beats taken)", where, beats));
    end
  endtask

  // All lanes are held. A unit of 80 beats goes to lane 0 of a fresh pool, or to lane 1 behind
  // 22 beats on lane 0, which then holds six blocks. Lane 0 holds two or more and keeps no
  // reserve, so lane 1 can take only the nine free blocks besides its current one, and the
  // second stop comes 16 beats earlier.
  task automatic shared_stop(output longint alone);
    longint stops[2];
    string where;
    where = "shared staging, one lane held to its stop";
    watchdog_pause = 1'b1;
    for (int i = 0; i < 2; i++) begin
      int flow;
      longint start;
      flow = 800 + 2 * i;
      fresh_pools();
      if (i == 1) begin
        raw_unit(flow, 22);
        quiet();
      end
      start = beats_accepted;
      raw_unit(flow + 1, 80);
      beats_at_stop(where, start, stops[i]);
      hold_lanes(100);
      drain(where);
      if (i == 1) begin
        expect_lane(where, flow, 0);
      end
      expect_lane(where, flow + 1, i);
    end
    watchdog_pause = 1'b0;
    $display("NOTE shared staging: a held lane stopped the input after %0d beats alone and %0d beside six blocks",
             stops[0], stops[1]);
    if (stops[0] < LANE_TAKES || stops[0] > LANE_TAKES + INPUT_SLACK) begin
      bench_fail($sformatf("%s: input stopped after %0d beats, expected %0d to %0d", where, stops[0], LANE_TAKES,
                           LANE_TAKES + INPUT_SLACK));
    end
    if (stops[0] - stops[1] != 16) begin
      bench_fail($sformatf("%s: input stopped after %0d beats beside a loaded partner and %0d alone, expected 16 fewer",
                           where, stops[1], stops[0]));
    end
    alone = stops[0];
  endtask

  // From a reset, lane 0 is held with record A open while lane 1 drains. Lanes 2 and 3 each
  // hold a counted record and 25 beats of it, so that they rank behind lane 1 on both the
  // 16-entry key and the open count. A opens with two entries of lane 0's first block, and the
  // four words that held lane 0 reads toward its port are the block's other two, so the block
  // is freed and A stops the input two beats later than a held lane alone. A's segments of 8
  // beats alternate with two-beat units, and the seven units ahead of A's first waiting piece
  // must take lane 1 and leave it.
  task automatic shared_partner(longint alone);
    int records[$];
    int units;
    longint start;
    longint beats;
    string where;
    where = "shared staging, partner of a held lane";
    records = {12000};
    fresh_pools();
    for (int k = 0; k < LANES; k++) begin
      install_records(810 + k, records);
      send(take(810 + k, 64));
      settle_lanes();
    end
    send(cfg(10'd811, OP_RETIRE));
    settle_lanes();
    send(take(812, 800));
    send(take(813, 800));
    quiet();

    // A against units
    watchdog_pause = 1'b1;
    lane_ready_percent[1] = 100;
    start = beats_accepted;
    units = sb.lane_units[1];
    for (int i = 0; i < 10; i++) begin
      send(take(810, 256));
      raw_unit(820 + i, 2);
    end
    beats_at_stop(where, start, beats);
    units = sb.lane_units[1] - units;
    beats -= 2 * units;
    if (units != (LANE_TAKES + 2) / 8) begin
      bench_fail($sformatf("%s: %0d units left lane 1 while lane 0 was held, expected %0d", where, units,
                           (LANE_TAKES + 2) / 8));
    end
    if (beats != alone + 2) begin
      bench_fail($sformatf("%s: input stopped with %0d beats that had not left, expected %0d", where, beats,
                           alone + 2));
    end
    watchdog_pause = 1'b0;

    hold_lanes(100);
    send(cfg(10'd810, OP_RETIRE));
    send(cfg(10'd812, OP_RETIRE));
    send(cfg(10'd813, OP_RETIRE));
    drain(where);
    for (int i = 0; i < (LANE_TAKES + 2) / 8; i++) begin
      expect_lane(where, 820 + i, 1);
    end
  endtask

  // From a reset, with every lane held, lane 0 takes a unit of n beats and lanes 2 and 3 one of
  // 8 beats each, so that lanes 2 and 3 count 30 free entries. Lane 1 would count 36 on its
  // share, but lane 0 holds n / 4 + 1 blocks (rounded down), and lane 1 can write only its
  // current block, the 14 - n / 4 free ones and its packer, 64 - 4 * (n / 4) entries. A
  // one-beat unit takes lane 1 at n = 35, where it counts 32, and lane 2 at n = 36, where it
  // counts 28.
  task automatic shared_choice();
    int loads[2];
    int lanes[2];
    loads = '{35, 36};
    lanes = '{1, 2};
    for (int i = 0; i < 2; i++) begin
      int flow;
      string where;
      flow = 830 + 4 * i;
      where = $sformatf("shared staging, lane choice beside %0d beats on the partner", loads[i]);
      fresh_pools();
      raw_unit(flow, loads[i]);
      quiet();
      raw_unit(flow + 1, 8);
      quiet();
      raw_unit(flow + 2, 8);
      quiet();
      raw_unit(flow + 3, 1);
      quiet();
      hold_lanes(100);
      drain(where);
      expect_lane(where, flow, 0);
      expect_lane(where, flow + 1, 2);
      expect_lane(where, flow + 2, 3);
      expect_lane(where, flow + 3, lanes[i]);
    end
  endtask

  // From a reset, with every lane held, lane 0 takes 22 beats and holds six blocks, and lane 1
  // takes 20 and holds six more. Each has read two entries toward its port, so lane 1 counts
  // 36 - 18 = 18 on its unread entries and 20 + 4 = 24 on its room. Unread entries and room add
  // up to 38, only a little above the share of 32, and the lower count must still decide.
  // Lanes 2 and 3 then take n beats each. A one-beat unit takes lane 2 at n = 17, where lanes 2
  // and 3 count 21, and lane 1 at n = 21, where they count 17. Rows three and four swap the loads
  // of lanes 0 and 1. Lane 0 then counts 18 against 24 on its room and takes the unit at n = 21.
  // In the fifth row lane 0 takes 4 beats and lane 1 takes 36, so they hold two and ten blocks.
  // Lane 0 counts 34 on its unread entries but only 4 + 16 + 4 = 24 on its room, and lane 1
  // counts 2. Lanes 2 and 3 count 22 at n = 16, so the unit takes lane 0.
  task automatic shared_credit();
    int pair[5][2];
    int loads[5];
    int lanes[5];
    pair = '{'{22, 20}, '{22, 20}, '{20, 22}, '{20, 22}, '{4, 36}};
    loads = '{17, 21, 17, 21, 16};
    lanes = '{2, 1, 2, 0, 0};
    for (int i = 0; i < 5; i++) begin
      int flow;
      string where;
      flow = 840 + 5 * i;
      where = $sformatf("shared staging, lane choice beside %0d and %0d beats on lanes 0 and 1, %0d on lanes 2 and 3",
                        pair[i][0], pair[i][1], loads[i]);
      fresh_pools();
      raw_unit(flow, pair[i][0]);
      quiet();
      raw_unit(flow + 1, pair[i][1]);
      quiet();
      raw_unit(flow + 2, loads[i]);
      quiet();
      raw_unit(flow + 3, loads[i]);
      quiet();
      raw_unit(flow + 4, 1);
      quiet();
      hold_lanes(100);
      drain(where);
      for (int k = 0; k < LANES; k++) begin
        expect_lane(where, flow + k, k);
      end
      expect_lane(where, flow + 4, lanes[i]);
    end
  endtask

  task automatic shared_staging();
    longint alone;
    shared_stop(alone);
    shared_partner(alone);
    shared_choice();
    shared_credit();
  endtask

  task automatic test_rearm();
    trs_sender f;
    bit [31:0] header_seq;
    bit [63:0] record;
    int flow;
    later_junk = 1'b1;

    for (int round = 0; round < 2; round++) begin
      // start near the wrap of the sequence on the second round
      flow = 700 + round * 20;
      f = sender(flow);
      f.body_min = 20;
      f.body_max = 120;
      if (round == 1) begin
        f.seq = 32'hFFFF_FF00;
      end
      install(flow);
      send(take(flow, 300));
      f.drop(50);
      send(take(flow, 60));

      // behind the expected sequence: refused
      send(cfg(10'(flow), OP_REARM, f.seq - 32'd1, 64'd5));
      send(cfg(10'(flow), OP_REARM, f.seq - 32'h8000_0000, 64'd5));
      send(cfg(10'(flow), OP_REARM, f.seq - 32'd500, 64'd5));

      // reached at a segment start
      f.header_ahead(1, header_seq, record);
      send(cfg(10'(flow), OP_REARM, header_seq, record));
      send(take(flow, int'(header_seq - f.seq)));
      send(take(flow, 100));
      send(take(flow, 50));

      // reached inside a segment, the segment before R not reaching it
      f.drop(33);
      send(take(flow, 40));
      f.header_ahead(70, header_seq, record);
      send(cfg(10'(flow), OP_REARM, header_seq - 32'd10, record + 64'd100));
      send(cfg(10'(flow), OP_REARM, header_seq, record));
      send(take(flow, 30));
      send(take(flow, int'(header_seq - f.seq) + 50));
      send(take(flow, 100));

      // passed by a segment start, then plain pass-through
      f.drop(9);
      send(take(flow, 20));
      f.header_ahead(30, header_seq, record);
      send(cfg(10'(flow), OP_REARM, header_seq, record));
      f.drop(int'(header_seq - f.seq) + 1);
      send(take(flow, 40));
      send(take(flow, 40));

      // at exactly the expected sequence, and at the last byte of a segment
      f.drop(f.to_next_header());
      send(cfg(10'(flow), OP_REARM, f.seq, f.header_records[0]));
      send(take(flow, 30));
      f.drop(3);
      send(take(flow, 10));
      f.header_ahead(20, header_seq, record);
      send(cfg(10'(flow), OP_REARM, header_seq, record));
      send(take(flow, int'(header_seq - f.seq) + 1));
      send(take(flow, 80));

      // in sync: refused; install of an installed flow: refused
      send(cfg(10'(flow), OP_REARM, f.seq + 32'd10, 64'd1));
      send(cfg(10'(flow), OP_INSTALL, f.seq, 64'd1));

      // re-arm after a bad header, reached inside a segment whose sequence jumped
      f.ensure(f.stream.size() + 10);
      f.add_record(20, 8'd30);
      send(take(flow, f.stream.size()));
      send(take(flow, 10));
      f.drop(100);
      f.header_ahead(10, header_seq, record);
      send(cfg(10'(flow), OP_REARM, header_seq, record));
      f.drop(3);
      send(take(flow, int'(header_seq - f.seq) + 40));
      send(take(flow, 50));
      wait_sent();
    end

    // flows not installed, unknown opcodes, multi-beat configuration packets
    send(cfg(10'd990, OP_REARM, 32'd0, 64'd0));
    send(cfg(10'd990, OP_RETIRE));
    send(cfg(10'd990, 8'd0));
    send(cfg(10'd990, 8'd4, 32'd0, 64'd0, 0, 3));
    send(cfg(10'd990, 8'd255));
    send(cfg(10'(700), 8'd128));
    send(cfg(10'd991, OP_INSTALL, 32'd1000, 64'd9, 0, 2));
    send(cfg(10'd991, OP_INSTALL, 32'd1000, 64'd9, 0, 3));
    send(cfg(10'd991, OP_REARM, 32'd1000, 64'd9, 0, 2));
    begin
      byte unsigned bytes[$];
      good_record(bytes, 40);
      send(bytes_segment(10'd991, 32'd1000, bytes));
    end
    send(cfg(10'd991, OP_RETIRE, 32'd0, 64'd0, 0, 2));
    send(cfg(10'd991, OP_RETIRE));
    bitmap_rows(3);
    flow_table_sweep();
    drain("rearm");
    if (sb.model.rearm_inside < 4 || sb.model.rearm_at_start < 2 || sb.model.pass_reasons[PASS_REARM_PASSED] < 2 ||
        sb.model.config_results[3][RESULT_REFUSED] < 8 || sb.model.config_results[0][RESULT_UNKNOWN] < 4) begin
      bench_fail($sformatf("rearm: cases not reached: %s", sb.model.coverage()));
    end
  endtask

  // LENGTH HIGH BYTE AT THE END OF A BEAT
  // Byte 3 above 0x48 fails by itself when it is the last byte of its beat, whether byte 4
  // follows in the next beat, in the next segment or not at all. Layouts:
  //   0  header in mid-segment, bytes 0 to 3 ending beat 0 or 1
  //   1  bytes 0 to 3 ending the segment, all in its last beat (of 4, 32 or 20 bytes)
  //   2  bytes 0 to 3 ending the segment, bytes 0 to split-1 in the beat before
  //   3  bytes 0 to split-1 ending one segment, bytes split to 3 the whole next segment
  // The model's outcome is checked against the bad-header rule as well: no record for
  // layouts 0 and 1, a record of split bytes aborted for layouts 2 and 3.
  function automatic void expect_bad_header(string where, trs_segment s, int carried, int unit_length,
                                            bit [63:0] rec_seq);
    trs_desc unit_desc;
    trs_desc abort_desc;
    trs_flow f;
    f = sb.model.flows[s.flow];
    unit_desc = (s.next_index > s.first_index) ? sb.model.descs[s.next_index - 1] : null;
    abort_desc = (s.next_index - 1 > s.first_index) ? sb.model.descs[s.next_index - 2] : null;
    if (unit_desc == null || unit_desc.unit == null || !unit_desc.unit.raw || unit_desc.unit.reason != PASS_BAD_HEADER ||
        unit_desc.unit.bytes.size() != unit_length) begin
      bench_fail($sformatf("bench error: %s: the model gives %s, expected a bad-header unit of %0d bytes", where,
                           sb.model.describe_segment(s), unit_length));
    end
    if (carried < 0 && abort_desc != null && abort_desc.unit != null && abort_desc.unit.abort) begin
      bench_fail($sformatf("bench error: %s: the model aborts a record (%s)", where, sb.model.describe_segment(s)));
    end
    if (carried >= 0 && (abort_desc == null || abort_desc.unit == null || !abort_desc.unit.abort ||
                         abort_desc.unit.reason != RECORD_BAD_HEADER || abort_desc.unit.bytes.size() != carried)) begin
      bench_fail($sformatf("bench error: %s: the model gives %s, expected a record of %0d bytes aborted", where,
                           sb.model.describe_segment(s), carried));
    end
    if (f.in_sync || f.rec_seq != rec_seq) begin
      bench_fail($sformatf("bench error: %s: model flow state %s, expected out of sync at record sequence %0d", where,
                           sb.model.flow_state(s.flow), rec_seq));
    end
  endfunction

  task automatic byte3_case(int flow, int layout, int split, byte unsigned high, bit rearm);
    byte unsigned bytes[$];
    byte unsigned rest[$];
    bit [31:0] seq;
    bit [63:0] record;
    trs_segment s;
    int start;
    int carried;
    int records;
    string where;
    where = $sformatf("byte 3 of %02x, layout %0d split %0d flow %0d", high, layout, split, flow);
    seq = rng.next();
    record = {rng.next()};
    send(cfg(10'(flow), OP_INSTALL, seq, record));
    records = 0;
    case (layout)
      0: start = 32 * split + 28;
      1: start = (split == 0) ? 0 : ((split == 1) ? 60 : 80);
      2: start = 32 - split;
      default: start = rng.range(5, 60);
    endcase
    if (start > 0) begin
      good_record(bytes, start);
      records = 1;
    end
    bytes.push_back(8'd23);
    bytes.push_back(8'h03);
    bytes.push_back(8'h03);
    bytes.push_back(high);
    if (layout == 3) begin
      repeat (4 - split) rest.push_front(bytes.pop_back());
      send(bytes_segment(10'(flow), seq, bytes));
      seq += 32'(bytes.size());
      bytes = rest;
    end else if (layout == 0) begin
      random_bytes(bytes, rng.range(1, 40));
    end
    s = bytes_segment(10'(flow), seq, bytes);
    send(s);
    seq += 32'(bytes.size());
    carried = (layout >= 2) ? split : -1;
    expect_bad_header(where, s, carried, (layout >= 2) ? 4 - split : bytes.size() - start,
                      record + 64'(records) + 64'(carried >= 0));

    // the next segment, with or without a re-arm at its start
    if (rearm) begin
      send(cfg(10'(flow), OP_REARM, seq, record + 64'd100));
      if (sb.model.descs[sb.model.next_index - 1].result != RESULT_DONE) begin
        bench_fail($sformatf("bench error: %s: the model refuses the re-arm", where));
      end
    end
    bytes.delete();
    good_record(bytes, 40);
    good_record(bytes, 9);
    s = bytes_segment(10'(flow), seq, bytes);
    send(s);
    seq += 32'(bytes.size());
    if (!rearm) begin
      if (sb.model.descs[s.first_index].unit == null || sb.model.descs[s.first_index].unit.reason != PASS_OUT_OF_SYNC) begin
        bench_fail($sformatf("bench error: %s: the model does not pass the next segment as out of sync", where));
      end
      send(cfg(10'(flow), OP_REARM, seq, record + 64'd200));
      bytes.delete();
      good_record(bytes, 30);
      send(bytes_segment(10'(flow), seq, bytes));
    end
  endtask

  task automatic test_byte3();
    byte unsigned highs[3];
    int flow;
    highs = '{8'h49, 8'h80, 8'hFF};

    // three beats: a 28-byte record, the header 16 03 03 49 00 from byte 28, 40 bytes of data
    begin
      byte unsigned bytes[$];
      trs_segment s;
      send(cfg(10'd9, OP_INSTALL, 32'd100, 64'd50));
      push_header(bytes, 8'd23, 16'h0303, 16'd23);
      random_bytes(bytes, 23);
      push_header(bytes, 8'h16, 16'h0303, 16'h4900);
      random_bytes(bytes, 40);
      s = bytes_segment(10'd9, 32'd100, bytes);
      send(s);
      expect_bad_header("byte 3 ending beat 0, flow 9", s, -1, 45, 64'd51);
      send(cfg(10'd9, OP_REARM, 32'd173, 64'd60));
      bytes.delete();
      good_record(bytes, 50);
      send(bytes_segment(10'd9, 32'd173, bytes));
    end

    // byte 3 of 0x48 ending a beat: byte 4 decides, in the next beat or segment
    begin
      byte unsigned bytes[$];
      byte unsigned rest[$];
      trs_segment s;
      send(cfg(10'd10, OP_INSTALL, 32'd500, 64'd7));
      good_record(bytes, 28);
      push_header(bytes, 8'd23, 16'h0303, 16'h4801);
      random_bytes(bytes, 20);
      s = bytes_segment(10'd10, 32'd500, bytes);
      send(s);
      expect_bad_header("byte 3 of 48 ending beat 0, byte 4 of 01", s, 4, bytes.size() - 32, 64'd9);

      send(cfg(10'd11, OP_INSTALL, 32'd900, 64'd3));
      bytes.delete();
      good_record(bytes, 30);
      push_header(bytes, 8'd21, 16'h0303, 16'h4801);
      rest.push_back(bytes.pop_back());
      rest.push_front(bytes.pop_back());
      rest.push_front(bytes.pop_back());
      send(bytes_segment(10'd11, 32'd900, bytes));
      random_bytes(rest, 30);
      bytes.delete();
      bytes.push_back(rest.pop_front());
      bytes.push_back(rest.pop_front());
      send(bytes_segment(10'd11, 32'd932, bytes));
      s = bytes_segment(10'd11, 32'd934, rest);
      send(s);
      expect_bad_header("byte 3 of 48 as the last byte of a segment, byte 4 of 01 opening the next", s, 4, rest.size(),
                        64'd5);

      send(cfg(10'd12, OP_INSTALL, 32'd0, 64'd0));
      bytes.delete();
      good_record(bytes, 28);
      good_record(bytes, 18437);
      good_record(bytes, 20);
      send(bytes_segment(10'd12, 32'd0, bytes));
      if (sb.model.flows[12].rec_seq != 64'd3 || !sb.model.flows[12].in_sync) begin
        bench_fail($sformatf("bench error: longest record with byte 3 of 48 ending beat 0: model flow state %s",
                             sb.model.flow_state(10'd12)));
      end
    end

    flow = 880;
    foreach (highs[h]) begin
      for (int split = 0; split < 2; split++) begin
        byte3_case(flow++, 0, split, highs[h], 1'b1);
      end
      for (int layout = 1; layout <= 3; layout++) begin
        for (int split = (layout == 1) ? 0 : 1; split <= ((layout == 1) ? 2 : 3); split++) begin
          byte3_case(flow++, layout, split, highs[h], 1'b0);
          byte3_case(flow++, layout, split, highs[h], 1'b1);
        end
      end
      wait_sent();
    end
  endtask

  task automatic test_malformed();
    int flow;
    later_junk = 1'b1;
    flow = 800;
    test_byte3();
    for (int defect = 0; defect < 6; defect++) begin
      for (int place = 0; place < 6; place++) begin
        byte unsigned bytes[$];
        byte unsigned rest[$];
        bit [31:0] seq;
        int split;
        bit [63:0] record;
        flow++;
        seq = rng.next();
        record = {rng.next()};
        send(cfg(10'(flow), OP_INSTALL, seq, record));
        split = 1 + place % 4;
        if (defect == 5 && split > 3) begin
          split = 3;
        end
        if (split > defect_position(defect)) begin
          split = defect_position(defect);
        end
        case (place)
          0: begin
            // whole header in one beat after a short record
            good_record(bytes, 11);
            bad_header(bytes, defect);
            random_bytes(bytes, 20);
          end
          1: begin
            // header starting a beat of a multi-beat segment
            good_record(bytes, 32);
            bad_header(bytes, defect);
            random_bytes(bytes, 40);
          end
          2, 3: begin
            // header across the beat boundary inside the segment, bad byte in the later beat
            good_record(bytes, 32 - split);
            bad_header(bytes, defect);
            random_bytes(bytes, 30);
          end
          default: begin
            // header across segments, bad byte in the next segment
            good_record(bytes, 40 + place);
            bad_header(rest, defect);
            for (int i = 0; i < split; i++) begin
              bytes.push_back(rest.pop_front());
            end
            random_bytes(rest, 50);
          end
        endcase
        if (place >= 2 && place <= 3 && split == 0) begin
          bytes.delete();
          good_record(bytes, 30);
          bad_header(bytes, defect);
          random_bytes(bytes, 30);
        end
        send(bytes_segment(10'(flow), seq, bytes));
        seq += 32'(bytes.size());
        if (rest.size() > 0) begin
          send(bytes_segment(10'(flow), seq, rest));
          seq += 32'(rest.size());
        end

        // recover with a re-arm at the next segment start
        send(cfg(10'(flow), OP_REARM, seq, record + 64'd50));
        bytes.delete();
        good_record(bytes, (place == 0 && defect % 4 == 0) ? 18432 + 5 : 60);
        good_record(bytes, 7);
        send(bytes_segment(10'(flow), seq, bytes));
        if (place == 5) begin
          send(cfg(10'(flow), OP_RETIRE));
        end
      end
      wait_sent();
    end

    // a second header in the beat is bad, after one that ended there
    for (int n = 0; n < 4; n++) begin
      byte unsigned bytes[$];
      flow++;
      send(cfg(10'(flow), OP_INSTALL, 32'd5000, 64'd1));
      good_record(bytes, 6 + n);
      good_record(bytes, 8);
      bad_header(bytes, n);
      random_bytes(bytes, 3);
      send(bytes_segment(10'(flow), 32'd5000, bytes));
    end

    // long pass-through segments
    begin
      byte unsigned bytes[$];
      random_bytes(bytes, 40000);
      send(bytes_segment(10'd1000, 32'd77, bytes));
      random_bytes(bytes, 25535);
      send(cfg(10'd1001, OP_INSTALL, 32'd0, 64'd0));
      send(bytes_segment(10'd1001, 32'd12345, bytes));
    end

    // bad headers ahead of units of many lengths, so that every bit of a unit's length is
    // one in some unit and zero in another: a header that opened two bytes before the beat
    // that fails it (place 0), a bad first header of a beat (1), a bad second header (2)
    for (int place = 0; place < 3; place++) begin
      int unit_lengths[$];
      unit_lengths = '{73, 100, 165, 300, 600, 1100, 2100, 4200, 8300};
      if (place == 0) begin
        unit_lengths.push_back(16500);
        unit_lengths.push_back(33000);
      end
      foreach (unit_lengths[n]) begin
        byte unsigned bytes[$];
        int unit_start;
        int defect;
        bit [31:0] seq;
        flow++;
        seq = rng.next();
        send(cfg(10'(flow), OP_INSTALL, seq, {rng.next()}));
        case (place)
          0: begin
            good_record(bytes, 62);
            unit_start = 64;
            defect = 3 + n % 3;
          end
          1: begin
            good_record(bytes, 40);
            unit_start = 40;
            defect = n % 6;
          end
          default: begin
            good_record(bytes, 35);
            good_record(bytes, 8);
            unit_start = 43;
            defect = n % 6;
          end
        endcase
        bad_header(bytes, defect);
        random_bytes(bytes, unit_start + unit_lengths[n] + (13 * n + 7 * place) % 32 - bytes.size());
        send_paced(bytes_segment(10'(flow), seq, bytes), 4);
      end
    end

    // the same three places with the bad byte in a full last beat
    for (int place = 0; place < 3; place++) begin
      byte unsigned bytes[$];
      flow++;
      send(cfg(10'(flow), OP_INSTALL, 32'd900, 64'd4));
      case (place)
        0: good_record(bytes, 30);
        1: good_record(bytes, 40);
        default: begin
          good_record(bytes, 35);
          good_record(bytes, 8);
        end
      endcase
      bad_header(bytes, (place == 0) ? 3 : place);
      random_bytes(bytes, 64 - bytes.size());
      send(bytes_segment(10'(flow), 32'd900, bytes));
    end
    drain("malformed");
    if (sb.model.record_reasons[RECORD_BAD_HEADER] < 12 || sb.model.pass_reasons[PASS_BAD_HEADER] < 36 ||
        sb.model.max_pass_length < 65535) begin
      bench_fail($sformatf("malformed: cases not reached: %s", sb.model.coverage()));
    end
  endtask

  task automatic test_pressure();
    int flows[32];
    int tags_full;
    foreach (flows[i]) begin
      flows[i] = 32 * i + i % 4;
      sender(flows[i]).body_min = 0;
      sender(flows[i]).body_max = 60;
      install(flows[i]);
    end

    // many short fragments against slow lanes and descriptors
    lane_ready_percent = '{30, 50, 70, 40};
    desc_ready_percent = 60;
    cpl_delay_min = 1;
    cpl_delay_max = 200;
    for (int n = 0; n < 800; n++) begin
      send_paced(take(flows[rng.below(32)], rng.range(1, 24)));
    end
    lane_ready_percent = '{100, 100, 100, 100};
    lane_stall_percent = 2;
    desc_stall_percent = 2;
    for (int n = 0; n < 400; n++) begin
      send_paced(take(flows[rng.below(32)], rng.range(1, 90)));
    end
    drain("pressure fragments");
    lane_stall_percent = 0;
    desc_stall_percent = 0;
    desc_ready_percent = 100;

    // all 512 tags held by lanes: the input must stall, then recover
    cpl_hold = 1'b1;
    watchdog_pause = 1'b1;
    foreach (flows[i]) begin
      sender(flows[i]).body_min = 0;
      sender(flows[i]).body_max = 0;
    end
    for (int n = 0; n < 200; n++) begin
      send(take(flows[n % 32], 5 * rng.range(3, 6)));
    end
    begin
      realtime start;
      int last;
      int steady;
      start = $realtime;
      last = -1;
      steady = 0;
      while (steady < 300 && $realtime - start < 20000.0) begin
        @(posedge core_clk);
        steady = (sb.in_flight() == last) ? steady + 1 : 0;
        last = sb.in_flight();
      end
      tags_full = sb.in_flight();
      if (tags_full < TAG_COUNT - 3) begin
        bench_fail($sformatf("pressure: %0d tags in flight with completions held, expected about 512", tags_full));
      end
    end
    begin
      longint stalled;
      stalled = stall_cycles;
      wait_cycles(400);
      if (stall_cycles - stalled < 390 || (seg_queue.size() == 0 && seg_current == null)) begin
        bench_fail($sformatf("pressure: input not stalled with all tags in use (%0d stalled cycles)",
                             stall_cycles - stalled));
      end
      if (sb.in_flight() != tags_full) begin
        bench_fail($sformatf("pressure: %0d tags in flight after the stall, %0d before", sb.in_flight(), tags_full));
      end
    end
    cpl_delay_min = 0;
    cpl_delay_max = 0;
    cpl_hold = 1'b0;
    watchdog_pause = 1'b0;
    drain("pressure tags");

    // descriptors held: tags fill behind the output
    desc_block = 1'b1;
    watchdog_pause = 1'b1;
    for (int n = 0; n < 200; n++) begin
      send(take(flows[n % 32], 5 * rng.range(3, 6)));
    end
    wait_cycles(3000);
    if (seg_queue.size() == 0 && seg_current == null) begin
      bench_fail("pressure: input not stalled with descriptors held");
    end
    desc_block = 1'b0;
    watchdog_pause = 1'b0;
    drain("pressure descriptors");

    // completions for tags that are not outstanding
    cpl_delay_min = 1;
    cpl_delay_max = 20;
    begin
      completion_t c;
      int lane;
      int tag;
      int keys[$];
      // not allocated, on every lane in the same cycle
      for (int k = 0; k < LANES; k++) begin
        c.tag = 9'((sb.model.next_index + 50 + k) % TAG_COUNT);
        c.status = 2'd0;
        c.bogus = 1'b1;
        c.due = 0;
        cpl_script[k].push_back(c);
      end
      wait_cycles(100);

      // wrong lane, repeated, and a configuration response's tag, with an older record held
      lane_hold = '{1'b1, 1'b1, 1'b1, 1'b1};
      watchdog_pause = 1'b1;
      for (int n = 0; n < 16; n++) begin
        send(take(flows[n], 10));
      end
      wait_sent();
      wait_cycles(100);
      for (int k = 0; k < LANES; k++) begin
        keys.delete();
        foreach (sb.outstanding[k][t]) keys.push_back(t);
        if (keys.size() > 0) begin
          c.tag = 9'(keys[0]);
          c.bogus = 1'b1;
          cpl_script[(k + 1) % LANES].push_back(c);
        end
      end
      lane = -1;
      for (int k = 0; k < LANES && lane < 0; k++) begin
        keys.delete();
        foreach (sb.outstanding[k][t]) keys.push_back(t);
        if (keys.size() >= 2) begin
          lane = k;
          tag = keys[keys.size() - 1];
        end
      end
      if (lane >= 0) begin
        c.tag = 9'(tag);
        c.bogus = 1'b0;
        cpl_script[lane].push_back(c);
        c.bogus = 1'b1;
        cpl_script[lane].push_back(c);
      end else begin
        bench_fail("pressure: no lane with two held completions for the repeat case");
      end
      send(cfg(10'd3, 8'd77));
      wait_sent();
      wait_cycles(20);
      c.tag = 9'((sb.model.next_index - 1) % TAG_COUNT);
      c.bogus = 1'b1;
      cpl_script[2].push_back(c);
      wait_cycles(200);
      lane_hold = '{1'b0, 1'b0, 1'b0, 1'b0};
      watchdog_pause = 1'b0;
      drain("pressure bogus");
      send(cfg(10'd3, 8'd78));
      drain("pressure count");
      if (sb.bogus_sent < 7) begin
        bench_fail($sformatf("pressure: only %0d completions for tags not outstanding were sent", sb.bogus_sent));
      end
    end

    // random traffic of every kind, random ready on both sides
    lane_ready_percent = '{60, 90, 40, 75};
    desc_ready_percent = 70;
    lane_stall_percent = 1;
    valid_idle_percent = 10;
    for (int i = 0; i < 32; i++) begin
      sender(flows[i]).body_min = 0;
      sender(flows[i]).body_max = 300;
    end
    traffic_flows.delete();
    foreach (flows[i]) traffic_flows.push_back(flows[i]);
    for (int i = 0; i < 8; i++) begin
      traffic_flows.push_back(1000 + i);
    end
    random_traffic(1000, 300);
    drain("pressure random");
    $display("NOTE pressure: %0d completions came from several lanes in one cycle, %0d tags in use at the stall",
             same_cycle_completions, tags_full);
    if (same_cycle_completions == 0) begin
      bench_fail("pressure: no cycle with completions from several lanes");
    end
  endtask

  // One reset in mid-traffic with scan_mode high, where the domains follow the pins one edge
  // later. The pins move just after a core edge, as a tester would move them, and scan_mode
  // falls again only after the synchronizers have seen the pins high.
  task automatic scan_mode_reset(bit core, bit crypto);
    while (traffic_running) begin
      @(posedge core_clk);
    end
    drain("before the scan mode reset");
    @(posedge core_clk);
    #(INPUT_SKEW);
    scan_mode = 1'b1;
    traffic_stop = 1'b0;
    fork
      random_traffic(100000, 150, 1'b1);
    join_none
    wait_cycles(rng.range(50, 200));
    @(sop_accepted);
    #(INPUT_SKEW);
    traffic_stop = 1'b1;
    pulse_reset(core, crypto, reset_minimum);
    while (traffic_running) begin
      @(posedge core_clk);
    end

    // install and data at once after the reset
    for (int i = 0; i < 4; i++) begin
      install(16 * i + 5);
      send(take(16 * i + 5, rng.range(1, 64)));
    end
    drain("scan mode reset");
    @(posedge core_clk);
    #(INPUT_SKEW);
    scan_mode = 1'b0;
  endtask

  // RESET EDGES
  // A configuration response waits with desc_ready low, beats go in with seg_ready high and
  // every lane can take a completion. The pins then fall between edges of both clocks, and
  // the edges at which desc_valid, seg_ready, lane_cpl_ready and lane_flush change are
  // checked against the reset timing.
  bit edge_feeding = 1'b0;

  task automatic edge_feeder();
    while (edge_feeding) begin
      throttle(4);
      if (edge_feeding) begin
        raw_unit(1012 + rng.below(8), rng.range(2, 8));
      end
    end
  endtask

  task automatic reset_edges(bit core, bit crypto, bit scan);
    string where;
    bit ready;
    int tries;
    if (core && crypto) begin
      where = "reset edges (both pins";
    end else if (core) begin
      where = "reset edges (core pin";
    end else begin
      where = "reset edges (crypto pin";
    end
    if (scan) begin
      where = {where, ", scan mode"};
    end
    where = {where, ")"};
    cpl_delay_min = 10;
    cpl_delay_max = 60;
    hold_lanes(100);
    drain({where, ", before"});
    @(posedge core_clk);
    #(INPUT_SKEW);
    scan_mode = scan;
    desc_block = 1'b1;
    send(cfg(10'd1011, 8'd99));
    edge_feeding = 1'b1;
    fork
      edge_feeder();
    join_none
    wait_cycles(60);

    // pins fall 0.35 ns after a core edge, at least 95 ps from every crypto edge
    ready = 1'b0;
    for (tries = 0; tries < 2000 && !ready; tries++) begin
      @(posedge core_clk);
      #(0.35);
      ready = seg_valid === 1'b1 && seg_ready === 1'b1 && desc_valid === 1'b1 && desc_ready === 1'b0 &&
              lane_cpl_ready === '1;
    end
    if (!ready) begin
      bench_fail($sformatf("%s: descriptor waiting, beat offered and accepted, all lanes ready: never seen together",
                           where));
    end
    edge_feeding = 1'b0;
    pulse_reset(core, crypto, reset_minimum);
    wait_cycles(40);
    if (scan) begin
      if (core_reset_edge != 2 || crypto_reset_edge != 2) begin
        bench_fail($sformatf("%s: desc_valid fell at core edge %0d and lane_cpl_ready at crypto edge %0d after the pin, expected the first",
                             where, core_reset_edge - 1, crypto_reset_edge - 1));
      end
      if (flush_fall_edge != 18) begin
        bench_fail($sformatf("%s: lane_flush fell at crypto edge %0d after the pins rose, expected 17 (16 cycles after the reset ended)",
                             where, flush_fall_edge - 1));
      end
    end else begin
      if (core_reset_edge < 4 || core_reset_edge > 5 || crypto_reset_edge < 4 || crypto_reset_edge > 5) begin
        bench_fail($sformatf("%s: desc_valid fell at core edge %0d and lane_cpl_ready at crypto edge %0d after the pin, expected the 3rd or 4th",
                             where, core_reset_edge - 1, crypto_reset_edge - 1));
      end
      if (flush_fall_edge != crypto_reset_edge + 16) begin
        bench_fail($sformatf("%s: lane_flush fell at crypto edge %0d after the pins rose, the reset took %0d edges to assert",
                             where, flush_fall_edge - 1, crypto_reset_edge - 1));
      end
    end
    if (flush_rise_edge != crypto_reset_edge) begin
      bench_fail($sformatf("%s: lane_flush rose at crypto edge %0d after the pin, the crypto reset at edge %0d",
                           where, flush_rise_edge - 1, crypto_reset_edge - 1));
    end
    desc_block = 1'b0;
    @(posedge core_clk);
    #(INPUT_SKEW);
    scan_mode = 1'b0;
    drain({where, ", after"});
  endtask

  // Resets of the given kind (0 core, 1 crypto, 2 both, 3 mixed), each at the minimum length and
  // started at a swept offset from a segment's first beat.
  task automatic test_reset(int kind);
    int count;
    count = 24;
    void'($value$plusargs("resets=%d", count));
    if (kind == 0 || kind == 3) begin
      reset_edges(1'b1, 1'b0, 1'b0);
      reset_edges(1'b1, 1'b0, 1'b1);
    end
    if (kind == 1 || kind == 3) begin
      reset_edges(1'b0, 1'b1, 1'b0);
      reset_edges(1'b0, 1'b1, 1'b1);
    end
    if (kind == 2) begin
      reset_edges(1'b1, 1'b1, 1'b0);
      reset_edges(1'b1, 1'b1, 1'b1);
    end
    cpl_delay_min = 20;
    cpl_delay_max = 300;
    for (int n = 0; n < count; n++) begin
      real offset;
      real length;
      bit core;
      bit crypto;
      real stagger;
      int traffic;
      int row_flow;
      // install and data from the first cycle after the previous reset
      traffic_flows.delete();
      for (int i = 0; i < 8; i++) begin
        sender(16 * i + n % 16).body_min = 0;
        sender(16 * i + n % 16).body_max = 100;
        install(16 * i + n % 16);
        send(take(16 * i + n % 16, rng.range(1, 64)));
        traffic_flows.push_back(16 * i + n % 16);
      end
      traffic_flows.push_back(1023 - n % 16);
      // a flow of another bitmap row each time, not installed after the reset
      row_flow = 32 * ((11 * n) % 32) + (5 * n) % 32;
      if (n > 0) begin
        send(take(32 * ((11 * (n - 1)) % 32) + (5 * (n - 1)) % 32, rng.range(1, 40)));
        send(cfg(10'(32 * ((11 * (n - 1)) % 32) + (5 * (n - 1)) % 32), OP_REARM, 32'd0, 64'd0));
      end
      settle();
      sender(row_flow).body_min = 0;
      sender(row_flow).body_max = 100;
      install(row_flow);
      settle();
      send(take(row_flow, rng.range(1, 40)));
      traffic_flows.push_back(row_flow);
      lane_ready_percent = '{100, 100, 100, 100};
      desc_ready_percent = 100;
      if (n % 3 == 1) begin
        lane_ready_percent = '{70, 40, 90, 60};
        desc_ready_percent = 50;
      end
      random_traffic(rng.range(10, 60), 150);
      drain($sformatf("reset %0d", n));

      // random state, then the reset in mid-traffic
      while (traffic_running) begin
        @(posedge core_clk);
      end
      traffic_stop = 1'b0;
      fork
        random_traffic(100000, 150, 1'b1);
      join_none
      wait_cycles(rng.range(50, 400));
      @(sop_accepted);
      offset = 0.07 + 1.3 * real'(n);
      length = reset_minimum;
      stagger = 0.0;
      core = (kind == 0) || (kind == 2);
      crypto = (kind == 1) || (kind == 2);
      if (kind == 3) begin
        core = (n % 3) != 1;
        crypto = (n % 3) != 0;
        offset = 0.07 + 0.1 * real'(rng.below(300));
        length = reset_minimum + real'(rng.below(4) * 10);
        if (n % 4 == 3) begin
          core = 1'b1;
          crypto = 1'b1;
          stagger = 2.0;
        end
        cpl_hold = (n % 5 == 2);
        desc_block = (n % 5 == 4);
      end
      #(offset);
      traffic_stop = 1'b1;
      pulse_reset(core, crypto, length, stagger);
      cpl_hold = 1'b0;
      desc_block = 1'b0;
    end
    while (traffic_running) begin
      @(posedge core_clk);
    end
    scan_mode_reset(kind != 1, kind != 0);
    reset_sweep(kind != 1, kind != 0);
    for (int i = 0; i < 8; i++) begin
      install(16 * i);
      send(take(16 * i, 64));
    end
    traffic_flows.delete();
    for (int i = 0; i < 8; i++) begin
      traffic_flows.push_back(16 * i);
    end
    random_traffic(200, 150);
    drain("reset end");
    $display("NOTE reset: %0d resets, lane_flush rose %0d times, %0d completions held by lanes at reset", resets_done,
             flush_rises, held_at_reset);
    if (flush_rises < resets_done + 1) begin
      bench_fail($sformatf("lane_flush rose %0d times for %0d resets", flush_rises, resets_done + 1));
    end
    if (held_at_reset == 0) begin
      bench_fail("no completion was held by a lane at a reset");
    end
  endtask

  // RECORD SEQUENCE CARRIES
  // A flow is installed some 256 records below a carry out of one byte of its record
  // sequence and sends short records back to back until a few records past it. A pass
  // that follows the flow's previous pass closely is numbered from what the steer stage
  // kept of that pass, so both carries out of the low byte and the all-ones flags behind
  // them come from there. Two other flows go first, so that the first pass starts from
  // the context.
  function automatic bit [63:0] carry_point(int position, int pattern);
    bit [63:0] upper;
    upper = (position == 64) ? 64'd0 : {rng.next()} << position;
    return (pattern == 0) ? upper : upper | (64'd1 << (position - 1));
  endfunction

  function automatic int bytes_to_record(trs_sender f, bit [63:0] record);
    forever begin
      foreach (f.header_records[i]) begin
        if (f.header_records[i] == record) begin
          return int'(f.header_positions[i] - f.position);
        end
      end
      f.add_random_record();
    end
  endfunction

  task automatic send_to_record(int flow, bit [63:0] record);
    int length;
    length = bytes_to_record(sender(flow), record);
    while (length > 0) begin
      int piece;
      piece = (length > 1460) ? 1460 : length;
      send(take(flow, piece));
      length -= piece;
    end
  endtask

  task automatic start_below_carry(int flow, bit [63:0] carry, int body_max);
    trs_sender f;
    f = sender(flow);
    f.body_min = 0;
    f.body_max = body_max;
    f.stream.delete();
    f.header_positions.delete();
    f.header_records.delete();
    f.next_record = carry - 64'd256 - 64'(rng.range(1, 20));
    install(flow);
  endtask

  task automatic check_past_carry(int flow, bit [63:0] carry);
    bit [63:0] past;
    past = sb.model.flows[flow].rec_seq - carry;
    if (past == 64'd0 || past > 64'd100) begin
      bench_fail($sformatf("carries: flow %0d stopped at record %0d, carry at %0d", flow,
                           sb.model.flows[flow].rec_seq, carry));
    end
  endtask

  task automatic test_record_carries();
    int flow;
    flow = 700;
    for (int position = 16; position <= 64; position += 8) begin
      for (int pattern = 0; pattern < 2; pattern++) begin
        bit [63:0] carry;
        carry = carry_point(position, pattern);
        flow++;
        start_below_carry(flow, carry, 2);
        raw_unit(690, 1);
        raw_unit(691, 1);
        send_to_record(flow, carry + 64'd8);

        // read back from the context
        raw_unit(690, 1);
        raw_unit(691, 1);
        send_to_record(flow, carry + 64'd12);
        wait_sent();
        check_past_carry(flow, carry);
      end

      // two flows in turn, two whole records a segment, so that each pass follows the
      // flow's own pass before last
      if (position == 32 || position == 56) begin
        bit [63:0] carry_a;
        bit [63:0] carry_b;
        carry_a = carry_point(position, 0);
        carry_b = carry_point(position, 1);
        start_below_carry(flow + 1, carry_a, 0);
        start_below_carry(flow + 2, carry_b, 0);
        raw_unit(690, 1);
        raw_unit(691, 1);
        for (int n = 0; n < 150; n++) begin
          send_paced(take(flow + 1, 10));
          send_paced(take(flow + 2, 10));
        end
        wait_sent();
        check_past_carry(flow + 1, carry_a);
        check_past_carry(flow + 2, carry_b);
        flow += 2;
      end
    end
    drain("carries");
  endtask

  // HEADER PAIRS
  // The last beat of a segment holds the last a bytes of a record, a whole record
  // ending at byte s and the first k bytes of the next header, whose other bytes open
  // the next segment of the flow right behind it. The count of the second header's bytes
  // is selected per pair of entries, so every a, s and k is sent. The segment has a full
  // beat ahead of that one, so that the next segment follows without a bubble.
  task automatic test_header_pairs();
    int flow;
    bit [31:0] seq;
    flow = 760;
    seq = rng.next();
    send(cfg(10'(flow), OP_INSTALL, seq, {rng.next()}));
    for (int s = 5; s < 32; s++) begin
      for (int a = 0; a <= s - 5; a++) begin
        for (int k = 1; k <= 4 && s + k <= 32; k++) begin
          byte unsigned bytes[$];
          byte unsigned rest[$];
          int body;
          body = 32 + a + rng.range(0, 20);
          push_header(bytes, byte'(rng.range(20, 24)), 16'h0303, 16'(body));
          random_bytes(bytes, body - 32 - a);
          send_paced(bytes_segment(10'(flow), seq, bytes));
          seq += 32'(bytes.size());
          bytes.delete();
          random_bytes(bytes, 32 + a);
          good_record(bytes, s - a, byte'(rng.range(20, 24)));
          body = rng.range(0, 40);
          push_header(bytes, byte'(rng.range(20, 24)), 16'h0303, 16'(body));
          while (bytes.size() > 32 + s + k) begin
            rest.push_front(bytes.pop_back());
          end
          random_bytes(rest, body);
          send_paced(bytes_segment(10'(flow), seq, bytes));
          seq += 32'(bytes.size());
          send_paced(bytes_segment(10'(flow), seq, rest));
          seq += 32'(rest.size());
        end
      end
    end
    drain("header pairs");
  endtask

  // MAIN
  string then_name;

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "long": test_long();
      "mixed": test_mixed();
      "turn": test_turn();
      "same": test_same();
      "forward": test_forward();
      "headers": test_headers();
      "abort": test_abort();
      "rearm": test_rearm();
      "malformed": test_malformed();
      "pressure": test_pressure();
      "reset_core": test_reset(0);
      "reset_crypto": test_reset(1);
      "reset_both": test_reset(2);
      "reset_mixed": test_reset(3);
      default: bench_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic void seed_rng(string name);
    rng = new(64'(seed) * 64'd1000003 + 64'(name.len()));
    foreach (name[i]) begin
      void'(rng.next());
      rng.state ^= 64'(name[i]) << (8 * (i % 8));
    end
  endfunction

  function automatic void bench_defaults();
    later_junk = 1'b0;
    valid_idle_percent = 0;
    desc_ready_percent = 100;
    desc_stall_percent = 0;
    desc_block = 1'b0;
    cpl_delay_min = 4;
    cpl_delay_max = 40;
    cpl_hold = 1'b0;
    lane_stall_percent = 0;
    watchdog_pause = 1'b0;
    traffic_stop = 1'b0;
    traffic_flows.delete();
    for (int k = 0; k < LANES; k++) begin
      lane_hold[k] = 1'b0;
      lane_ready_percent[k] = 100;
    end
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", fail_limit));
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    seed_rng(test_name);
    reset_minimum = 4.0 * ((core_period > crypto_period) ? core_period : crypto_period);

    // power-on reset, both pins
    #(power_on_ns);
    core_rst_n = 1'b1;
    crypto_rst_n = 1'b1;
    sb.start_epoch();
    last_progress = $realtime;
    while (!core_started || !crypto_started || core_rise_edges < 2) begin
      @(posedge core_clk);
    end

    run_test(test_name);
    if ($test$plusargs("carries")) begin
      test_record_carries();
    end
    if ($test$plusargs("pairs")) begin
      test_header_pairs();
    end

    // a second test from a reset block, with the stimulus it has when run alone
    if ($value$plusargs("then=%s", then_name)) begin
      rate_restart();
      bench_defaults();
      seed_rng(then_name);
      run_test(then_name);
    end
    rate_verdict();

    $display("NOTE %s: %0d segments, %0d beats, %0d words, %0d units, %0d completions, %0d descriptors, %0d resets",
             test_name, segments_accepted, beats_accepted, sb.words, sb.units, sb.completions, sb.descriptors,
             resets_done);
    $display("NOTE %s coverage: %s", test_name, sb.model.coverage());
    $display("FIGURE cycles %0d", core_cycle);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

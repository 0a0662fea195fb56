package trs_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int FLOW_COUNT = 1024;
  localparam int TAG_COUNT = 512;
  localparam int BEAT_BYTES = 32;
  localparam int WORD_BYTES = 16;
  localparam int RECORD_LENGTH_MAX = 18432;

  // DESCRIPTOR KINDS
  localparam bit [1:0] KIND_RECORD = 2'd0;
  localparam bit [1:0] KIND_PASS = 2'd1;
  localparam bit [1:0] KIND_CONFIG = 2'd2;

  // RECORD REASONS
  localparam bit [1:0] RECORD_COMPLETE = 2'd0;
  localparam bit [1:0] RECORD_JUMP = 2'd1;
  localparam bit [1:0] RECORD_BAD_HEADER = 2'd2;
  localparam bit [1:0] RECORD_RETIRE = 2'd3;

  // PASS-THROUGH REASONS
  localparam bit [1:0] PASS_OUT_OF_SYNC = 2'd0;
  localparam bit [1:0] PASS_NOT_INSTALLED = 2'd1;
  localparam bit [1:0] PASS_REARM_PASSED = 2'd2;
  localparam bit [1:0] PASS_BAD_HEADER = 2'd3;

  // CONFIGURATION OPCODES AND RESULTS
  localparam byte unsigned OP_INSTALL = 8'd1;
  localparam byte unsigned OP_RETIRE = 8'd2;
  localparam byte unsigned OP_REARM = 8'd3;
  localparam bit [1:0] RESULT_DONE = 2'd0;
  localparam bit [1:0] RESULT_REFUSED = 2'd1;
  localparam bit [1:0] RESULT_NOT_INSTALLED = 2'd2;
  localparam bit [1:0] RESULT_UNKNOWN = 2'd3;

  // Serial comparison with a 2^31 window: true when a lies behind b.
  function automatic bit serial_behind(bit [31:0] a, bit [31:0] b);
    bit [31:0] distance;
    distance = a - b;
    return distance[31];
  endfunction

  // INPUT SEGMENT
  class trs_segment;
    bit           cfg;
    bit [9:0]     flow;
    bit [31:0]    seq;
    bit [15:0]    len;
    int           beats;
    byte unsigned data[$];        // every driven byte, beats * 32, filler past len
    int           gap;            // idle core cycles before the first beat
    int           serial;         // position in the epoch's input stream
    int           first_index;    // descriptors this segment produced: first_index .. next_index - 1
    int           next_index;
    int           dropped_low;    // dropped-completion count that the response must reach
    bit           accepted;       // first beat taken by the block

    function byte unsigned field_byte(int i);
      return data[i];
    endfunction

    function bit [31:0] field_seq();
      return {data[7], data[6], data[5], data[4]};
    endfunction

    function bit [63:0] field_rec_seq();
      return {data[15], data[14], data[13], data[12], data[11], data[10], data[9], data[8]};
    endfunction
  endclass

  // RECORD OR PASS-THROUGH UNIT
  class trs_unit;
    int           index;          // descriptor index in the epoch, -1 until allocated
    bit [9:0]     flow;
    bit           raw;
    bit           abort;
    bit [1:0]     reason;
    bit [63:0]    rec_seq;
    byte unsigned bytes[$];
    int           fragments[$];   // byte count of each fragment in order
    int           open_bytes;     // bytes of the fragment in the current segment

    // seen by the bench
    bit           arrived;
    int           lane;
    bit           completed;
    bit [1:0]     status;

    function new(bit [9:0] flow_id, bit is_raw, bit [63:0] record_number);
      index = -1;
      flow = flow_id;
      raw = is_raw;
      abort = 1'b0;
      reason = 2'd0;
      rec_seq = record_number;
      open_bytes = 0;
      arrived = 1'b0;
      lane = -1;
      completed = 1'b0;
      status = 2'd0;
    endfunction

    // Word sizes on the lane: each fragment cut into 16-byte words, then the abort word.
    function void word_sizes(ref int sizes[$]);
      sizes.delete();
      foreach (fragments[f]) begin
        int left;
        left = fragments[f];
        while (left > 0) begin
          int size;
          size = (left > WORD_BYTES) ? WORD_BYTES : left;
          sizes.push_back(size);
          left -= size;
        end
      end
      if (abort) begin
        sizes.push_back(0);
      end
    endfunction

    function string describe();
      return $sformatf("%s flow %0d index %0d tag %0d bytes %0d fragments %0d abort %0d reason %0d rec_seq %0d",
                       raw ? "pass-through" : "record", flow, index, index % TAG_COUNT, bytes.size(),
                       fragments.size(), abort, reason, rec_seq);
    endfunction
  endclass

  // STEERED PIECE (a fragment or an abort word, in stream order)
  class trs_piece;
    trs_unit unit;
    int      first;               // offset of the piece in the unit's bytes
    int      count;               // 0 for an abort word
    bit      sor;
    bit      eor;
  endclass

  // EXPECTED DESCRIPTOR
  class trs_desc;
    int         index;
    bit [1:0]   kind;
    bit [9:0]   flow;
    trs_unit    unit;
    bit [1:0]   opcode;
    bit [1:0]   result;
    bit [31:0]  seq;
    trs_segment segment;

    function bit [63:0] value(int lane, bit [1:0] status, bit [15:0] dropped);
      bit [63:0] word;
      word = '0;
      word[63:62] = kind;
      word[61:52] = flow;
      if (kind == KIND_CONFIG) begin
        word[51:50] = opcode;
        word[49:48] = result;
        word[47:32] = dropped;
        word[31:0] = seq;
      end else begin
        word[51:36] = 16'(unit.bytes.size());
        word[35:34] = 2'(lane);
        word[33:32] = status;
        word[31:30] = unit.reason;
        word[8:0] = 9'(index % TAG_COUNT);
      end
      return word;
    endfunction
  endclass

  // FLOW STATE
  class trs_flow;
    bit        installed;
    bit        in_sync;
    bit [31:0] expected;
    bit [63:0] rec_seq;
    int        header_seen;       // header bytes of the next record seen, 0 to 4
    bit [7:0]  length_high;
    int        body_left;         // body bytes left in the open record
    trs_unit   record;            // open record, null between records
    int        header_beat;       // beat of this segment holding the open header's first byte, -1 if earlier
    bit        rearm_pending;
    bit [31:0] rearm_seq;
    bit [63:0] rearm_rec_seq;

    function void clear();
      installed = 1'b0;
      in_sync = 1'b0;
      expected = '0;
      rec_seq = '0;
      header_seen = 0;
      length_high = '0;
      body_left = 0;
      record = null;
      header_beat = -1;
      rearm_pending = 1'b0;
      rearm_seq = '0;
      rearm_rec_seq = '0;
    endfunction

    function new();
      clear();
    endfunction
  endclass

  // REFERENCE MODEL
  class trs_model;
    trs_flow    flows[FLOW_COUNT];
    trs_desc    descs[$];         // in release order
    trs_unit    tag_units[TAG_COUNT][$];
    trs_piece   pieces[$];        // steered pieces in stream order
    bit         keep_pieces;
    int         next_index;
    int         segments;

    // COVERAGE
    int         record_reasons[4];
    int         pass_reasons[4];
    int         config_results[4][4];
    int         split_segment[5];  // header split across segments after N bytes
    int         split_beat[5];     // header split across beats inside a segment after N bytes
    int         beat_headers[8];   // beats by number of header starts
    int         empty_aborts;      // abort words whose record sent nothing in their segment
    int         short_records;
    int         max_pass_length;
    int         rearm_inside;      // re-arm reached inside a segment after a pass-through part
    int         rearm_at_start;

    function new();
      foreach (flows[i]) begin
        flows[i] = new();
      end
      next_index = 0;
      segments = 0;
      keep_pieces = 1'b0;
      empty_aborts = 0;
      short_records = 0;
      max_pass_length = 0;
      rearm_inside = 0;
      rearm_at_start = 0;
      foreach (record_reasons[i]) record_reasons[i] = 0;
      foreach (pass_reasons[i]) pass_reasons[i] = 0;
      foreach (config_results[i, j]) config_results[i][j] = 0;
      foreach (split_segment[i]) split_segment[i] = 0;
      foreach (split_beat[i]) split_beat[i] = 0;
      foreach (beat_headers[i]) beat_headers[i] = 0;
    endfunction

    // ALLOCATION
    function trs_desc allocate(bit [1:0] kind, bit [9:0] flow, trs_unit unit);
      trs_desc d;
      d = new();
      d.index = next_index;
      d.kind = kind;
      d.flow = flow;
      d.unit = unit;
      next_index++;
      descs.push_back(d);
      if (unit != null) begin
        unit.index = d.index;
        tag_units[d.index % TAG_COUNT].push_back(unit);
      end
      return d;
    endfunction

    function void add_piece(trs_unit unit, int first, int count, bit eor);
      trs_piece p;
      if (!keep_pieces) begin
        return;
      end
      p = new();
      p.unit = unit;
      p.first = first;
      p.count = count;
      p.sor = (first == 0) && (count > 0);
      p.eor = eor;
      pieces.push_back(p);
    endfunction

    function void close_fragment(trs_unit unit, bit eor);
      if (unit.open_bytes > 0) begin
        unit.fragments.push_back(unit.open_bytes);
        add_piece(unit, unit.bytes.size() - unit.open_bytes, unit.open_bytes, eor);
        unit.open_bytes = 0;
      end
    endfunction

    function void end_record(trs_flow f);
      trs_desc d;
      close_fragment(f.record, 1'b1);
      f.record.reason = RECORD_COMPLETE;
      d = allocate(KIND_RECORD, f.record.flow, f.record);
      record_reasons[RECORD_COMPLETE]++;
      if (f.record.bytes.size() < 32) begin
        short_records++;
      end
      f.record = null;
      f.header_seen = 0;
      f.body_left = 0;
    endfunction

    function void abort_record(trs_flow f, bit [1:0] reason);
      trs_desc d;
      if (f.record == null) begin
        return;
      end
      if (f.record.open_bytes == 0) begin
        empty_aborts++;
      end
      close_fragment(f.record, 1'b0);
      f.record.abort = 1'b1;
      f.record.reason = reason;
      add_piece(f.record, f.record.bytes.size(), 0, 1'b1);
      d = allocate(KIND_RECORD, f.record.flow, f.record);
      record_reasons[reason]++;
      f.record = null;
      f.header_seen = 0;
      f.body_left = 0;
    endfunction

    function void pass(trs_segment s, int first, int last, bit [1:0] reason);
      trs_unit u;
      trs_desc d;
      u = new(s.flow, 1'b1, 64'd0);
      u.reason = reason;
      for (int i = first; i < last; i++) begin
        u.bytes.push_back(s.data[i]);
      end
      u.open_bytes = last - first;
      close_fragment(u, 1'b1);
      d = allocate(KIND_PASS, s.flow, u);
      pass_reasons[reason]++;
      if (last - first > max_pass_length) begin
        max_pass_length = last - first;
      end
    endfunction

    // HEADER CHECKS, one byte at a time
    function bit header_byte_bad(trs_flow f, byte unsigned b);
      bit [15:0] length;
      case (f.header_seen)
        0: return (b < 8'd20) || (b > 8'd24);
        1: return b != 8'h03;
        2: return b != 8'h03;
        3: return b > 8'h48;
        default: begin
          length = {f.length_high, b};
          return length > 16'(RECORD_LENGTH_MAX);
        end
      endcase
    endfunction

    // A bad byte in the header's own first beat opens no record; otherwise the record is
    // aborted and the bad beat's header bytes move to the pass-through unit.
    function void bad_header(trs_flow f, trs_segment s, int position);
      int beat;
      int first;
      beat = position / BEAT_BYTES;
      if (f.header_beat == beat) begin
        first = position - f.header_seen;
        f.rec_seq = f.record.rec_seq;
        f.record = null;
      end else begin
        int moved;
        first = beat * BEAT_BYTES;
        moved = position - first;
        for (int i = 0; i < moved; i++) begin
          void'(f.record.bytes.pop_back());
        end
        f.record.open_bytes -= moved;
        abort_record(f, RECORD_BAD_HEADER);
      end
      f.in_sync = 1'b0;
      f.header_seen = 0;
      f.body_left = 0;
      f.rearm_pending = 1'b0;
      pass(s, first, int'(s.len), PASS_BAD_HEADER);
    endfunction

    function void parse(trs_flow f, trs_segment s, int start);
      int i;
      int headers;
      int beat_seen;
      i = start;
      headers = 0;
      beat_seen = start / BEAT_BYTES;
      while (i < int'(s.len)) begin
        if (i / BEAT_BYTES != beat_seen) begin
          beat_headers[(headers > 7) ? 7 : headers]++;
          headers = 0;
          beat_seen = i / BEAT_BYTES;
          if (f.header_seen > 0) begin
            split_beat[f.header_seen]++;
          end
        end
        if (f.body_left > 0) begin
          int n;
          n = f.body_left;
          if (n > int'(s.len) - i) begin
            n = int'(s.len) - i;
          end
          if (n > BEAT_BYTES - (i % BEAT_BYTES)) begin
            n = BEAT_BYTES - (i % BEAT_BYTES);
          end
          for (int j = 0; j < n; j++) begin
            f.record.bytes.push_back(s.data[i + j]);
          end
          f.record.open_bytes += n;
          f.body_left -= n;
          i += n;
          if (f.body_left == 0) begin
            end_record(f);
          end
        end else begin
          byte unsigned b;
          b = s.data[i];
          if (f.header_seen == 0) begin
            f.record = new(s.flow, 1'b0, f.rec_seq);
            f.rec_seq++;
            f.header_beat = i / BEAT_BYTES;
            headers++;
          end
          if (header_byte_bad(f, b)) begin
            beat_headers[(headers > 7) ? 7 : headers]++;
            bad_header(f, s, i);
            return;
          end
          f.record.bytes.push_back(b);
          f.record.open_bytes++;
          if (f.header_seen == 3) begin
            f.length_high = b;
          end
          if (f.header_seen == 4) begin
            f.header_seen = 0;
            f.body_left = int'({f.length_high, b});
            if (f.body_left == 0) begin
              end_record(f);
            end
          end else begin
            f.header_seen++;
          end
          i++;
        end
      end
      beat_headers[(headers > 7) ? 7 : headers]++;
      if (f.header_seen > 0) begin
        split_segment[f.header_seen]++;
      end
      if (f.record != null) begin
        close_fragment(f.record, 1'b0);
      end
    endfunction

    // DATA SEGMENT
    function void data_segment(trs_segment s);
      trs_flow f;
      f = flows[s.flow];
      if (!f.installed) begin
        pass(s, 0, int'(s.len), PASS_NOT_INSTALLED);
        return;
      end
      f.header_beat = -1;
      if (f.in_sync) begin
        if (s.seq != f.expected) begin
          abort_record(f, RECORD_JUMP);
          f.in_sync = 1'b0;
          pass(s, 0, int'(s.len), PASS_OUT_OF_SYNC);
        end else begin
          parse(f, s, 0);
        end
      end else if (!f.rearm_pending) begin
        pass(s, 0, int'(s.len), PASS_OUT_OF_SYNC);
      end else begin
        bit [31:0] distance;
        distance = f.rearm_seq - s.seq;
        if (distance[31]) begin
          f.rearm_pending = 1'b0;
          pass(s, 0, int'(s.len), PASS_REARM_PASSED);
        end else if (distance >= 32'(s.len)) begin
          pass(s, 0, int'(s.len), PASS_OUT_OF_SYNC);
        end else begin
          if (distance > 0) begin
            pass(s, 0, int'(distance), PASS_OUT_OF_SYNC);
            rearm_inside++;
          end else begin
            rearm_at_start++;
          end
          f.rearm_pending = 1'b0;
          f.in_sync = 1'b1;
          f.rec_seq = f.rearm_rec_seq;
          f.header_seen = 0;
          f.body_left = 0;
          f.record = null;
          parse(f, s, int'(distance));
        end
      end
      f.expected = s.seq + 32'(s.len);
    endfunction

    // CONFIGURATION PACKET
    function void config_packet(trs_segment s);
      trs_flow f;
      trs_desc d;
      byte unsigned opcode;
      bit [1:0] op;
      bit [1:0] result;
      f = flows[s.flow];
      opcode = s.data[0];
      op = 2'd0;
      case (opcode)
        OP_INSTALL: begin
          op = 2'd1;
          if (f.installed) begin
            result = RESULT_REFUSED;
          end else begin
            f.clear();
            f.installed = 1'b1;
            f.in_sync = 1'b1;
            f.expected = s.field_seq();
            f.rec_seq = s.field_rec_seq();
            result = RESULT_DONE;
          end
        end
        OP_RETIRE: begin
          op = 2'd2;
          if (!f.installed) begin
            result = RESULT_NOT_INSTALLED;
          end else begin
            abort_record(f, RECORD_RETIRE);
            f.clear();
            result = RESULT_DONE;
          end
        end
        OP_REARM: begin
          op = 2'd3;
          if (!f.installed) begin
            result = RESULT_NOT_INSTALLED;
          end else if (f.in_sync) begin
            result = RESULT_REFUSED;
          end else if (serial_behind(s.field_seq(), f.expected)) begin
            result = RESULT_REFUSED;
          end else begin
            f.rearm_pending = 1'b1;
            f.rearm_seq = s.field_seq();
            f.rearm_rec_seq = s.field_rec_seq();
            result = RESULT_DONE;
          end
        end
        default: begin
          result = RESULT_UNKNOWN;
        end
      endcase
      d = allocate(KIND_CONFIG, s.flow, null);
      d.opcode = op;
      d.result = result;
      d.seq = f.installed ? f.expected : 32'd0;
      d.segment = s;
      config_results[op][result]++;
    endfunction

    function void process(trs_segment s);
      s.serial = segments;
      s.first_index = next_index;
      segments++;
      if (s.cfg) begin
        config_packet(s);
      end else begin
        data_segment(s);
      end
      s.next_index = next_index;
    endfunction

    function string describe_segment(trs_segment s);
      string text;
      text = $sformatf("segment %0d %s flow %0d seq %0d len %0d beats %0d:", s.serial, s.cfg ? "config" : "data",
                       s.flow, s.seq, s.len, s.beats);
      if (s.cfg) begin
        text = {text, $sformatf(" opcode %0d seq %0d rec_seq %0d", s.data[0], s.field_seq(), s.field_rec_seq())};
      end
      for (int i = s.first_index; i < s.next_index; i++) begin
        trs_desc d;
        d = descs[i];
        if (d.unit == null) begin
          text = {text, $sformatf(" [%0d config op %0d result %0d seq %0d]", i, d.opcode, d.result, d.seq)};
        end else begin
          text = {text, $sformatf(" [%0d %s bytes %0d reason %0d%s]", i, d.unit.raw ? "pass" : "record",
                                  d.unit.bytes.size(), d.unit.reason, d.unit.abort ? " abort" : "")};
        end
      end
      return text;
    endfunction

    function string flow_state(bit [9:0] flow);
      trs_flow f;
      f = flows[flow];
      return $sformatf("installed %0d in_sync %0d expected %0d rec_seq %0d header_seen %0d body_left %0d open %s",
                       f.installed, f.in_sync, f.expected, f.rec_seq, f.header_seen, f.body_left,
                       (f.record == null) ? "none" : f.record.describe());
    endfunction

    function bit has_open_record(bit [9:0] flow);
      return flows[flow].record != null;
    endfunction

    function string coverage();
      string text;
      text = $sformatf("records ok/jump/bad/retire %0d/%0d/%0d/%0d", record_reasons[0], record_reasons[1],
                       record_reasons[2], record_reasons[3]);
      text = {text, $sformatf(", pass sync/none/passed/bad %0d/%0d/%0d/%0d", pass_reasons[0], pass_reasons[1],
                              pass_reasons[2], pass_reasons[3])};
      text = {text, $sformatf(", header splits by segment %0d/%0d/%0d/%0d by beat %0d/%0d/%0d/%0d", split_segment[1],
                              split_segment[2], split_segment[3], split_segment[4], split_beat[1], split_beat[2],
                              split_beat[3], split_beat[4])};
      text = {text, $sformatf(", beats with 2/3+ headers %0d/%0d", beat_headers[2],
                              beat_headers[3] + beat_headers[4] + beat_headers[5] + beat_headers[6] + beat_headers[7])};
      text = {text, $sformatf(", empty aborts %0d, short records %0d, longest pass %0d, re-arm inside/start %0d/%0d",
                              empty_aborts, short_records, max_pass_length, rearm_inside, rearm_at_start)};
      text = {text, $sformatf(", descriptors %0d", descs.size())};
      return text;
    endfunction
  endclass

endpackage

// Lombok-TRS top: TLS record steering from one receive port to four crypto lanes.
module lombok_trs #(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic                 core_clk,
  input  logic                 crypto_clk,
  input  logic                 core_rst_n,
  input  logic                 crypto_rst_n,
  // SEGMENT INPUT
  input  logic                 seg_valid,
  output logic                 seg_ready,
  input  logic [255:0]         seg_data,
  input  logic                 seg_sop,
  input  logic                 seg_eop,
  input  logic [9:0]           seg_flow,
  input  logic [31:0]          seg_seq,
  input  logic [15:0]          seg_len,
  input  logic                 seg_cfg,
  // LANES
  output logic [LANES-1:0]     lane_valid,
  input  logic [LANES-1:0]     lane_ready,
  output logic [LANES*128-1:0] lane_data,
  output logic [LANES*5-1:0]   lane_bytes,
  output logic [LANES*10-1:0]  lane_flow,
  output logic [LANES-1:0]     lane_sor,
  output logic [LANES-1:0]     lane_eor,
  output logic [LANES-1:0]     lane_raw,
  output logic [LANES-1:0]     lane_abort,
  output logic [LANES*64-1:0]  lane_rec_seq,
  output logic [LANES*9-1:0]   lane_tag,
  input  logic [LANES-1:0]     lane_cpl_valid,
  output logic [LANES-1:0]     lane_cpl_ready,
  input  logic [LANES*9-1:0]   lane_cpl_tag,
  input  logic [LANES*2-1:0]   lane_cpl_status,
  output logic                 lane_flush,
  // DESCRIPTORS
  output logic                 desc_valid,
  input  logic                 desc_ready,
  output logic [63:0]          desc_data,
  // SCAN
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // FRONT TO BACK BOUNDARY
  logic [LANES-1:0]     pk_valid;
  logic [255:0]         pk_data;
  logic [LANES*5-1:0]   pk_first;
  logic [LANES*6-1:0]   pk_count;
  logic [LANES-1:0]     pk_sof;
  logic [LANES-1:0]     pk_eof;
  logic [LANES-1:0]     pk_sor;
  logic [LANES-1:0]     pk_eor;
  logic [LANES-1:0]     pk_abort;
  logic [LANES-1:0]     pk_tail;
  logic [LANES-1:0]     pk_raw;
  logic [LANES*10-1:0]  pk_flow;
  logic [LANES*64-1:0]  pk_rec_seq;
  logic [LANES*9-1:0]   pk_tag;
  logic [LANES-1:0]     pk_space;
  logic [LANES*6-1:0]   pk_free;
  logic [1:0]           al_valid;
  logic [63:0]          al_entry;
  logic [31:0]          al_cfg_seq;
  logic [8:0]           al_next_tag;
  logic                 al_space;

  // SCAN
  assign scan_out = '0;

  localparam int PAIRS = (LANES + 1) / 2;
  localparam int SLOTS = 2 * PAIRS;

  // RESETS
  logic core_reset_n;
  logic crypto_reset_n;
  logic core_hold;

  trs_reset_sync #(.HOLD(0)) core_reset (
    .clk         (core_clk),
    .local_rst_n (core_rst_n),
    .remote_rst_n(crypto_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_n),
    .hold        (core_hold)
  );

  trs_reset_sync #(.HOLD(16)) crypto_reset (
    .clk         (crypto_clk),
    .local_rst_n (crypto_rst_n),
    .remote_rst_n(core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (crypto_reset_n),
    .hold        (lane_flush)
  );


  // PACKERS
  logic [SLOTS-1:0]       write_valid;
  logic [SLOTS*256-1:0]   write_data;
  logic [SLOTS*9-1:0]     write_flags;
  logic [SLOTS*3-1:0]     write_backlog;
  logic [SLOTS*4-1:0]     write_macro_valid;    // copies per staging macro
  logic [SLOTS*8-1:0]     write_macro_flags;
  logic [SLOTS*12-1:0]    write_macro_backlog;
  logic [SLOTS-1:0]       write_grant;
  logic [SLOTS*6-1:0]     pool_used;
  logic [SLOTS-1:0]       flow_push;
  logic [SLOTS-1:0]       seq_push;
  logic [SLOTS-1:0]       tag_push;
  logic [SLOTS-1:0]       side_ok;
  logic [SLOTS-1:0]       slot_raw;
  logic [SLOTS*10-1:0]    slot_flow;
  logic [SLOTS*64-1:0]    slot_rec_seq;
  logic [SLOTS*9-1:0]     slot_tag;
  logic [SLOTS-1:0]       slot_lane_valid;
  logic [SLOTS-1:0]       slot_lane_ready;
  logic [SLOTS*128-1:0]   slot_lane_data;
  logic [SLOTS*5-1:0]     slot_lane_bytes;
  logic [SLOTS*10-1:0]    slot_lane_flow;
  logic [SLOTS-1:0]       slot_lane_sor;
  logic [SLOTS-1:0]       slot_lane_eor;
  logic [SLOTS-1:0]       slot_lane_raw;
  logic [SLOTS-1:0]       slot_lane_abort;
  logic [SLOTS*64-1:0]    slot_lane_rec_seq;
  logic [SLOTS*9-1:0]     slot_lane_tag;

  for (genvar k = 0; k < SLOTS; k++) begin : g_lane
    if (k < LANES) begin : g_used
      trs_packer packer (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .scan_en  (scan_en),
        .pk_valid (pk_valid[k]),
        .pk_data  (pk_data),
        .pk_first (pk_first[5*k +: 5]),
        .pk_count (pk_count[6*k +: 6]),
        .pk_sof   (pk_sof[k]),
        .pk_eof   (pk_eof[k]),
        .pk_sor   (pk_sor[k]),
        .pk_eor   (pk_eor[k]),
        .pk_abort (pk_abort[k]),
        .pk_tail  (pk_tail[k]),
        .pk_space (pk_space[k]),
        .pk_free  (pk_free[6*k +: 6]),
        .flow_push(flow_push[k]),
        .seq_push (seq_push[k]),
        .tag_push (tag_push[k]),
        .side_ok  (side_ok[k]),
        .wr_valid (write_valid[k]),
        .wr_data  (write_data[256*k +: 256]),
        .wr_flags (write_flags[9*k +: 9]),
        .wr_backlog(write_backlog[3*k +: 3]),
        .wr_macro_valid(write_macro_valid[4*k +: 4]),
        .wr_macro_flags(write_macro_flags[8*k +: 8]),
        .wr_macro_backlog(write_macro_backlog[12*k +: 12]),
        .wr_grant (write_grant[k]),
        .pool_used(pool_used[6*k +: 6])
      );

      assign slot_raw[k] = pk_raw[k];
      assign slot_flow[10*k +: 10] = pk_flow[10*k +: 10];
      assign slot_rec_seq[64*k +: 64] = pk_rec_seq[64*k +: 64];
      assign slot_tag[9*k +: 9] = pk_tag[9*k +: 9];
      assign slot_lane_ready[k] = lane_ready[k];
      assign lane_valid[k] = slot_lane_valid[k];
      assign lane_data[128*k +: 128] = slot_lane_data[128*k +: 128];
      assign lane_bytes[5*k +: 5] = slot_lane_bytes[5*k +: 5];
      assign lane_flow[10*k +: 10] = slot_lane_flow[10*k +: 10];
      assign lane_sor[k] = slot_lane_sor[k];
      assign lane_eor[k] = slot_lane_eor[k];
      assign lane_raw[k] = slot_lane_raw[k];
      assign lane_abort[k] = slot_lane_abort[k];
      assign lane_rec_seq[64*k +: 64] = slot_lane_rec_seq[64*k +: 64];
      assign lane_tag[9*k +: 9] = slot_lane_tag[9*k +: 9];
    end else begin : g_unused
      assign write_valid[k] = 1'b0;
      assign write_data[256*k +: 256] = '0;
      assign write_flags[9*k +: 9] = '0;
      assign write_backlog[3*k +: 3] = '0;
      assign write_macro_valid[4*k +: 4] = '0;
      assign write_macro_flags[8*k +: 8] = '0;
      assign write_macro_backlog[12*k +: 12] = '0;
      assign flow_push[k] = 1'b0;
      assign seq_push[k] = 1'b0;
      assign tag_push[k] = 1'b0;
      assign slot_raw[k] = 1'b0;
      assign slot_flow[10*k +: 10] = '0;
      assign slot_rec_seq[64*k +: 64] = '0;
      assign slot_tag[9*k +: 9] = '0;
      assign slot_lane_ready[k] = 1'b0;
    end
  end

  // STAGING POOLS
  for (genvar p = 0; p < PAIRS; p++) begin : g_pool
    trs_stage_pool pool (
      .core_clk    (core_clk),
      .core_rst_n  (core_reset_n),
      .crypto_clk  (crypto_clk),
      .crypto_rst_n(crypto_reset_n),
      .scan_en     (scan_en),
      .lane_flush  (lane_flush),
      .wr_valid    (write_valid[2*p +: 2]),
      .wr_data     (write_data[512*p +: 512]),
      .wr_flags    (write_flags[18*p +: 18]),
      .wr_backlog  (write_backlog[6*p +: 6]),
      .wr_macro_valid(write_macro_valid[8*p +: 8]),
      .wr_macro_flags(write_macro_flags[16*p +: 16]),
      .wr_macro_backlog(write_macro_backlog[24*p +: 24]),
      .wr_grant    (write_grant[2*p +: 2]),
      .pool_used   (pool_used[12*p +: 12]),
      .flow_push   (flow_push[2*p +: 2]),
      .push_flow   (slot_flow[20*p +: 20]),
      .push_raw    (slot_raw[2*p +: 2]),
      .seq_push    (seq_push[2*p +: 2]),
      .push_seq    (slot_rec_seq[128*p +: 128]),
      .tag_push    (tag_push[2*p +: 2]),
      .push_tag    (slot_tag[18*p +: 18]),
      .side_ok     (side_ok[2*p +: 2]),
      .lane_valid  (slot_lane_valid[2*p +: 2]),
      .lane_ready  (slot_lane_ready[2*p +: 2]),
      .lane_data   (slot_lane_data[256*p +: 256]),
      .lane_bytes  (slot_lane_bytes[10*p +: 10]),
      .lane_flow   (slot_lane_flow[20*p +: 20]),
      .lane_sor    (slot_lane_sor[2*p +: 2]),
      .lane_eor    (slot_lane_eor[2*p +: 2]),
      .lane_raw    (slot_lane_raw[2*p +: 2]),
      .lane_abort  (slot_lane_abort[2*p +: 2]),
      .lane_rec_seq(slot_lane_rec_seq[128*p +: 128]),
      .lane_tag    (slot_lane_tag[18*p +: 18])
    );
  end

  // COMPLETION FIFOS
  logic [LANES-1:0]   cpl_valid;
  logic [LANES*9-1:0] cpl_tag;
  logic [LANES*2-1:0] cpl_status;
  logic [LANES-1:0]   cpl_pop;

  for (genvar k = 0; k < LANES; k++) begin : g_cpl
    trs_cpl_fifo cpl_fifo (
      .crypto_clk  (crypto_clk),
      .crypto_rst_n(crypto_reset_n),
      .cpl_valid   (lane_cpl_valid[k]),
      .cpl_ready   (lane_cpl_ready[k]),
      .cpl_tag     (lane_cpl_tag[9*k +: 9]),
      .cpl_status  (lane_cpl_status[2*k +: 2]),
      .core_clk    (core_clk),
      .core_rst_n  (core_reset_n),
      .out_valid   (cpl_valid[k]),
      .out_tag     (cpl_tag[9*k +: 9]),
      .out_status  (cpl_status[2*k +: 2]),
      .out_pop     (cpl_pop[k]),
      .scan_en     (scan_en)
    );
  end

  // REORDER AND DESCRIPTORS
  logic        release_valid;
  logic [31:0] release_entry;
  logic [8:0]  release_tag;
  logic [1:0]  release_status;
  logic [31:0] release_cfg_seq;
  logic [15:0] release_dropped;
  logic        desc_accepted;

  trs_reorder #(.LANES(LANES)) reorder (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .al_valid     (al_valid),
    .al_entry     (al_entry),
    .al_cfg_seq   (al_cfg_seq),
    .al_next_tag  (al_next_tag),
    .al_space     (al_space),
    .cpl_valid    (cpl_valid),
    .cpl_tag      (cpl_tag),
    .cpl_status   (cpl_status),
    .cpl_pop      (cpl_pop),
    .rel_valid    (release_valid),
    .rel_entry    (release_entry),
    .rel_tag      (release_tag),
    .rel_status   (release_status),
    .rel_cfg_seq  (release_cfg_seq),
    .rel_dropped  (release_dropped),
    .desc_accepted(desc_accepted)
  );

  trs_desc_out desc_out (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (release_valid),
    .in_entry  (release_entry),
    .in_tag    (release_tag),
    .in_status (release_status),
    .in_cfg_seq(release_cfg_seq),
    .in_dropped(release_dropped),
    .accepted  (desc_accepted),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data (desc_data)
  );


  // FRONT END
  logic         beat_take;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_first;
  logic         beat_last;
  logic         beat_cfg;
  logic [9:0]   beat_flow;
  logic [1:0]   beat_bank;
  logic [7:0]   beat_index;
  logic [31:0]  beat_seq;
  logic [15:0]  beat_len;
  logic [15:0]  beat_offset;
  logic [5:0]   beat_bytes;
  logic [1:0]   cfg_op;
  logic [31:0]  cfg_seq;
  logic [63:0]  cfg_rec_seq;
  logic         front_move;
  logic [3:0]   plan_move_read;
  logic [7:0]   plan_move_index;
  logic [3:0]   plan_hold_read;
  logic [7:0]   plan_hold_index;
  logic [3:0]   read_pending;
  logic [511:0] read_data;
  logic [9:0]   map_flow;
  logic         map_valid;
  logic         map_oos;
  logic [9:0]   look_next_flow;
  logic         look_hit;
  logic [173:0] look_context;
  logic         put_valid;
  logic [9:0]   put_flow;
  logic [173:0] put_context;
  logic         pin_a_valid;
  logic [9:0]   pin_a_flow;
  logic         pin_b_valid;
  logic [9:0]   pin_b_flow;
  logic         buffer_full;
  logic         hold_out;
  logic         load_a;
  logic         load_b;
  logic         load_c;
  logic         load_d;
  logic         load_e;
  logic         scan_multi;
  logic         pass_active;
  logic         d_last;
  logic         d_cfg;
  logic [9:0]   d_flow;
  logic [15:0]  d_len;
  logic [15:0]  d_offset;
  logic [5:0]   d_bytes;
  logic [15:0]  st_left;
  logic [14:0]  st_tot;
  logic [2:0]   st_hdr;
  logic [7:0]   st_lenhi;
  logic         st_raw;
  logic         st_pre;
  logic         st_fresh;
  logic         st_fopen;
  logic [1:0]   st_rreason;
  logic [15:0]  st_unit;
  logic [4:0]   st_start;
  logic         dc_rawseg;
  logic [1:0]   dc_rreason;
  logic         dc_rearm;
  logic [15:0]  dc_off;
  logic         dc_abort;
  logic [1:0]   dc_abreason;
  logic [15:0]  nx_left;
  logic [14:0]  nx_tot;
  logic [2:0]   nx_hdr;
  logic [7:0]   nx_lenhi;
  logic         nx_raw;
  logic         nx_pre;
  logic         nx_fresh;
  logic         nx_fopen;
  logic [1:0]   nx_rreason;
  logic [15:0]  nx_unit;
  logic [4:0]   nx_start;
  logic         nx_again;
  logic         scan_bad;
  logic         st_from_check;
  logic         st_from_pass;
  logic         st_take_pass;
  logic         st_keep;
  logic [14:0]  ck_left;
  logic [14:0]  ck_tot;
  logic [2:0]   ck_hdr;
  logic [7:0]   ck_lenhi;
  logic [15:0]  ls_left;
  logic [14:0]  ls_tot;
  logic [2:0]   ls_hdr;
  logic [7:0]   ls_lenhi;
  logic [15:0]  left_next;
  logic [14:0]  tot_next;
  logic [2:0]   hdr_next;
  logic [7:0]   lenhi_next;
  logic         e_again;
  logic         e_store;
  logic [173:0] e_context;
  logic [1:0]   e_car_lane;
  logic [63:0]  e_car_rec_seq;
  logic [1:0]   e_cfg_op;
  logic [1:0]   e_cfg_result;
  logic [31:0]  e_cfg_exp;
  logic         e_set_rec_seq;
  logic [63:0]  e_cfg_rec_seq;
  logic         e_valid;
  logic         e_cfg;
  logic         e_last;
  logic [9:0]   e_flow;
  logic [255:0] e_data;
  logic         e_ab_valid;
  logic [1:0]   e_ab_reason;
  logic [15:0]  e_ab_len;
  logic         e_ab_sof;
  logic [2:0]   e_pc_valid;
  logic [14:0]  e_pc_first;
  logic [17:0]  e_pc_end;
  logic [2:0]   e_pc_sor;
  logic [2:0]   e_pc_eor;
  logic [2:0]   e_pc_eof;
  logic [2:0]   e_pc_sof;
  logic [2:0]   e_pc_raw;
  logic [47:0]  e_pc_len;
  logic [5:0]   e_pc_reason;

  trs_seg_in u_seg_in (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .seg_valid  (seg_valid),
    .seg_ready  (seg_ready),
    .seg_data   (seg_data),
    .seg_sop    (seg_sop),
    .seg_eop    (seg_eop),
    .seg_flow   (seg_flow),
    .seg_seq    (seg_seq),
    .seg_len    (seg_len),
    .seg_cfg    (seg_cfg),
    .beat_take  (beat_take),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_cfg   (beat_cfg),
    .beat_flow  (beat_flow),
    .beat_bank  (beat_bank),
    .beat_index (beat_index),
    .beat_seq   (beat_seq),
    .beat_len   (beat_len),
    .beat_offset(beat_offset),
    .beat_bytes (beat_bytes),
    .cfg_op     (cfg_op),
    .cfg_seq    (cfg_seq),
    .cfg_rec_seq(cfg_rec_seq)
  );

  trs_ctx_store u_ctx_store (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .front_move    (front_move),
    .plan_move_read (plan_move_read),
    .plan_move_index(plan_move_index),
    .plan_hold_read (plan_hold_read),
    .plan_hold_index(plan_hold_index),
    .read_pending   (read_pending),
    .read_data     (read_data),
    .map_flow      (map_flow),
    .map_valid     (map_valid),
    .map_oos       (map_oos),
    .look_next_flow(look_next_flow),
    .look_hit      (look_hit),
    .look_context  (look_context),
    .put_valid     (put_valid),
    .put_flow      (put_flow),
    .put_context   (put_context),
    .pin_a_valid   (pin_a_valid),
    .pin_a_flow    (pin_a_flow),
    .pin_b_valid   (pin_b_valid),
    .pin_b_flow    (pin_b_flow),
    .buffer_full   (buffer_full)
  );

  trs_ctx_pipe u_ctx_pipe (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_take     (beat_take),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_cfg      (beat_cfg),
    .beat_flow     (beat_flow),
    .beat_bank     (beat_bank),
    .beat_index    (beat_index),
    .beat_seq      (beat_seq),
    .beat_len      (beat_len),
    .beat_offset   (beat_offset),
    .beat_bytes    (beat_bytes),
    .cfg_op        (cfg_op),
    .cfg_seq       (cfg_seq),
    .cfg_rec_seq   (cfg_rec_seq),
    .front_move    (front_move),
    .plan_move_read (plan_move_read),
    .plan_move_index(plan_move_index),
    .plan_hold_read (plan_hold_read),
    .plan_hold_index(plan_hold_index),
    .read_pending   (read_pending),
    .read_data     (read_data),
    .map_flow      (map_flow),
    .map_valid     (map_valid),
    .map_oos       (map_oos),
    .look_next_flow(look_next_flow),
    .look_hit      (look_hit),
    .look_context  (look_context),
    .pin_a_valid   (pin_a_valid),
    .pin_a_flow    (pin_a_flow),
    .pin_b_valid   (pin_b_valid),
    .pin_b_flow    (pin_b_flow),
    .hold_out      (hold_out),
    .load_a        (load_a),
    .load_b        (load_b),
    .load_c        (load_c),
    .load_d        (load_d),
    .load_e        (load_e),
    .scan_multi    (scan_multi),
    .pass_active   (pass_active),
    .d_last        (d_last),
    .d_cfg         (d_cfg),
    .d_flow        (d_flow),
    .d_len         (d_len),
    .d_offset      (d_offset),
    .d_bytes       (d_bytes),
    .st_left       (st_left),
    .st_tot        (st_tot),
    .st_hdr        (st_hdr),
    .st_lenhi      (st_lenhi),
    .st_raw        (st_raw),
    .st_pre        (st_pre),
    .st_fresh      (st_fresh),
    .st_fopen      (st_fopen),
    .st_rreason    (st_rreason),
    .st_unit       (st_unit),
    .st_start      (st_start),
    .dc_rawseg     (dc_rawseg),
    .dc_rreason    (dc_rreason),
    .dc_rearm      (dc_rearm),
    .dc_off        (dc_off),
    .dc_abort      (dc_abort),
    .dc_abreason   (dc_abreason),
    .nx_left       (nx_left),
    .nx_tot        (nx_tot),
    .nx_hdr        (nx_hdr),
    .nx_lenhi      (nx_lenhi),
    .nx_raw        (nx_raw),
    .nx_pre        (nx_pre),
    .nx_fresh      (nx_fresh),
    .nx_fopen      (nx_fopen),
    .nx_rreason    (nx_rreason),
    .nx_unit       (nx_unit),
    .nx_start      (nx_start),
    .nx_again      (nx_again),
    .scan_bad      (scan_bad),
    .st_from_check (st_from_check),
    .st_from_pass  (st_from_pass),
    .st_take_pass  (st_take_pass),
    .st_keep       (st_keep),
    .ck_left       (ck_left),
    .ck_tot        (ck_tot),
    .ck_hdr        (ck_hdr),
    .ck_lenhi      (ck_lenhi),
    .ls_left       (ls_left),
    .ls_tot        (ls_tot),
    .ls_hdr        (ls_hdr),
    .ls_lenhi      (ls_lenhi),
    .left_next     (left_next),
    .tot_next      (tot_next),
    .hdr_next      (hdr_next),
    .lenhi_next    (lenhi_next),
    .e_again       (e_again),
    .e_store       (e_store),
    .e_context     (e_context),
    .e_car_lane    (e_car_lane),
    .e_car_rec_seq (e_car_rec_seq),
    .e_cfg_op      (e_cfg_op),
    .e_cfg_result  (e_cfg_result),
    .e_cfg_exp     (e_cfg_exp),
    .e_set_rec_seq (e_set_rec_seq),
    .e_cfg_rec_seq (e_cfg_rec_seq)
  );

  trs_scanner u_scanner (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .beat_data  (beat_data),
    .beat_bytes (beat_bytes),
    .beat_last  (beat_last),
    .load_a     (load_a),
    .load_b     (load_b),
    .load_c     (load_c),
    .load_d     (load_d),
    .load_e     (load_e),
    .scan_multi (scan_multi),
    .pass_active(pass_active),
    .d_cfg      (d_cfg),
    .d_flow     (d_flow),
    .d_len      (d_len),
    .d_offset   (d_offset),
    .d_bytes    (d_bytes),
    .d_last     (d_last),
    .st_left    (st_left),
    .st_tot     (st_tot),
    .st_hdr     (st_hdr),
    .st_lenhi   (st_lenhi),
    .st_raw     (st_raw),
    .st_pre     (st_pre),
    .st_fresh   (st_fresh),
    .st_fopen   (st_fopen),
    .st_rreason (st_rreason),
    .st_unit    (st_unit),
    .st_start   (st_start),
    .dc_rawseg  (dc_rawseg),
    .dc_rreason (dc_rreason),
    .dc_rearm   (dc_rearm),
    .dc_off     (dc_off),
    .dc_abort   (dc_abort),
    .dc_abreason(dc_abreason),
    .nx_left    (nx_left),
    .nx_tot     (nx_tot),
    .nx_hdr     (nx_hdr),
    .nx_lenhi   (nx_lenhi),
    .nx_raw     (nx_raw),
    .nx_pre     (nx_pre),
    .nx_fresh   (nx_fresh),
    .nx_fopen   (nx_fopen),
    .nx_rreason (nx_rreason),
    .nx_unit    (nx_unit),
    .nx_start   (nx_start),
    .nx_again   (nx_again),
    .scan_bad   (scan_bad),
    .st_from_check(st_from_check),
    .st_from_pass (st_from_pass),
    .st_take_pass (st_take_pass),
    .st_keep      (st_keep),
    .ck_left      (ck_left),
    .ck_tot       (ck_tot),
    .ck_hdr       (ck_hdr),
    .ck_lenhi     (ck_lenhi),
    .ls_left      (ls_left),
    .ls_tot       (ls_tot),
    .ls_hdr       (ls_hdr),
    .ls_lenhi     (ls_lenhi),
    .left_next    (left_next),
    .tot_next     (tot_next),
    .hdr_next     (hdr_next),
    .lenhi_next   (lenhi_next),
    .e_valid    (e_valid),
    .e_cfg      (e_cfg),
    .e_last     (e_last),
    .e_flow     (e_flow),
    .e_data     (e_data),
    .e_ab_valid (e_ab_valid),
    .e_ab_reason(e_ab_reason),
    .e_ab_len   (e_ab_len),
    .e_ab_sof   (e_ab_sof),
    .e_pc_valid (e_pc_valid),
    .e_pc_first (e_pc_first),
    .e_pc_end   (e_pc_end),
    .e_pc_sor   (e_pc_sor),
    .e_pc_eor   (e_pc_eor),
    .e_pc_eof   (e_pc_eof),
    .e_pc_sof   (e_pc_sof),
    .e_pc_raw   (e_pc_raw),
    .e_pc_len   (e_pc_len),
    .e_pc_reason(e_pc_reason)
  );

  trs_steer #(
    .LANES(LANES)
  ) u_steer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .e_valid      (e_valid),
    .e_cfg        (e_cfg),
    .e_last       (e_last),
    .e_flow       (e_flow),
    .e_data       (e_data),
    .e_ab_valid   (e_ab_valid),
    .e_ab_reason  (e_ab_reason),
    .e_ab_len     (e_ab_len),
    .e_ab_sof     (e_ab_sof),
    .e_pc_valid   (e_pc_valid),
    .e_pc_first   (e_pc_first),
    .e_pc_end     (e_pc_end),
    .e_pc_sor     (e_pc_sor),
    .e_pc_eor     (e_pc_eor),
    .e_pc_eof     (e_pc_eof),
    .e_pc_sof     (e_pc_sof),
    .e_pc_raw     (e_pc_raw),
    .e_pc_len     (e_pc_len),
    .e_pc_reason  (e_pc_reason),
    .e_again      (e_again),
    .e_store      (e_store),
    .e_context    (e_context),
    .e_car_lane   (e_car_lane),
    .e_car_rec_seq(e_car_rec_seq),
    .e_cfg_op     (e_cfg_op),
    .e_cfg_result (e_cfg_result),
    .e_cfg_exp    (e_cfg_exp),
    .e_set_rec_seq(e_set_rec_seq),
    .e_cfg_rec_seq(e_cfg_rec_seq),
    .buffer_full  (buffer_full),
    .put_valid    (put_valid),
    .put_flow     (put_flow),
    .put_context  (put_context),
    .hold_out     (hold_out),
    .pk_valid     (pk_valid),
    .pk_data      (pk_data),
    .pk_first     (pk_first),
    .pk_count     (pk_count),
    .pk_sof       (pk_sof),
    .pk_eof       (pk_eof),
    .pk_sor       (pk_sor),
    .pk_eor       (pk_eor),
    .pk_abort     (pk_abort),
    .pk_tail      (pk_tail),
    .pk_raw       (pk_raw),
    .pk_flow      (pk_flow),
    .pk_rec_seq   (pk_rec_seq),
    .pk_tag       (pk_tag),
    .pk_space     (pk_space),
    .pk_free      (pk_free),
    .al_valid     (al_valid),
    .al_entry     (al_entry),
    .al_cfg_seq   (al_cfg_seq),
    .al_next_tag  (al_next_tag),
    .al_space     (al_space)
  );

endmodule

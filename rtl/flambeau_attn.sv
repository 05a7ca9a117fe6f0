module flambeau_attn
  import flambeau_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,

  input  logic              s_axis_tvalid,
  input  logic [BEAT_W-1:0] s_axis_tdata,
  input  logic [1:0]        s_axis_tuser,
  input  logic              s_axis_tlast,
  output logic              s_axis_tready,

  output logic              m_axis_tvalid,
  output logic [BEAT_W-1:0] m_axis_tdata,
  output logic              m_axis_tlast,
  input  logic              m_axis_tready,

  output logic              done,
  output logic              error,

  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]       scan_out
);

  // chains are stitched in the layout
  assign scan_out = 12'd0;

  // reset
  logic rst_early;
  logic rst;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  // clock gates
  logic clk;
  logic clk_west_ctrl;
  logic clk_west_data;
  logic clk_east_ctrl;
  logic clk_east_data;
  logic idle;
  logic wake;
  logic west_load;
  logic east_load;

  clock_gate u_cg_root (
    .clk         (core_clk),
    .enable      (!idle | wake | rst),
    .test_enable (scan_en),
    .gclk        (clk)
  );

  clock_gate u_cg_west_ctrl (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_west_ctrl)
  );

  clock_gate u_cg_west_data (
    .clk         (core_clk),
    .enable      (west_load | rst),
    .test_enable (scan_en),
    .gclk        (clk_west_data)
  );

  clock_gate u_cg_east_ctrl (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_east_ctrl)
  );

  clock_gate u_cg_east_data (
    .clk         (core_clk),
    .enable      (east_load | rst),
    .test_enable (scan_en),
    .gclk        (clk_east_data)
  );

  // input slice
  logic               tok_valid;
  logic [1:0]         tok_kind;
  logic [TOKEN_W-1:0] tok_data;
  logic               tok_drop;
  logic [1:0]         frame_errors;
  logic               port_valid_seen;
  logic               port_ready_seen;
  logic [1:0]         skid_used;
  logic [1:0]         group_beats;
  logic               quiet;

  logic               q_wr_valid;
  logic               q_wr_ready;
  logic               kv_wr_valid;
  logic               kv_wr_store;
  logic [ADDR_W-1:0]  kv_wr_addr;
  logic               kv_wr_ready;
  logic               kv_wr_done;
  logic               k_wr_allow;
  logic               v_wr_allow;

  axis_in u_axis_in (
    .clk             (clk),
    .clk_west_ctrl   (clk_west_ctrl),
    .clk_west_data   (clk_west_data),
    .rst             (rst),
    .rst_early       (rst_early),
    .scan_en         (scan_en),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .west_load       (west_load),
    .quiet           (quiet),
    .wake            (wake),
    .tok_valid       (tok_valid),
    .tok_kind        (tok_kind),
    .tok_data        (tok_data),
    .tok_drop        (tok_drop),
    .q_wr_valid      (q_wr_valid),
    .q_wr_ready      (q_wr_ready),
    .kv_wr_valid     (kv_wr_valid),
    .kv_wr_ready     (kv_wr_ready),
    .frame_errors    (frame_errors),
    .port_valid_seen (port_valid_seen),
    .port_ready_seen (port_ready_seen),
    .skid_used       (skid_used),
    .group_beats     (group_beats)
  );

  // layer control
  logic                row_valid;
  logic [KEYS_W-1:0]   row_k;
  logic [ADDR_W-1:0]   row_kbase;
  logic                row_kstride16;
  logic [ADDR_W-1:0]   row_vbase;
  logic                row_vstride16;
  logic                row_ready;
  logic                row_kreads_done;
  logic                pv_vreads_done;
  logic [BF16_W-1:0]   cfg_score_scale;
  logic [FP32_W-1:0]   cfg_out_scale;
  logic                cfg_mode;
  logic [3:0]          cfg_frames;
  logic [8:0]          cfg_patches;
  logic                flush;
  logic                layer_start;
  logic                abort_end;
  logic                ct_room;
  logic                ct_reserve;
  logic                layer_done;
  logic                out_m_full;
  logic                out_s_full;
  logic                err_req;

  layer_ctrl u_layer_ctrl (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tok_valid       (tok_valid),
    .tok_kind        (tok_kind),
    .tok_config      (tok_data[95:0]),
    .tok_drop        (tok_drop),
    .q_wr_valid      (q_wr_valid),
    .q_wr_ready      (q_wr_ready),
    .kv_wr_valid     (kv_wr_valid),
    .kv_wr_store     (kv_wr_store),
    .kv_wr_addr      (kv_wr_addr),
    .kv_wr_ready     (kv_wr_ready),
    .k_wr_allow      (k_wr_allow),
    .v_wr_allow      (v_wr_allow),
    .kv_wr_done      (kv_wr_done),
    .row_valid       (row_valid),
    .row_k           (row_k),
    .row_kbase       (row_kbase),
    .row_kstride16   (row_kstride16),
    .row_vbase       (row_vbase),
    .row_vstride16   (row_vstride16),
    .row_ready       (row_ready),
    .row_kreads_done (row_kreads_done),
    .pv_vreads_done  (pv_vreads_done),
    .cfg_score_scale (cfg_score_scale),
    .cfg_out_scale   (cfg_out_scale),
    .cfg_mode        (cfg_mode),
    .cfg_frames      (cfg_frames),
    .cfg_patches     (cfg_patches),
    .flush           (flush),
    .layer_start     (layer_start),
    .abort_end       (abort_end),
    .ct_room         (ct_room),
    .ct_reserve      (ct_reserve),
    .layer_done      (layer_done),
    .out_m_full      (out_m_full),
    .out_s_full      (out_s_full),
    .done_port       (done),
    .error_port      (error),
    .err_req         (err_req),
    .frame_errors    (frame_errors),
    .port_valid_seen (port_valid_seen),
    .port_ready_seen (port_ready_seen),
    .skid_used       (skid_used),
    .group_beats     (group_beats),
    .s_axis_tready   (s_axis_tready),
    .wake            (wake),
    .quiet           (quiet),
    .idle            (idle)
  );

  // key and value stores with their shared write buffer
  logic               k_rd_valid;
  logic [1:0]         k_rd_bank;
  logic [ADDR_W-1:0]  k_rd_addr;
  logic [BANK_W-1:0]  k_rd_data;
  logic               v_rd_valid;
  logic [1:0]         v_rd_bank;
  logic [ADDR_W-1:0]  v_rd_addr;
  logic [BANK_W-1:0]  v_rd_data;
  logic [STORE_MACROS-1:0] k_wr_pending;
  logic [STORE_MACROS-1:0] v_wr_pending;
  logic [ADDR_W-1:0]  wr_addr;
  logic [TOKEN_W-1:0] wr_data;

  kv_write_buffer u_kv_wbuf (
    .clk          (clk),
    .rst          (rst),
    .flush        (flush),
    .scan_en      (scan_en),
    .kv_wr_valid  (kv_wr_valid),
    .kv_wr_store  (kv_wr_store),
    .kv_wr_addr   (kv_wr_addr),
    .kv_wr_data   (tok_data),
    .kv_wr_ready  (kv_wr_ready),
    .kv_wr_done   (kv_wr_done),
    .k_wr_allow   (k_wr_allow),
    .v_wr_allow   (v_wr_allow),
    .k_rd_valid   (k_rd_valid),
    .k_rd_bank    (k_rd_bank),
    .v_rd_valid   (v_rd_valid),
    .v_rd_bank    (v_rd_bank),
    .k_wr_pending (k_wr_pending),
    .v_wr_pending (v_wr_pending),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data)
  );

`ifdef FLAMBEAU_KV256
  kv_store_wide #(
    .HOLD_UPPER (1'b0)
  ) u_kstore (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .scan_en    (scan_en),
    .rd_valid   (k_rd_valid),
    .rd_bank    (k_rd_bank),
    .rd_addr    (k_rd_addr),
    .rd_data    (k_rd_data),
    .wr_pending (k_wr_pending),
    .wr_allow   (k_wr_allow),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data)
  );

  kv_store_wide #(
    .HOLD_UPPER (1'b1)
  ) u_vstore (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .scan_en    (scan_en),
    .rd_valid   (v_rd_valid),
    .rd_bank    (v_rd_bank),
    .rd_addr    (v_rd_addr),
    .rd_data    (v_rd_data),
    .wr_pending (v_wr_pending),
    .wr_allow   (v_wr_allow),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data)
  );
`else
  kv_store u_kstore (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .scan_en    (scan_en),
    .rd_valid   (k_rd_valid),
    .rd_bank    (k_rd_bank),
    .rd_addr    (k_rd_addr),
    .rd_data    (k_rd_data),
    .wr_pending (k_wr_pending),
    .wr_allow   (k_wr_allow),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data)
  );

  kv_store u_vstore (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .scan_en    (scan_en),
    .rd_valid   (v_rd_valid),
    .rd_bank    (v_rd_bank),
    .rd_addr    (v_rd_addr),
    .rd_data    (v_rd_data),
    .wr_pending (v_wr_pending),
    .wr_allow   (v_wr_allow),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data)
  );
`endif

  // score pass
  logic                     grp_valid;
  logic [LANES*SCORE_W-1:0] grp_score;
  logic [4:0]               grp_count;
  logic                     grp_first;
  logic                     grp_last;
  logic [KEYS_W-1:0]        grp_k;
  logic [ADDR_W-1:0]        grp_vbase;
  logic                     grp_vstride16;

  score_array u_score_array (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .scan_en         (scan_en),
    .q_wr_valid      (q_wr_valid),
    .q_wr_data       (tok_data),
    .q_wr_ready      (q_wr_ready),
    .row_valid       (row_valid),
    .row_k           (row_k),
    .row_kbase       (row_kbase),
    .row_kstride16   (row_kstride16),
    .row_vbase       (row_vbase),
    .row_vstride16   (row_vstride16),
    .row_ready       (row_ready),
    .row_kreads_done (row_kreads_done),
    .k_rd_valid      (k_rd_valid),
    .k_rd_bank       (k_rd_bank),
    .k_rd_addr       (k_rd_addr),
    .k_rd_data       (k_rd_data),
    .grp_valid       (grp_valid),
    .grp_score       (grp_score),
    .grp_count       (grp_count),
    .grp_first       (grp_first),
    .grp_last        (grp_last),
    .grp_k           (grp_k),
    .grp_vbase       (grp_vbase),
    .grp_vstride16   (grp_vstride16)
  );

  // softmax, PV pass and requantization
  logic                     prob_valid;
  logic [PROB_W-1:0]        prob;
  logic                     prob_first;
  logic                     prob_last;
  logic [ADDR_W-1:0]        prob_vbase;
  logic                     prob_vstride16;
  logic                     sum_valid;
  logic [15:0]              sum;
  logic                     acc_valid;
  logic [HEAD_DIM*ACC_W-1:0] acc_data;
  logic                     res_valid;
  logic [BEAT_W-1:0]        res_data;
  logic                     res_beat;

  softmax u_softmax (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .scan_en         (scan_en),
    .cfg_score_scale (cfg_score_scale),
    .grp_valid       (grp_valid),
    .grp_score       (grp_score),
    .grp_count       (grp_count),
    .grp_first       (grp_first),
    .grp_last        (grp_last),
    .grp_k           (grp_k),
    .grp_vbase       (grp_vbase),
    .grp_vstride16   (grp_vstride16),
    .prob_valid      (prob_valid),
    .prob            (prob),
    .prob_first      (prob_first),
    .prob_last       (prob_last),
    .prob_vbase      (prob_vbase),
    .prob_vstride16  (prob_vstride16),
    .sum_valid       (sum_valid),
    .sum             (sum)
  );

  pv_array u_pv_array (
    .clk            (clk),
    .rst            (rst),
    .flush          (flush),
    .scan_en        (scan_en),
    .prob_valid     (prob_valid),
    .prob           (prob),
    .prob_first     (prob_first),
    .prob_last      (prob_last),
    .prob_vbase     (prob_vbase),
    .prob_vstride16 (prob_vstride16),
    .v_rd_valid     (v_rd_valid),
    .v_rd_bank      (v_rd_bank),
    .v_rd_addr      (v_rd_addr),
    .v_rd_data      (v_rd_data),
    .pv_vreads_done (pv_vreads_done),
    .acc_valid      (acc_valid),
    .acc_data       (acc_data)
  );

  requant u_requant (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .scan_en       (scan_en),
    .cfg_out_scale (cfg_out_scale),
    .sum_valid     (sum_valid),
    .sum           (sum),
    .acc_valid     (acc_valid),
    .acc_data      (acc_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_beat      (res_beat)
  );

  // output corner turn and slice
  logic              ct_valid;
  logic [BEAT_W-1:0] ct_data;
  logic              ct_beat;
  logic              ct_last;
  logic              ct_layer_last;

  corner_turn u_corner_turn (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .layer_start   (layer_start),
    .scan_en       (scan_en),
    .cfg_mode      (cfg_mode),
    .cfg_frames    (cfg_frames),
    .cfg_patches   (cfg_patches),
    .ct_reserve    (ct_reserve),
    .ct_room       (ct_room),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_beat      (res_beat),
    .ct_valid      (ct_valid),
    .ct_data       (ct_data),
    .ct_beat       (ct_beat),
    .ct_last       (ct_last),
    .ct_layer_last (ct_layer_last),
    .out_m_full    (out_m_full),
    .out_s_full    (out_s_full)
  );

  axis_out u_axis_out (
    .clk           (clk),
    .clk_east_ctrl (clk_east_ctrl),
    .clk_east_data (clk_east_data),
    .rst           (rst),
    .rst_early     (rst_early),
    .flush         (flush),
    .scan_en       (scan_en),
    .abort_end     (abort_end),
    .ct_valid      (ct_valid),
    .ct_data       (ct_data),
    .ct_beat       (ct_beat),
    .ct_last       (ct_last),
    .ct_layer_last (ct_layer_last),
    .out_s_full    (out_s_full),
    .out_m_full    (out_m_full),
    .layer_done    (layer_done),
    .err_req       (err_req),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .done          (done),
    .error         (error),
    .east_load     (east_load)
  );

endmodule

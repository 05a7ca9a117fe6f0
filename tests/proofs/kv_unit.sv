module kv_unit
  import flambeau_pkg::*;
#(
  parameter int RESET_CYCLES = 3
) (
  input  logic               clk,
  input  logic               rst_request,

  input  logic               tok_valid,
  input  logic [1:0]         tok_kind,
  input  logic [TOKEN_W-1:0] tok_data,
  input  logic               token_bit,
  output logic               tok_drop,
  output logic               kv_release,

  output logic               q_wr_valid,
  input  logic               q_wr_ready,

  output logic               row_valid,
  output logic [8:0]         row_k,
  output logic [7:0]         row_kbase,
  output logic               row_kstride16,
  output logic [7:0]         row_vbase,
  output logic               row_vstride16,
  input  logic               row_ready,
  input  logic               row_kreads_done,
  input  logic               pv_vreads_done,

  output logic [15:0]        cfg_score_scale,
  output logic [31:0]        cfg_out_scale,
  output logic               cfg_mode,
  output logic [3:0]         cfg_frames,
  output logic [8:0]         cfg_patches,

  output logic               flush,
  output logic               layer_start,
  output logic               abort_end,
  input  logic               ct_room,
  output logic               ct_reserve,

  input  logic               layer_done,
  input  logic               out_m_full,
  input  logic               out_s_full,
  input  logic               done_port,
  input  logic               error_port,
  output logic               err_req,

  input  logic [1:0]         frame_errors,
  input  logic               port_valid_seen,
  input  logic               port_ready_seen,
  input  logic [1:0]         skid_used,
  input  logic [1:0]         group_beats,
  input  logic               s_axis_tready,
  input  logic               wake,
  output logic               quiet,
  output logic               idle,

  input  logic               k_rd_valid,
  input  logic [1:0]         k_rd_bank,
  input  logic [ADDR_W-1:0]  k_rd_addr,
  output logic [BANK_W-1:0]  k_rd_data,
  input  logic               v_rd_valid,
  input  logic [1:0]         v_rd_bank,
  input  logic [ADDR_W-1:0]  v_rd_addr,
  output logic [BANK_W-1:0]  v_rd_data,
  output logic [2*STORE_MACROS+8:0] write_seen
);

  // Once it rises, the main reset lasts RESET_CYCLES cycles at least: the interface holds rst_n
  // low for four cycles, which the synchronizer turns into three cycles of rst.
  logic       rst;
  logic [1:0] rst_run;

  assign rst = rst_request | ((rst_run != 2'd0) & (32'(rst_run) < RESET_CYCLES));

  always_ff @(posedge clk) begin
    if (!rst) begin
      rst_run <= 2'd0;
    end else if (rst_run != 2'd3) begin
      rst_run <= rst_run + 2'd1;
    end
  end

  // The input slice clears tok_valid on the reset, and reads the write handshake only through
  // tok_release while it holds a token.
  logic tok_held;
  logic rst_before;

  always_ff @(posedge clk) begin
    rst_before <= rst;
  end

  assign tok_held = tok_valid & !rst_before;

  logic              kv_wr_valid;
  logic              kv_wr_store;
  logic [7:0]        kv_wr_addr;
  logic              kv_wr_ready;
  logic              kv_wr_done;
  logic              k_wr_allow;
  logic              v_wr_allow;
  logic [BANKS-1:0]  k_wr_pending;
  logic [BANKS-1:0]  v_wr_pending;
  logic [ADDR_W-1:0] wr_addr;
  logic [TOKEN_W-1:0] wr_data;

  assign kv_release = tok_held & kv_wr_valid & kv_wr_ready;

  layer_ctrl u_layer_ctrl (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .tok_valid       (tok_held),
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
    .done_port       (done_port),
    .error_port      (error_port),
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

  // No bit of the written token reaches the control or another bit: each goes alone from the
  // token register to its macro pin. One free bit then stands for each of them, which spares the
  // proof a lemma for each of the 512.
  kv_write_buffer u_kv_wbuf (
    .clk          (clk),
    .rst          (rst),
    .flush        (flush),
    .scan_en      (1'b0),
    .kv_wr_valid  (kv_wr_valid),
    .kv_wr_store  (kv_wr_store),
    .kv_wr_addr   (kv_wr_addr),
    .kv_wr_data   ({TOKEN_W{token_bit}}),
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

  // The stores take the token register only for a bank that is pending, and no token is loaded
  // while one is.
  logic pending;

  assign pending = (k_wr_pending != '0) | (v_wr_pending != '0);
  assign write_seen = {k_wr_pending, v_wr_pending, pending ? {wr_addr, wr_data[0]} : 9'd0};

`ifdef FLAMBEAU_KV256
  kv_store_wide #(
    .HOLD_UPPER (1'b0)
  ) u_kstore (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .scan_en    (1'b0),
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
    .scan_en    (1'b0),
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
    .scan_en    (1'b0),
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
    .scan_en    (1'b0),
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

endmodule

module score_unit
  import flambeau_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      flush,

  input  logic                      q_wr_valid,
  input  logic [TOKEN_W-1:0]        q_wr_data,
  output logic                      q_wr_ready,

  input  logic                      row_valid,
  input  logic [KEYS_W-1:0]         row_k,
  input  logic [ADDR_W-1:0]         row_kbase,
  input  logic                      row_kstride16,
  input  logic [ADDR_W-1:0]         row_vbase,
  input  logic                      row_vstride16,
  output logic                      row_ready,
  output logic                      row_kreads_done,

  output logic                      k_rd_valid,
  output logic [1:0]                k_rd_bank,
  output logic [ADDR_W-1:0]         k_rd_addr,
  input  logic [BANK_W-1:0]         k_rd_data,

  output logic                      grp_valid,
  output logic [LANES*SCORE_W-1:0]  grp_seen,
  output logic [4:0]                grp_count,
  output logic                      grp_first,
  output logic                      grp_last,
  output logic [KEYS_W-1:0]         grp_k,
  output logic [ADDR_W-1:0]         grp_vbase,
  output logic                      grp_vstride16
);

  // The softmax takes the scores in one register whose gate opens on grp_valid alone, so the
  // scores count only in those cycles.
  logic [LANES*SCORE_W-1:0] grp_score;

  assign grp_seen = grp_valid ? grp_score : '0;

  score_array u_score_array (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .scan_en         (1'b0),
    .q_wr_valid      (q_wr_valid),
    .q_wr_data       (q_wr_data),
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

endmodule

module axis_out
  import flambeau_pkg::*;
(
  input  logic              clk,
  input  logic              clk_east_ctrl,
  input  logic              clk_east_data,
  input  logic              rst,
  input  logic              rst_early,
  input  logic              flush,
  input  logic              scan_en,
  input  logic              abort_end,

  input  logic              ct_valid,
  input  logic [BEAT_W-1:0] ct_data,
  input  logic              ct_beat,
  input  logic              ct_last,
  input  logic              ct_layer_last,
  output logic              out_s_full,
  output logic              out_m_full,
  output logic              layer_done,

  input  logic              err_req,

  output logic              m_axis_tvalid,
  output logic [BEAT_W-1:0] m_axis_tdata,
  output logic              m_axis_tlast,
  input  logic              m_axis_tready,
  output logic              done,
  output logic              error,
  output logic              east_load
);

  // slice state behind the port
  logic              m_beat;
  logic              m_layer_last;
  logic [BEAT_W-1:0] s_data;
  logic              s_beat;
  logic              s_last;
  logic              s_layer_last;

  logic handshake;
  logic m_free;
  logic push;
  logic m_full_next;
  logic m_beat_next;
  logic s_full_next;
  logic keep_m;
  logic keep_s;
  logic tvalid_next;

  assign handshake = m_axis_tvalid & m_axis_tready;
  assign m_free = !out_m_full | handshake;
  assign push = ct_valid & !out_s_full;
  assign east_load = m_free & (out_s_full | push);

  assign m_full_next = m_free ? (out_s_full | push) : 1'b1;
  assign m_beat_next = !m_free ? m_beat : (out_s_full ? s_beat : ct_beat);
  assign s_full_next = m_free ? (out_s_full & push) : (out_s_full | push);

  // a first beat is offered only with its second beat behind it, so the
  // token on offer can always be finished after a flush
  assign keep_m = (m_axis_tvalid & !m_axis_tready) | (handshake & !m_beat);
  assign keep_s = keep_m & !m_beat_next;

  always_comb begin
    if (flush) begin
      tvalid_next = keep_m;
    end else begin
      tvalid_next = m_full_next & (m_beat_next | s_full_next);
    end
  end

  // port registers
  always_ff @(posedge clk_east_data) begin
    if (out_s_full) begin
      m_axis_tdata <= s_data;
      m_axis_tlast <= s_last;
    end else begin
      m_axis_tdata <= ct_data;
      m_axis_tlast <= ct_last;
    end
  end

  always_ff @(posedge clk_east_ctrl) begin
    if (rst_early) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= tvalid_next;
    end
  end

  always_ff @(posedge clk_east_ctrl) begin
    if (rst) begin
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= layer_done | abort_end;
      error <= err_req;
    end
  end

  // slice control
  always_ff @(posedge clk) begin
    if (rst) begin
      out_m_full <= 1'b0;
      out_s_full <= 1'b0;
      layer_done <= 1'b0;
    end else begin
      out_m_full <= flush ? keep_m : m_full_next;
      out_s_full <= flush ? keep_s : s_full_next;
      layer_done <= handshake & m_layer_last;
    end
  end

  always_ff @(posedge clk) begin
    if (east_load) begin
      m_beat <= m_beat_next;
      m_layer_last <= out_s_full ? s_layer_last : ct_layer_last;
    end
  end

  logic slice_clk;

  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (push & !(m_free & !out_s_full)),
    .test_enable (scan_en),
    .gclk        (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    s_data <= ct_data;
    s_beat <= ct_beat;
    s_last <= ct_last;
    s_layer_last <= ct_layer_last;
  end

endmodule

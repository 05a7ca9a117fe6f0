module axis_in
  import flambeau_pkg::*;
(
  input  logic               clk,
  input  logic               clk_west_ctrl,
  input  logic               clk_west_data,
  input  logic               rst,
  input  logic               rst_early,
  input  logic               scan_en,

  input  logic               s_axis_tvalid,
  input  logic [BEAT_W-1:0]  s_axis_tdata,
  input  logic [1:0]         s_axis_tuser,
  input  logic               s_axis_tlast,
  output logic               s_axis_tready,
  output logic               west_load,

  input  logic               quiet,
  output logic               wake,

  output logic               tok_valid,
  output logic [1:0]         tok_kind,
  output logic [TOKEN_W-1:0] tok_data,
  input  logic               tok_drop,
  input  logic               q_wr_valid,
  input  logic               q_wr_ready,
  input  logic               kv_wr_valid,
  input  logic               kv_wr_ready,

  output logic [1:0]         frame_errors,
  output logic               port_valid_seen,
  output logic               port_ready_seen,
  output logic [1:0]         skid_used,
  output logic [1:0]         group_beats
);

  // port registers
  logic [BEAT_W-1:0] port_data;
  logic [1:0]        port_kind;
  logic              port_last;
  logic              port_valid;
  logic              tready_next;

  assign west_load = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk_west_data) begin
    port_data <= s_axis_tdata;
    port_kind <= s_axis_tuser;
    port_last <= s_axis_tlast;
  end

  always_ff @(posedge clk_west_ctrl) begin
    port_valid_seen <= s_axis_tvalid;
  end

  // handshake, cleared by the early reset
  always_ff @(posedge clk_west_ctrl) begin
    if (rst_early) begin
      s_axis_tready <= 1'b0;
      port_ready_seen <= 1'b0;
    end else begin
      s_axis_tready <= tready_next;
      port_ready_seen <= s_axis_tready;
    end
  end

  assign port_valid = port_valid_seen & port_ready_seen;

  // wake request, not reset so that a beat offered during reset is seen
  // It sits on the west control gate like the other port registers, so that
  // every register on a port path is one gate below the clock root.
  always_ff @(posedge clk_west_ctrl) begin
    wake <= s_axis_tvalid;
  end

  // beat selection
  logic [BEAT_W-1:0] skid_data [2];
  logic [1:0]        skid_kind [2];
  logic [1:0]        skid_last;

  logic              beat_valid;
  logic [BEAT_W-1:0] beat_data;
  logic [1:0]        beat_kind;
  logic              beat_last;
  logic              from_skid;

  assign from_skid = skid_used != 2'd0;
  assign beat_valid = from_skid | port_valid;
  assign beat_data = from_skid ? skid_data[0] : port_data;
  assign beat_kind = from_skid ? skid_kind[0] : port_kind;
  assign beat_last = from_skid ? skid_last[0] : port_last;

  // framing decision
  logic [1:0]        group_kind;
  logic              tok_release;
  logic              tok_free;
  logic              is_config;
  logic              is_second;
  logic              needs_token;
  logic              beat_take;

  assign tok_release = tok_drop | (q_wr_valid & q_wr_ready) | (kv_wr_valid & kv_wr_ready);
  assign tok_free = !tok_valid | tok_release;
  assign is_config = beat_kind == KIND_CONFIG;
  assign is_second = !is_config & (group_beats == 2'd1);
  assign needs_token = beat_last & (is_config | (is_second & (beat_kind == group_kind)));
  // No beat is taken behind a held configuration packet, so the next layer's beats are judged
  // after the previous layer's done. Behind a query, key or value a beat that completes no token
  // is still taken, which keeps a load at two cycles a token.
  assign beat_take = beat_valid & (tok_free | (!needs_token & (tok_kind != KIND_CONFIG)));

  logic [1:0] errors_now;
  logic [1:0] group_next;

  always_comb begin
    errors_now = 2'd0;
    group_next = group_beats;
    if (is_config) begin
      if (group_beats != 2'd0) begin
        errors_now = errors_now + 2'd1;
      end
      if (!beat_last) begin
        errors_now = errors_now + 2'd1;
      end
      group_next = 2'd0;
    end else if (beat_last) begin
      if (!needs_token) begin
        errors_now = 2'd1;
      end
      group_next = 2'd0;
    end else if (group_beats != 2'd3) begin
      group_next = group_beats + 2'd1;
    end
  end

  // skid buffer
  logic skid_pop;
  logic skid_push;
  logic [1:0] skid_used_next;

  assign skid_pop = from_skid & beat_take;
  assign skid_push = port_valid & (from_skid | !beat_take);

  always_comb begin
    skid_used_next = skid_used;
    if (skid_push & !skid_pop) begin
      skid_used_next = skid_used + 2'd1;
    end else if (skid_pop & !skid_push) begin
      skid_used_next = skid_used - 2'd1;
    end
  end

  // room for the beat that may be landing now and one more
  assign tready_next = (wake | !quiet) & ((skid_used_next == 2'd0) | ((skid_used_next == 2'd1) & !s_axis_tready));

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_used <= 2'd0;
    end else begin
      skid_used <= skid_used_next;
    end
  end

  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_pop | skid_push),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_pop) begin
      skid_data[0] <= skid_data[1];
      skid_kind[0] <= skid_kind[1];
      skid_last[0] <= skid_last[1];
    end
    if (skid_push) begin
      if (skid_used_next == 2'd1) begin
        skid_data[0] <= port_data;
        skid_kind[0] <= port_kind;
        skid_last[0] <= port_last;
      end else begin
        skid_data[1] <= port_data;
        skid_kind[1] <= port_kind;
        skid_last[1] <= port_last;
      end
    end
  end

  // grouping and errors
  always_ff @(posedge clk) begin
    if (rst) begin
      group_beats <= 2'd0;
      frame_errors <= 2'd0;
    end else begin
      frame_errors <= beat_take ? errors_now : 2'd0;
      if (beat_take) begin
        group_beats <= group_next;
      end
    end
  end

  // first beat and token registers
  logic [BEAT_W-1:0] first_data;
  logic              first_clk;
  logic              token_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (beat_take & !is_config & !beat_last & (group_beats == 2'd0)),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk) begin
    group_kind <= beat_kind;
    first_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_valid <= 1'b0;
    end else if (beat_take & needs_token) begin
      tok_valid <= 1'b1;
    end else if (tok_release) begin
      tok_valid <= 1'b0;
    end
  end

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (beat_take & needs_token),
    .test_enable (scan_en),
    .gclk        (token_clk)
  );

  always_ff @(posedge token_clk) begin
    tok_kind <= beat_kind;
    tok_data[TOKEN_W-1:BEAT_W] <= beat_data;
    tok_data[BEAT_W-1:0] <= is_config ? beat_data : first_data;
  end

endmodule

module pv_array
  import flambeau_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          flush,
  input  logic                          scan_en,
  input  logic                          prob_valid,
  input  logic [PROB_W-1:0]             prob,
  input  logic                          prob_first,
  input  logic                          prob_last,
  input  logic [ADDR_W-1:0]             prob_vbase,
  input  logic                          prob_vstride16,
  output logic                          v_rd_valid,
  output logic [1:0]                    v_rd_bank,
  output logic [ADDR_W-1:0]             v_rd_addr,
  input  logic [BANK_W-1:0]             v_rd_data,
  output logic                          pv_vreads_done,
  output logic                          acc_valid,
  output logic [HEAD_DIM*ACC_W-1:0]     acc_data
);

  // V reads, banks 0 to 3 of one value on four cycles
  logic [ADDR_W-1:0] key_addr;
  logic              key_stride16;
  logic [ADDR_W-1:0] next_addr;
  logic [PROB_W-1:0] request_prob;
  logic              request_first;
  logic              request_last;

  assign next_addr = prob_first ? prob_vbase : key_addr + (key_stride16 ? ADDR_W'(16) : ADDR_W'(1));

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      v_rd_valid <= 1'b0;
      v_rd_bank <= 2'd0;
      pv_vreads_done <= 1'b0;
    end else begin
      if (prob_valid) begin
        v_rd_valid <= 1'b1;
        v_rd_bank <= 2'd0;
      end else if (v_rd_valid && v_rd_bank != 2'd3) begin
        v_rd_bank <= v_rd_bank + 2'd1;
      end else begin
        v_rd_valid <= 1'b0;
      end
      pv_vreads_done <= v_rd_valid && v_rd_bank == 2'd2 && request_last;
    end
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (prob_valid),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    key_addr <= next_addr;
    v_rd_addr <= next_addr;
    request_prob <= prob;
    request_first <= prob_first;
    request_last <= prob_last;
    if (prob_first) begin
      key_stride16 <= prob_vstride16;
    end
  end

  // wait for the value, which comes three cycles after its request
  logic              delay_valid [3];
  logic [1:0]        delay_chunk [3];
  logic              delay_first [3];
  logic              delay_last [3];
  logic [PROB_W-1:0] delay_prob [2];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      delay_valid <= '{default: 1'b0};
    end else begin
      delay_valid[0] <= v_rd_valid;
      delay_valid[1] <= delay_valid[0];
      delay_valid[2] <= delay_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    delay_chunk[0] <= v_rd_bank;
    delay_first[0] <= request_first;
    delay_last[0] <= request_last;
    delay_prob[0] <= request_prob;
    delay_prob[1] <= delay_prob[0];
    for (int s = 1; s < 3; s++) begin
      delay_chunk[s] <= delay_chunk[s-1];
      delay_first[s] <= delay_first[s-1];
      delay_last[s] <= delay_last[s-1];
    end
  end

  // accumulate controls, aligned with the lane products
  // Each group of four lanes gets its own copy of the controls and the
  // probability, so that no register drives all 16 lanes' select and adder
  // inputs across the PV band. The probability copy is loaded one stage
  // earlier because the lane registers its product.
  localparam int GROUPS = LANES / 4;

  logic [BANKS-1:0]  acc_enable [GROUPS];
  logic              acc_first [GROUPS];
  logic [PROB_W-1:0] acc_prob [GROUPS];
  logic              acc_last;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      acc_enable <= '{default: '0};
      acc_valid <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < BANKS; c++) begin
          acc_enable[g][c] <= delay_valid[2] && delay_chunk[2] == 2'(c);
        end
      end
      acc_valid <= acc_enable[0][BANKS-1] && acc_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      acc_first[g] <= delay_first[2];
      acc_prob[g] <= delay_prob[1];
    end
    acc_last <= delay_last[2];
  end

  // lane i, chunk c holds dimension 16c + i
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [BANKS*ACC_W-1:0] lane_acc;

    pv_lane u_lane (
      .clk        (clk),
      .scan_en    (scan_en),
      .prob       (acc_prob[i/4]),
      .value      (v_rd_data[8*i +: 8]),
      .acc_enable (acc_enable[i/4]),
      .acc_first  (acc_first[i/4]),
      .acc        (lane_acc)
    );

    for (genvar c = 0; c < BANKS; c++) begin : g_dim
      assign acc_data[ACC_W*(LANES*c + i) +: ACC_W] = lane_acc[ACC_W*c +: ACC_W];
    end
  end

endmodule

module requant
  import flambeau_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      flush,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FP32_W-1:0]         cfg_out_scale,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      sum_valid,
  input  logic [15:0]               sum,
  input  logic                      acc_valid,
  input  logic [HEAD_DIM*ACC_W-1:0] acc_data,
  output logic                      res_valid,
  output logic [BEAT_W-1:0]         res_data,
  output logic                      res_beat
);

  // holding banks
  logic             load_bank;
  logic [1:0]       bank_full;
  logic [1:0]       factor_ready;
  logic             convert_bank;
  logic [5:0]       convert_index;
  logic             convert_go;
  logic [ACC_W-1:0] bank_word [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic             bank_clk;
    logic [ACC_W-1:0] words [HEAD_DIM];

    clock_gate u_cg_bank (
      .clk         (clk),
      .enable      (acc_valid && load_bank == 1'(b)),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      for (int d = 0; d < HEAD_DIM; d++) begin
        words[d] <= acc_data[ACC_W*d +: ACC_W];
      end
    end

    assign bank_word[b] = words[convert_index];
  end

  // reciprocal of the row sum and output factor, one quotient bit a cycle
  logic [4:0]  divide_step;
  logic [15:0] divide_sum;
  logic        divide_bank;
  logic        sum_bank;
  logic [15:0] bank_sum [2];
  logic [1:0]  sum_present;
  logic        divide_start;
  logic [15:0] divisor;
  logic [15:0] remainder;
  logic        quotient_bit;
  logic [40:0] factor_sum;
  logic [5:0]  divide_shift;
  logic [3:0]  sum_lead;
  logic [16:0] trial;
  logic [40:0] factor_next;
  logic [23:0] out_mantissa;
  logic [8:0]  out_round;
  logic [24:0] factor [2];
  logic [5:0]  round_shift [2];

  assign out_mantissa = {1'b1, cfg_out_scale[22:0]};
  assign divide_sum = bank_sum[divide_bank];
  assign trial = {remainder, 1'b0} - {1'b0, divisor};
  assign factor_next = {factor_sum[39:0], 1'b0} + (quotient_bit ? 41'(out_mantissa) : 41'd0);

  always_comb begin
    sum_lead = 4'd15;
    for (int b = 0; b < 16; b++) begin
      if (divide_sum[b]) begin
        sum_lead = 4'(15 - b);
      end
    end
    // a shift T of 48 or more rounds every product to zero, so T stops at 48
    out_round = 9'd165 - {1'b0, cfg_out_scale[30:23]} - 9'(sum_lead);
    if (out_round > 9'd48) begin
      out_round = 9'd48;
    end
  end

  // row sums wait per bank until the divider is free
  assign divide_start = divide_step == 5'd0 && sum_present[divide_bank];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      divide_step <= 5'd0;
      divide_bank <= 1'b0;
      sum_bank <= 1'b0;
      sum_present <= 2'b00;
      factor_ready <= 2'b00;
    end else begin
      if (divide_start) begin
        divide_step <= 5'd1;
        sum_present[divide_bank] <= 1'b0;
      end else if (divide_step == 5'd20) begin
        divide_step <= 5'd0;
        divide_bank <= !divide_bank;
      end else if (divide_step != 5'd0) begin
        divide_step <= divide_step + 5'd1;
      end
      if (sum_valid) begin
        sum_bank <= !sum_bank;
        sum_present[sum_bank] <= 1'b1;
      end
      if (convert_go && convert_index == 6'd63) begin
        factor_ready[convert_bank] <= 1'b0;
      end
      if (divide_step == 5'd20) begin
        factor_ready[divide_bank] <= 1'b1;
      end
    end
  end

  logic sum_clk;
  logic divide_clk;
  logic factor_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    bank_sum[sum_bank] <= sum;
  end

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_step != 5'd0 && divide_step <= 5'd19),
    .test_enable (scan_en),
    .gclk        (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (divide_step == 5'd1) begin
      divisor <= divide_sum << sum_lead;
      divide_shift <= 6'(out_round - 9'd1);
      remainder <= 16'h4000;
      quotient_bit <= 1'b0;
      factor_sum <= '0;
    end else if (divide_step >= 5'd2 && divide_step <= 5'd18) begin
      remainder <= trial[16] ? {remainder[14:0], 1'b0} : trial[15:0];
      quotient_bit <= !trial[16];
      factor_sum <= factor_next;
    end else begin
      factor_sum <= factor_next;
    end
  end

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (divide_step == 5'd20),
    .test_enable (scan_en),
    .gclk        (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    factor[divide_bank] <= factor_sum[40:16];
    round_shift[divide_bank] <= divide_shift;
  end

  // bank loads and conversion order
  assign convert_go = bank_full[convert_bank] && factor_ready[convert_bank];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      load_bank <= 1'b0;
      bank_full <= 2'b00;
      convert_bank <= 1'b0;
      convert_index <= 6'd0;
    end else begin
      if (convert_go) begin
        convert_index <= convert_index + 6'd1;
        if (convert_index == 6'd63) begin
          convert_bank <= !convert_bank;
          bank_full[convert_bank] <= 1'b0;
        end
      end
      if (acc_valid) begin
        load_bank <= !load_bank;
        bank_full[load_bank] <= 1'b1;
      end
    end
  end

  // operand read
  logic                    r0_valid;
  logic [5:0]              r0_index;
  logic signed [ACC_W-1:0] r0_value;
  logic [24:0]             r0_factor;
  logic [5:0]              r0_shift;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= convert_go;
    end
  end

  logic r0_clk;

  clock_gate u_r0_gate (
    .clk         (clk),
    .enable      (convert_go),
    .test_enable (scan_en),
    .gclk        (r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_index <= convert_index;
    r0_value <= bank_word[convert_bank];
    r0_factor <= factor[convert_bank];
    r0_shift <= round_shift[convert_bank];
  end

  // 24 x 25 product in four slices over three stages
  logic               r1_valid;
  logic [5:0]         r1_index;
  logic [5:0]         r1_shift;
  logic signed [30:0] r1_part0;
  logic signed [30:0] r1_part1;
  logic signed [30:0] r1_part2;
  logic signed [31:0] r1_part3;
  logic               r2_valid;
  logic [5:0]         r2_index;
  logic [5:0]         r2_shift;
  logic signed [37:0] r2_low;
  logic signed [38:0] r2_high;
  logic               r3_valid;
  logic [5:0]         r3_index;
  logic [5:0]         r3_shift;
  logic signed [50:0] r3_product;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end
  end

  // one gate per stage, opened by the valid of the stage before
  logic r1_clk;
  logic r2_clk;
  logic r3_clk;

  clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (r0_valid),
    .test_enable (scan_en),
    .gclk        (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_index <= r0_index;
    r1_shift <= r0_shift;
    r1_part0 <= r0_value * $signed({1'b0, r0_factor[5:0]});
    r1_part1 <= r0_value * $signed({1'b0, r0_factor[11:6]});
    r1_part2 <= r0_value * $signed({1'b0, r0_factor[17:12]});
    r1_part3 <= r0_value * $signed({1'b0, r0_factor[24:18]});
  end

  clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (r1_valid),
    .test_enable (scan_en),
    .gclk        (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_index <= r1_index;
    r2_shift <= r1_shift;
    r2_low <= 38'(r1_part0) + (38'(r1_part1) <<< 6);
    r2_high <= 39'(r1_part2) + (39'(r1_part3) <<< 6);
  end

  clock_gate u_r3_gate (
    .clk         (clk),
    .enable      (r2_valid),
    .test_enable (scan_en),
    .gclk        (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_index <= r2_index;
    r3_shift <= r2_shift;
    r3_product <= 51'(r2_low) + (51'(r2_high) <<< 12);
  end

  // shift by T - 1 and keep a sticky bit
  logic               r4_valid;
  logic [5:0]         r4_index;
  logic signed [42:0] r4_quotient;
  logic               r4_sticky;
  logic signed [42:0] shifted;
  logic [50:0]        sticky_mask;

  assign shifted = 43'(r3_product >>> r3_shift);
  assign sticky_mask = (51'd1 << r3_shift) - 51'd1;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  logic r4_clk;

  clock_gate u_r4_gate (
    .clk         (clk),
    .enable      (r3_valid),
    .test_enable (scan_en),
    .gclk        (r4_clk)
  );

  always_ff @(posedge r4_clk) begin
    r4_index <= r3_index;
    r4_quotient <= shifted;
    r4_sticky <= |(r3_product & sticky_mask);
  end

  // round to nearest even, saturate, assemble the beat
  logic [41:0] whole;
  logic        round_up;
  logic        in_range;
  logic [7:0]  result;

  always_comb begin
    whole = r4_quotient[42:1];
    round_up = r4_quotient[0] && (r4_sticky || whole[0]);
    in_range = whole[41:7] == '0 || whole[41:7] == '1;
    if (!in_range) begin
      result = whole[41] ? 8'h80 : 8'h7f;
    end else if (whole[7:0] == 8'h7f && round_up) begin
      result = 8'h7f;
    end else begin
      result = whole[7:0] + 8'(round_up);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= r4_valid && r4_index[4:0] == 5'd31;
    end
  end

  // One gate serves the whole beat, which is clocked only through the conversion bursts. A gate per
  // byte would add more clock load in its own pins than it takes off the beat.
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (r4_valid),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    // Each byte is written under its own index compare. An indexed part
    // select here was read back by the mutant check's front end as a negative
    // offset, which the bench simulator then evaluated wrongly.
    for (int b = 0; b < 32; b++) begin
      if (r4_index[4:0] == 5'(b)) begin
        res_data[8*b +: 8] <= result;
      end
    end
    res_beat <= r4_index[5];
  end

endmodule

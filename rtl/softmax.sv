module softmax
  import flambeau_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     flush,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]              cfg_score_scale,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     grp_valid,
  input  logic [LANES*SCORE_W-1:0] grp_score,
  input  logic [4:0]               grp_count,
  input  logic                     grp_first,
  input  logic                     grp_last,
  input  logic [8:0]               grp_k,
  input  logic [7:0]               grp_vbase,
  input  logic                     grp_vstride16,
  output logic                     prob_valid,
  output logic [7:0]               prob,
  output logic                     prob_first,
  output logic                     prob_last,
  output logic [7:0]               prob_vbase,
  output logic                     prob_vstride16,
  output logic                     sum_valid,
  output logic [15:0]              sum
);

  // exp2 table and its first differences
  localparam logic [16:0] EXP2_BASE [16] = '{
    17'd65536, 17'd62757, 17'd60097, 17'd57549, 17'd55109, 17'd52773, 17'd50535, 17'd48393,
    17'd46341, 17'd44376, 17'd42495, 17'd40693, 17'd38968, 17'd37316, 17'd35734, 17'd34219
  };
  localparam logic [11:0] EXP2_STEP [16] = '{
    12'd2779, 12'd2660, 12'd2548, 12'd2440, 12'd2336, 12'd2238, 12'd2142, 12'd2052,
    12'd1965, 12'd1881, 12'd1802, 12'd1725, 12'd1652, 12'd1582, 12'd1515, 12'd1451
  };

  // bf16 value order as an unsigned key
  function automatic logic [15:0] order_key(input logic [15:0] value);
    order_key = value[15] ? {1'b0, ~value[14:0]} : {1'b1, value[14:0]};
  endfunction

  // x * 2^10 of a bf16 value as sign, integer magnitude and nonzero fraction
  function automatic logic [34:0] fixed_parts(input logic [15:0] value);
    logic [56:0] wide;
    logic [7:0] exponent;
    exponent = value[14:7];
    wide = 57'({1'b1, value[6:0]}) << 6'(exponent - 8'd100);
    if (value[14:0] == 15'd0) begin
      fixed_parts = '0;
    end else begin
      fixed_parts = {value[15], wide[56:24], |wide[23:0]};
    end
  endfunction

  // group capture
  logic                     group_clk;
  logic [LANES*SCORE_W-1:0] group_score;
  logic [8:0]               group_k;
  logic [7:0]               group_vbase;
  logic                     group_vstride16;

  clock_gate u_cg_group (
    .clk         (clk),
    .enable      (grp_valid),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_score <= grp_score;
    group_k <= grp_k;
    group_vbase <= grp_vbase;
    group_vstride16 <= grp_vstride16;
  end

  // one score per cycle from the group
  logic       serial_active;
  logic [3:0] serial_lane;
  logic [3:0] serial_final;
  logic       serial_first;
  logic       serial_last;
  logic       serial_row_first;
  logic       serial_row_last;

  assign serial_row_first = serial_first && serial_lane == 4'd0;
  assign serial_row_last = serial_last && serial_lane == serial_final;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      serial_active <= 1'b0;
    end else if (grp_valid) begin
      serial_active <= 1'b1;
    end else if (serial_active && serial_lane == serial_final) begin
      serial_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grp_valid) begin
      serial_lane <= 4'd0;
      serial_final <= 4'(grp_count - 5'd1);
      serial_first <= grp_first;
      serial_last <= grp_last;
    end else if (serial_active) begin
      serial_lane <= serial_lane + 4'd1;
    end
  end

  // score select
  logic              s1_valid;
  logic              s1_first;
  logic              s1_last;
  logic [7:0]        s1_key;
  logic [SCORE_W-1:0] s1_score;
  logic [7:0]        key_count;
  logic [7:0]        key_index;
  logic [8:0]        row_k;
  logic [7:0]        row_vbase;
  logic              row_vstride16;

  assign key_index = serial_row_first ? 8'd0 : key_count;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= serial_active;
    end
  end

  // stage registers, each on a gate that the valid of the stage before opens
  logic s1_clk;
  logic row_clk;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (serial_active),
    .test_enable (scan_en),
    .gclk        (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_score <= group_score[SCORE_W*serial_lane +: SCORE_W];
    s1_first <= serial_row_first;
    s1_last <= serial_row_last;
    s1_key <= key_index;
    key_count <= key_index + 8'd1;
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (serial_active && serial_row_last),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_k <= group_k;
    row_vbase <= group_vbase;
    row_vstride16 <= group_vstride16;
  end

  // magnitude and leading one
  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic [7:0]  s2_key;
  logic        s2_sign;
  logic        s2_zero;
  logic [20:0] s2_magnitude;
  logic [4:0]  s2_msb;
  logic [20:0] magnitude;
  logic [4:0]  magnitude_msb;

  always_comb begin
    magnitude = s1_score[SCORE_W-1] ? 21'(-s1_score) : 21'(s1_score);
    magnitude_msb = 5'd0;
    for (int b = 1; b < 21; b++) begin
      if (magnitude[b]) begin
        magnitude_msb = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  logic s2_clk;

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gclk        (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_key <= s1_key;
    s2_sign <= s1_score[SCORE_W-1];
    s2_zero <= s1_score == '0;
    s2_magnitude <= magnitude;
    s2_msb <= magnitude_msb;
  end

  // integer to bf16, round to nearest even
  logic        s3_valid;
  logic        s3_first;
  logic        s3_last;
  logic [7:0]  s3_key;
  logic [15:0] s3_value;
  logic [19:0] normal;
  logic        normal_up;
  logic [7:0]  normal_rounded;
  logic [7:0]  normal_exponent;

  // a carry out of the fraction leaves it zero and bumps the exponent
  always_comb begin
    normal = 20'(s2_magnitude << (5'd20 - s2_msb));
    normal_up = normal[12] && (normal[13] || |normal[11:0]);
    normal_rounded = {1'b0, normal[19:13]} + 8'(normal_up);
    normal_exponent = 8'd127 + 8'(s2_msb) + 8'(normal_rounded[7]);
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  logic s3_clk;

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gclk        (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_key <= s2_key;
    s3_value <= s2_zero ? 16'd0 : {s2_sign, normal_exponent, normal_rounded[6:0]};
  end

  // significand product with the score scale
  logic        s4_valid;
  logic        s4_first;
  logic        s4_last;
  logic [7:0]  s4_key;
  logic        s4_sign;
  logic        s4_zero;
  logic [15:0] s4_product;
  logic [8:0]  s4_exponent_sum;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  logic s4_clk;

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gclk        (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_first <= s3_first;
    s4_last <= s3_last;
    s4_key <= s3_key;
    s4_sign <= s3_value[15];
    s4_zero <= s3_value == 16'd0;
    s4_product <= {1'b1, s3_value[6:0]} * {1'b1, cfg_score_scale[6:0]};
    s4_exponent_sum <= {1'b0, s3_value[14:7]} + {1'b0, cfg_score_scale[14:7]};
  end

  // normalize and round the product
  logic        s5_valid;
  logic        s5_first;
  logic        s5_last;
  logic [7:0]  s5_key;
  logic [15:0] s5_scaled;
  logic [6:0]  product_fraction;
  logic        product_up;
  logic [7:0]  product_rounded;
  logic [8:0]  product_exponent;

  always_comb begin
    if (s4_product[15]) begin
      product_fraction = s4_product[14:8];
      product_up = s4_product[7] && (s4_product[8] || |s4_product[6:0]);
      product_exponent = s4_exponent_sum - 9'd126;
    end else begin
      product_fraction = s4_product[13:7];
      product_up = s4_product[6] && (s4_product[7] || |s4_product[5:0]);
      product_exponent = s4_exponent_sum - 9'd127;
    end
    product_rounded = {1'b0, product_fraction} + 8'(product_up);
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  logic s5_clk;

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gclk        (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_first <= s4_first;
    s5_last <= s4_last;
    s5_key <= s4_key;
    s5_scaled <= s4_zero ? 16'd0
               : {s4_sign, 8'(product_exponent + 9'(product_rounded[7])), product_rounded[6:0]};
  end

  // row max, single-cycle compare and select
  logic [15:0] row_max;
  logic        scaled_clk;

  clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gclk        (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    if (s5_first || order_key(s5_scaled) > order_key(row_max)) begin
      row_max <= s5_scaled;
    end
  end

  // score store, key 2w in the low half and 2w+1 in the high half
  logic        write_half;
  logic [15:0] pair_low;
  logic        write_now;
  logic        read_now;
  logic        store_ce;
  logic        store_we;
  logic [7:0]  store_addr;
  logic [31:0] store_wdata;
  logic [31:0] store_rdata;
  logic        read_active;
  logic        read_half;
  logic [6:0]  read_word;
  logic [6:0]  read_final;
  logic        read_return;
  logic [1:0]  fifo_count;
  logic [2:0]  read_occupancy;

  assign write_now = s5_valid && (s5_key[0] || s5_last);
  assign read_occupancy = 3'(fifo_count) + 3'(store_ce && !store_we) + 3'(read_return);
  assign read_now = read_active && !write_now && read_occupancy < 3'd2;

  always_ff @(posedge scaled_clk) begin
    if (!s5_key[0]) begin
      pair_low <= s5_scaled;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_half <= 1'b0;
    end else if (s5_valid && s5_last) begin
      write_half <= !write_half;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      store_ce <= 1'b0;
      store_we <= 1'b0;
      read_return <= 1'b0;
    end else begin
      store_ce <= write_now || read_now;
      store_we <= write_now;
      read_return <= store_ce && !store_we;
    end
  end

  logic store_clk;

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (write_now || read_now),
    .test_enable (scan_en),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (write_now) begin
      store_addr <= {write_half, s5_key[7:1]};
      store_wdata <= s5_key[0] ? {s5_scaled, pair_low} : {16'd0, s5_scaled};
    end else begin
      store_addr <= {read_half, read_word};
    end
  end

  sram_256x32 u_score_store (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  // row completion, max to fixed point and row slot per half
  logic        complete_valid;
  logic        complete_half;
  logic [34:0] max_parts;
  logic [34:0] slot_fixed_max [2];
  logic [8:0]  slot_k [2];
  logic [7:0]  slot_vbase [2];
  logic        slot_vstride16 [2];
  logic [1:0]  read_pending;

  assign max_parts = fixed_parts(row_max);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= s5_valid && s5_last;
    end
    complete_half <= write_half;
  end

  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (complete_valid),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_fixed_max[complete_half] <= max_parts[34] ? -{2'b00, max_parts[33:1]} - 35'(max_parts[0])
                                                   : {2'b00, max_parts[33:1]};
    slot_k[complete_half] <= row_k;
    slot_vbase[complete_half] <= row_vbase;
    slot_vstride16[complete_half] <= row_vstride16;
  end

  // read sequencer, runs ahead of the key sequencer
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_active <= 1'b0;
      read_half <= 1'b0;
      read_pending <= 2'b00;
    end else begin
      if (!read_active && read_pending[read_half]) begin
        read_active <= 1'b1;
        read_pending[read_half] <= 1'b0;
      end else if (read_now && read_word == read_final) begin
        read_active <= 1'b0;
        read_half <= !read_half;
      end
      if (complete_valid) begin
        read_pending[complete_half] <= 1'b1;
      end
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!read_active || read_now),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!read_active) begin
      read_word <= 7'd0;
      read_final <= 7'((slot_k[read_half] - 9'd1) >> 1);
    end else begin
      read_word <= read_word + 7'd1;
    end
  end

  // two-word prefetch
  logic [31:0] fifo_word [2];
  logic        fifo_head;
  logic        fifo_tail;
  logic        fifo_pop;
  logic [31:0] head_word;

  assign head_word = fifo_word[fifo_head];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fifo_count <= 2'd0;
      fifo_head <= 1'b0;
      fifo_tail <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 2'(read_return) - 2'(fifo_pop);
      if (read_return) begin
        fifo_tail <= !fifo_tail;
      end
      if (fifo_pop) begin
        fifo_head <= !fifo_head;
      end
    end
  end

  logic fifo_clk;

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (read_return),
    .test_enable (scan_en),
    .gclk        (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    fifo_word[fifo_tail] <= store_rdata;
  end

  // key sequencer, one key every four cycles
  logic       key_phase_busy;
  logic [1:0] key_phase;
  logic       key_half;
  logic [7:0] key;
  logic       key_go;
  logic       key_final;

  assign key_phase_busy = key_phase != 2'd0;
  assign key_go = !key_phase_busy && fifo_count != 2'd0;
  assign key_final = {1'b0, key} + 9'd1 == slot_k[key_half];
  assign fifo_pop = key_go && (key[0] || key_final);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      key_phase <= 2'd0;
      key_half <= 1'b0;
      key <= 8'd0;
    end else if (key_go) begin
      key_phase <= 2'd1;
      key <= key_final ? 8'd0 : key + 8'd1;
      if (key_final) begin
        key_half <= !key_half;
      end
    end else if (key_phase_busy) begin
      key_phase <= key_phase + 2'd1;
    end
  end

  // second pass, score from the prefetch
  logic        t1_valid;
  logic        t1_first;
  logic        t1_last;
  logic        t1_half;
  logic [15:0] t1_value;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= key_go;
    end
  end

  logic t1_clk;

  clock_gate u_t1_gate (
    .clk         (clk),
    .enable      (key_go),
    .test_enable (scan_en),
    .gclk        (t1_clk)
  );

  always_ff @(posedge t1_clk) begin
    t1_first <= key == 8'd0;
    t1_last <= key_final;
    t1_half <= key_half;
    t1_value <= key[0] ? head_word[31:16] : head_word[15:0];
  end

  // fixed point parts
  logic        t2_valid;
  logic        t2_first;
  logic        t2_last;
  logic        t2_half;
  logic [34:0] t2_parts;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  logic t2_clk;

  clock_gate u_t2_gate (
    .clk         (clk),
    .enable      (t1_valid),
    .test_enable (scan_en),
    .gclk        (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_first <= t1_first;
    t2_last <= t1_last;
    t2_half <= t1_half;
    t2_parts <= fixed_parts(t1_value);
  end

  // distance to the max, clamped
  logic        t3_valid;
  logic        t3_first;
  logic        t3_last;
  logic        t3_half;
  logic [13:0] t3_distance;
  logic [34:0] distance;

  // fx(x) is -(mag + nz) for a negative x, mag for a positive one
  assign distance = slot_fixed_max[t2_half]
                  + (t2_parts[34] ? {2'b00, t2_parts[33:1]} : ~{2'b00, t2_parts[33:1]})
                  + 35'(t2_parts[34] ? t2_parts[0] : 1'b1);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
    end
  end

  logic t3_clk;

  clock_gate u_t3_gate (
    .clk         (clk),
    .enable      (t2_valid),
    .test_enable (scan_en),
    .gclk        (t3_clk)
  );

  always_ff @(posedge t3_clk) begin
    t3_first <= t2_first;
    t3_last <= t2_last;
    t3_half <= t2_half;
    t3_distance <= distance[34:14] != '0 ? 14'd16383 : distance[13:0];
  end

  // table lookup
  logic        t4_valid;
  logic        t4_first;
  logic        t4_last;
  logic        t4_half;
  logic [3:0]  t4_shift;
  logic [5:0]  t4_fraction;
  logic [16:0] t4_base;
  logic [11:0] t4_step;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      t4_valid <= 1'b0;
    end else begin
      t4_valid <= t3_valid;
    end
  end

  logic t4_clk;

  clock_gate u_t4_gate (
    .clk         (clk),
    .enable      (t3_valid),
    .test_enable (scan_en),
    .gclk        (t4_clk)
  );

  always_ff @(posedge t4_clk) begin
    t4_first <= t3_first;
    t4_last <= t3_last;
    t4_half <= t3_half;
    t4_shift <= t3_distance[13:10];
    t4_fraction <= t3_distance[5:0];
    t4_base <= EXP2_BASE[t3_distance[9:6]];
    t4_step <= EXP2_STEP[t3_distance[9:6]];
  end

  // interpolation
  logic        t5_valid;
  logic        t5_first;
  logic        t5_last;
  logic        t5_half;
  logic [3:0]  t5_shift;
  logic [16:0] t5_exp2;
  logic [11:0] step_product;

  assign step_product = 12'((18'(t4_step) * 18'(t4_fraction)) >> 6);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      t5_valid <= 1'b0;
    end else begin
      t5_valid <= t4_valid;
    end
  end

  logic t5_clk;

  clock_gate u_t5_gate (
    .clk         (clk),
    .enable      (t4_valid),
    .test_enable (scan_en),
    .gclk        (t5_clk)
  );

  always_ff @(posedge t5_clk) begin
    t5_first <= t4_first;
    t5_last <= t4_last;
    t5_half <= t4_half;
    t5_shift <= t4_shift;
    t5_exp2 <= t4_base - 17'(step_product);
  end

  // probability
  logic [16:0] exp2_shifted;

  assign exp2_shifted = t5_exp2 >> (5'd8 + 5'(t5_shift));

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      prob_valid <= 1'b0;
    end else begin
      prob_valid <= t5_valid;
    end
  end

  logic prob_clk;

  clock_gate u_prob_gate (
    .clk         (clk),
    .enable      (t5_valid),
    .test_enable (scan_en),
    .gclk        (prob_clk)
  );

  always_ff @(posedge prob_clk) begin
    prob <= exp2_shifted > 17'd255 ? 8'd255 : exp2_shifted[7:0];
    prob_first <= t5_first;
    prob_last <= t5_last;
    prob_vbase <= slot_vbase[t5_half];
    prob_vstride16 <= slot_vstride16[t5_half];
  end

  // row sum
  // the row sum is FP32 in the numerics, but every partial sum is an integer below 2^24,
  // so an integer accumulator gives exactly the same value (at most 256 x 255)
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= prob_valid && prob_last;
    end
  end

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (prob_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= (prob_first ? 16'd0 : sum) + 16'(prob);
  end

endmodule

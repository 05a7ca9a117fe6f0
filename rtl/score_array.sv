module score_array
  import flambeau_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      flush,
  input  logic                      scan_en,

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
  output logic [LANES*SCORE_W-1:0]  grp_score,
  output logic [4:0]                grp_count,
  output logic                      grp_first,
  output logic                      grp_last,
  output logic [KEYS_W-1:0]         grp_k,
  output logic [ADDR_W-1:0]         grp_vbase,
  output logic                      grp_vstride16
);

  // A key row read in sequencer phase p is in the store's capture register
  // four cycles later and meets its query byte at the lanes LANE_DELAY cycles
  // later, one block after it entered the array.
  localparam int ENTRY_DELAY = 4;
  localparam int LANE_DELAY = ENTRY_DELAY + LANES + 1;
  localparam int QUERY_DELAY = LANE_DELAY - 2;
  localparam logic [3:0] LANE_PHASE_OFFSET = 4'((LANE_DELAY - 1) % LANES);

  // row descriptor
  logic [KEYS_W-1:0]  row_keys;
  logic [3:0]         last_group;
  logic [4:0]         last_count;
  logic [ADDR_W-1:0]  key_base;
  logic               key_stride16;
  logic [ADDR_W-1:0]  value_base;
  logic               value_stride16;

  // block sequencer
  logic               accept;
  logic [3:0]         phase;
  logic               parity;
  logic               block_active;
  logic               previous_active;
  logic [3:0]         group;
  logic [1:0]         chunk;
  logic               last_block;
  logic               slot_read;
  logic [ADDR_W-1:0]  slot_addr;
  logic [ADDR_W-1:0]  row_keys_less_one;

  // array control pipeline
  logic               shift_pipe [ENTRY_DELAY];
  logic               vertical_pipe [ENTRY_DELAY];

  // block info on its way to the lanes
  logic               wait_active;
  logic [1:0]         wait_chunk;
  logic [4:0]         wait_count;
  logic               wait_first;
  logic               wait_last;
  logic [KEYS_W-1:0]  wait_keys;
  logic [ADDR_W-1:0]  wait_vbase;
  logic               wait_vstride16;
  logic               lane_active;
  logic [1:0]         lane_chunk;
  logic [4:0]         lane_count;
  logic               lane_first;
  logic               lane_last;
  logic [KEYS_W-1:0]  lane_keys;
  logic [ADDR_W-1:0]  lane_vbase;
  logic               lane_vstride16;
  logic [3:0]         lane_slot;

  // lane control
  logic               mac_valid;
  logic               mac_first;
  logic               mac_last;
  logic [LANES-1:0]   lane_on;
  logic [4:0]         mac_count;
  logic               mac_group_first;
  logic               mac_group_last;
  logic [KEYS_W-1:0]  mac_keys;
  logic [ADDR_W-1:0]  mac_vbase;
  logic               mac_vstride16;

  // datapath
  logic [7:0]         query_byte [LANES/4];
  logic [7:0]         lane_key [LANES];
  logic [SCORE_W-1:0] lane_score [LANES];

  assign accept = row_valid && row_ready;
  assign row_keys_less_one = ADDR_W'(row_k - KEYS_W'(1));
  assign last_block = (group == last_group) && (chunk == 2'd3);
  assign slot_read = block_active && ((group != last_group) || ({1'b0, phase} < last_count));
  assign slot_addr = key_stride16 ? (key_base + {phase, 4'b0000}) : (key_base + {group, phase});

  // Blocks are 16 cycles long and start only when the phase wraps, so a new
  // row that does not follow the previous one at once still meets the array
  // on a block boundary with the opposite direction.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      parity <= 1'b0;
    end else begin
      phase <= phase + 4'd1;
      if (phase == 4'd15) begin
        parity <= !parity;
      end
    end
  end

  // row start
  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_keys <= row_k;
    last_group <= row_keys_less_one[7:4];
    last_count <= {1'b0, row_keys_less_one[3:0]} + 5'd1;
    key_base <= row_kbase;
    key_stride16 <= row_kstride16;
    value_base <= row_vbase;
    value_stride16 <= row_vstride16;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      row_ready <= 1'b0;
    end else begin
      row_ready <= (phase == 4'd14) && (!block_active || last_block);
    end
  end

  // block counters
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      block_active <= 1'b0;
      previous_active <= 1'b0;
      group <= '0;
      chunk <= '0;
    end else if (phase == 4'd15) begin
      previous_active <= block_active;
      if (accept) begin
        block_active <= 1'b1;
        group <= '0;
        chunk <= '0;
      end else if (block_active && !last_block) begin
        chunk <= chunk + 2'd1;
        if (chunk == 2'd3) begin
          group <= group + 4'd1;
        end
      end else begin
        block_active <= 1'b0;
      end
    end
  end

  // key row reads
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      k_rd_valid <= 1'b0;
      row_kreads_done <= 1'b0;
    end else begin
      k_rd_valid <= slot_read;
      row_kreads_done <= block_active && last_block && ({1'b0, phase} == last_count - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    k_rd_bank <= chunk;
    k_rd_addr <= slot_addr;
  end

  // array control, aligned with the store's read data
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      for (int i = 0; i < ENTRY_DELAY; i++) begin
        shift_pipe[i] <= 1'b0;
        vertical_pipe[i] <= 1'b0;
      end
    end else begin
      shift_pipe[0] <= block_active || previous_active;
      vertical_pipe[0] <= parity;
      for (int i = 1; i < ENTRY_DELAY; i++) begin
        shift_pipe[i] <= shift_pipe[i-1];
        vertical_pipe[i] <= vertical_pipe[i-1];
      end
    end
  end

  // block info for the lanes
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      wait_active <= 1'b0;
      lane_active <= 1'b0;
    end else begin
      if (phase == 4'd15) begin
        wait_active <= block_active;
      end
      if (phase == LANE_PHASE_OFFSET - 4'd1) begin
        lane_active <= wait_active;
      end
    end
  end

  logic wait_clk;
  logic lane_clk;

  clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (phase == 4'd15),
    .test_enable (scan_en),
    .gclk        (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_chunk <= chunk;
    wait_count <= (group == last_group) ? last_count : 5'd16;
    wait_first <= (group == '0);
    wait_last <= (group == last_group);
    wait_keys <= row_keys;
    wait_vbase <= value_base;
    wait_vstride16 <= value_stride16;
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (phase == LANE_PHASE_OFFSET - 4'd1),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_chunk <= wait_chunk;
    lane_count <= wait_count;
    lane_first <= wait_first;
    lane_last <= wait_last;
    lane_keys <= wait_keys;
    lane_vbase <= wait_vbase;
    lane_vstride16 <= wait_vstride16;
  end

  assign lane_slot = phase - LANE_PHASE_OFFSET;

  // lane control
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      mac_valid <= 1'b0;
      mac_first <= 1'b0;
      mac_last <= 1'b0;
    end else begin
      mac_valid <= lane_active;
      mac_first <= lane_active && (lane_chunk == 2'd0) && (lane_slot == 4'd0);
      mac_last <= lane_active && (lane_chunk == 2'd3) && (lane_slot == 4'd15);
    end
  end

  logic mac_clk;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      lane_on[j] <= (5'(j) < lane_count);
    end
  end

  clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (lane_slot == 4'd15),
    .test_enable (scan_en),
    .gclk        (mac_clk)
  );

  always_ff @(posedge mac_clk) begin
    mac_count <= lane_count;
    mac_group_first <= lane_first;
    mac_group_last <= lane_last;
    mac_keys <= lane_keys;
    mac_vbase <= lane_vbase;
    mac_vstride16 <= lane_vstride16;
  end

  // score group
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      grp_valid <= 1'b0;
    end else begin
      grp_valid <= mac_last;
    end
  end

  logic grp_clk;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (mac_last),
    .test_enable (scan_en),
    .gclk        (grp_clk)
  );

  always_ff @(posedge grp_clk) begin
    grp_count <= mac_count;
    grp_first <= mac_group_first;
    grp_last <= mac_group_last;
    grp_k <= mac_keys;
    grp_vbase <= mac_vbase;
    grp_vstride16 <= mac_vstride16;
  end

  // query and key datapath
  q_buffer #(
    .DELAY (QUERY_DELAY)
  ) u_q_buffer (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .scan_en    (scan_en),
    .q_wr_valid (q_wr_valid),
    .q_wr_data  (q_wr_data),
    .q_wr_ready (q_wr_ready),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .byte_index ({chunk, phase}),
    .query_byte (query_byte)
  );

  transpose u_transpose (
    .clk      (clk),
    .scan_en  (scan_en),
    .shift    (shift_pipe[ENTRY_DELAY-1]),
    .vertical (vertical_pipe[ENTRY_DELAY-1]),
    .key_row  (k_rd_data),
    .lane_key (lane_key)
  );

  // lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    score_lane u_lane (
      .clk        (clk),
      .scan_en    (scan_en),
      .mac_valid  (mac_valid),
      .mac_first  (mac_first),
      .lane_on    (lane_on[j]),
      .key_byte   (lane_key[j]),
      .query_byte (query_byte[j/4]),
      .score      (lane_score[j])
    );

    assign grp_score[SCORE_W*j +: SCORE_W] = lane_score[j];
  end

endmodule

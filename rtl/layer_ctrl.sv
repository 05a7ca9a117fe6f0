module layer_ctrl
  import flambeau_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tok_valid,
  input  logic [1:0]   tok_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  tok_config,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         tok_drop,

  output logic         q_wr_valid,
  input  logic         q_wr_ready,

  output logic         kv_wr_valid,
  output logic         kv_wr_store,
  output logic [7:0]   kv_wr_addr,
  input  logic         kv_wr_ready,
  output logic         k_wr_allow,
  output logic         v_wr_allow,
  input  logic         kv_wr_done,

  output logic         row_valid,
  output logic [8:0]   row_k,
  output logic [7:0]   row_kbase,
  output logic         row_kstride16,
  output logic [7:0]   row_vbase,
  output logic         row_vstride16,
  input  logic         row_ready,
  input  logic         row_kreads_done,
  input  logic         pv_vreads_done,

  output logic [15:0]  cfg_score_scale,
  output logic [31:0]  cfg_out_scale,
  output logic         cfg_mode,
  output logic [3:0]   cfg_frames,
  output logic [8:0]   cfg_patches,

  output logic         flush,
  output logic         layer_start,
  output logic         abort_end,
  input  logic         ct_room,
  output logic         ct_reserve,

  input  logic         layer_done,
  input  logic         out_m_full,
  input  logic         out_s_full,
  input  logic         done_port,
  input  logic         error_port,
  output logic         err_req,

  input  logic [1:0]   frame_errors,
  input  logic         port_valid_seen,
  input  logic         port_ready_seen,
  input  logic [1:0]   skid_used,
  input  logic [1:0]   group_beats,
  input  logic         s_axis_tready,
  input  logic         wake,
  output logic         quiet,
  output logic         idle
);

  typedef enum logic [1:0] {
    LAYER_IDLE,
    LAYER_ACTIVE,
    LAYER_ABORT
  } layer_state_t;

  layer_state_t state;

  // configuration fields
  logic        new_mode;
  logic [3:0]  new_frames;
  logic [8:0]  new_patches;
  logic [15:0] new_score_scale;
  logic [31:0] new_out_scale;
  logic        config_legal;

  assign new_mode = tok_config[0];
  assign new_frames = tok_config[11:8];
  assign new_patches = tok_config[24:16];
  assign new_score_scale = tok_config[47:32];
  assign new_out_scale = tok_config[95:64];

  assign config_legal = (new_frames != 4'd0) && (new_frames <= 4'd8) &&
                        (new_patches != 9'd0) && (new_patches <= 9'd256) &&
                        !new_score_scale[15] &&
                        (new_score_scale[14:7] >= 8'd100) && (new_score_scale[14:7] <= 8'd128) &&
                        !new_out_scale[31] &&
                        (new_out_scale[30:23] >= 8'd104) && (new_out_scale[30:23] <= 8'd150);

  // derived sizes of the new layer
  logic [2:0] new_frames_m1;
  logic [7:0] new_patches_m1;
  logic [3:0] new_tiles_m1;
  logic [3:0] new_last_tile_m1;
  logic [4:0] new_last_tile_patches;
  logic [7:0] new_last_tile_rows;
  logic [7:0] new_full_rows_m1;
  logic [7:0] new_last_rows_m1;
  logic [3:0] new_last_chunk;

  assign new_frames_m1 = 3'(new_frames - 4'd1);
  assign new_patches_m1 = 8'(new_patches - 9'd1);
  assign new_tiles_m1 = new_patches_m1[7:4];
  assign new_last_tile_m1 = new_patches_m1[3:0];
  assign new_last_tile_patches = {1'b0, new_last_tile_m1} + 5'd1;
  assign new_last_tile_rows = {4'd0, new_frames} * {3'd0, new_last_tile_patches};
  assign new_full_rows_m1 = new_mode ? {1'b0, new_frames_m1, 4'hf} : new_patches_m1;
  assign new_last_rows_m1 = new_mode ? new_last_tile_rows - 8'd1 : new_patches_m1;
  assign new_last_chunk = new_mode ? new_tiles_m1 : {1'b0, new_frames_m1};

  logic [2:0] frames_m1;
  logic [7:0] patches_m1;
  logic [3:0] tiles_m1;
  logic [3:0] last_tile_m1;
  logic [7:0] full_rows_m1;
  logic [7:0] last_rows_m1;
  logic [3:0] last_chunk;

  // token sequence
  logic [1:0] phase;
  logic       seq_done;
  logic       init_block;
  logic [2:0] frame;
  logic [7:0] patch;
  logic [3:0] q_tile;
  logic [3:0] q_patch;
  logic [2:0] q_frame;
  logic [4:0] kv_tile;
  logic [3:0] kv_patch;
  logic [2:0] kv_frame;

  logic [3:0] q_patches_m1;
  logic [3:0] kv_patches_m1;
  logic       q_tile_end;
  logic       kv_tile_end;
  logic       kv_follows;

  assign q_patches_m1 = (q_tile == tiles_m1) ? last_tile_m1 : 4'hf;
  assign kv_patches_m1 = (kv_tile == {1'b0, tiles_m1}) ? last_tile_m1 : 4'hf;
  assign q_tile_end = (q_frame == frames_m1) && (q_patch == q_patches_m1);
  assign kv_tile_end = (kv_frame == frames_m1) && (kv_patch == kv_patches_m1);
  assign kv_follows = (kv_tile == {1'b0, q_tile} + 5'd1) && (kv_tile <= {1'b0, tiles_m1});

  // row and buffer bookkeeping
  logic       row_wait;
  logic [3:0] row_chunk;
  logic [1:0] room_lock;
  logic [4:0] kv_need;
  logic       buf_store;
  logic [4:0] buf_need;
  logic [8:0] written_count;
  logic [4:0] written_chunks;
  logic [7:0] kread_count;
  logic [4:0] kread_chunks;
  logic [7:0] vread_count;
  logic [4:0] vread_chunks;
  logic [2:0] abort_wait;
  logic [4:0] err_count;

  // token decision
  logic eval;
  logic is_config;
  logic act_reject;
  logic act_start_idle;
  logic act_abort;
  logic act_unexpected;
  logic act_query;
  logic act_kv;
  logic abort_done;
  logic act_start;
  logic expected;

  assign eval = tok_valid & !tok_drop & !q_wr_valid & !kv_wr_valid & (state != LAYER_ABORT);
  assign is_config = tok_kind == KIND_CONFIG;
  assign expected = (state == LAYER_ACTIVE) & !seq_done & (tok_kind == phase);

  assign act_reject = eval & is_config & !config_legal;
  assign act_start_idle = eval & is_config & config_legal & (state == LAYER_IDLE);
  assign act_abort = eval & is_config & config_legal & (state == LAYER_ACTIVE) & !seq_done;
  assign act_unexpected = eval & !is_config & !expected;
  assign act_query = eval & expected & (tok_kind == KIND_QUERY) & !row_wait & !row_valid;
  assign act_kv = eval & expected & (tok_kind != KIND_QUERY);
  assign abort_done = (state == LAYER_ABORT) & (abort_wait == 3'd0) & !out_m_full & !out_s_full;
  assign act_start = act_start_idle | abort_done;
  assign abort_end = abort_done;

  // layer state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LAYER_IDLE;
      abort_wait <= 3'd0;
    end else if (act_start) begin
      state <= LAYER_ACTIVE;
    end else if (act_abort) begin
      state <= LAYER_ABORT;
      abort_wait <= 3'd3;
    end else if (state == LAYER_ABORT) begin
      if (abort_wait != 3'd0) begin
        abort_wait <= abort_wait - 3'd1;
      end
    end else if ((state == LAYER_ACTIVE) & seq_done & layer_done) begin
      state <= LAYER_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_drop <= 1'b0;
      flush <= 1'b0;
      layer_start <= 1'b0;
    end else begin
      tok_drop <= act_reject | act_start | act_unexpected;
      flush <= act_abort;
      layer_start <= act_start;
    end
  end

  // configuration registers
  // The registers below that reset do so through their gates, so each gate opens on the reset too.
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (rst | act_start),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_mode <= 1'b0;
      cfg_frames <= 4'd1;
      cfg_patches <= 9'd1;
      cfg_score_scale <= 16'd0;
      cfg_out_scale <= 32'd0;
      frames_m1 <= 3'd0;
      patches_m1 <= 8'd0;
      tiles_m1 <= 4'd0;
      last_tile_m1 <= 4'd0;
      full_rows_m1 <= 8'd0;
      last_rows_m1 <= 8'd0;
      last_chunk <= 4'd0;
    end else begin
      cfg_mode <= new_mode;
      cfg_frames <= new_frames;
      cfg_patches <= new_patches;
      cfg_score_scale <= new_score_scale;
      cfg_out_scale <= new_out_scale;
      frames_m1 <= new_frames_m1;
      patches_m1 <= new_patches_m1;
      tiles_m1 <= new_tiles_m1;
      last_tile_m1 <= new_last_tile_m1;
      full_rows_m1 <= new_full_rows_m1;
      last_rows_m1 <= new_last_rows_m1;
      last_chunk <= new_last_chunk;
    end
  end

  // sequence counters
  logic sequence_clk;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (rst | act_start | act_abort | act_query | act_kv),
    .test_enable (scan_en),
    .gclk        (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (rst | act_start | act_abort) begin
      phase <= KIND_KEY;
      seq_done <= 1'b0;
      init_block <= act_start & new_mode;
      frame <= 3'd0;
      patch <= 8'd0;
      q_tile <= 4'd0;
      q_patch <= 4'd0;
      q_frame <= 3'd0;
      kv_tile <= 5'd0;
      kv_patch <= 4'd0;
      kv_frame <= 3'd0;
    end else begin
      if (!cfg_mode) begin
        if (patch == patches_m1) begin
          patch <= 8'd0;
        end else begin
          patch <= patch + 8'd1;
        end
        if (patch == patches_m1) begin
          case (phase)
            KIND_KEY: phase <= KIND_VALUE;
            KIND_VALUE: phase <= KIND_QUERY;
            default: begin
              if (frame == frames_m1) begin
                seq_done <= 1'b1;
              end else begin
                frame <= frame + 3'd1;
                phase <= KIND_KEY;
              end
            end
          endcase
        end
      end else if (phase == KIND_QUERY) begin
        if (q_frame == frames_m1) begin
          q_frame <= 3'd0;
          if (q_patch == q_patches_m1) begin
            q_patch <= 4'd0;
          end else begin
            q_patch <= q_patch + 4'd1;
          end
        end else begin
          q_frame <= q_frame + 3'd1;
        end
        if (q_tile_end) begin
          if (q_tile == tiles_m1) begin
            seq_done <= 1'b1;
          end else begin
            q_tile <= q_tile + 4'd1;
          end
        end
        phase <= kv_follows ? KIND_KEY : KIND_QUERY;
      end else begin
        // keys and values of a tile share one counter
        if ((phase == KIND_VALUE) | init_block) begin
          if (kv_tile_end) begin
            kv_frame <= 3'd0;
            kv_patch <= 4'd0;
          end else if (kv_patch == kv_patches_m1) begin
            kv_patch <= 4'd0;
            kv_frame <= kv_frame + 3'd1;
          end else begin
            kv_patch <= kv_patch + 4'd1;
          end
        end
        if (init_block) begin
          if (kv_tile_end) begin
            if (phase == KIND_KEY) begin
              phase <= KIND_VALUE;
            end else begin
              phase <= KIND_QUERY;
              init_block <= 1'b0;
              kv_tile <= 5'd1;
            end
          end
        end else if (phase == KIND_KEY) begin
          phase <= KIND_VALUE;
        end else begin
          phase <= KIND_QUERY;
          if (kv_tile_end) begin
            kv_tile <= kv_tile + 5'd1;
          end
        end
      end
    end
  end

  // store address and the reads that must finish before the write
  logic [7:0] kv_addr_next;
  logic [4:0] kv_need_next;

  assign kv_addr_next = cfg_mode ? {kv_tile[0], kv_frame, kv_patch} : patch;
  assign kv_need_next = cfg_mode ? ((kv_tile == 5'd0) ? 5'd0 : kv_tile - 5'd1) : {2'd0, frame};

  always_ff @(posedge clk) begin
    if (rst | act_start | act_abort) begin
      kv_wr_valid <= 1'b0;
    end else if (act_kv) begin
      kv_wr_valid <= 1'b1;
    end else if (kv_wr_ready) begin
      kv_wr_valid <= 1'b0;
    end
  end

  logic kv_token_clk;

  clock_gate u_kv_token_gate (
    .clk         (clk),
    .enable      (act_kv),
    .test_enable (scan_en),
    .gclk        (kv_token_clk)
  );

  always_ff @(posedge kv_token_clk) begin
    kv_wr_store <= tok_kind == KIND_VALUE;
    kv_wr_addr <= kv_addr_next;
    kv_need <= kv_need_next;
  end

  // write permission for the token in the write buffer
  logic       kv_handshake;
  logic       allow_store;
  logic [4:0] allow_need;

  assign kv_handshake = kv_wr_valid & kv_wr_ready;
  assign allow_store = kv_handshake ? kv_wr_store : buf_store;
  assign allow_need = kv_handshake ? kv_need : buf_need;

  always_ff @(posedge clk) begin
    if (rst | act_start | act_abort) begin
      buf_store <= 1'b0;
      buf_need <= 5'd0;
      k_wr_allow <= 1'b0;
      v_wr_allow <= 1'b0;
    end else begin
      if (kv_handshake) begin
        buf_store <= kv_wr_store;
        buf_need <= kv_need;
      end
      k_wr_allow <= !allow_store & (kread_chunks >= allow_need);
      v_wr_allow <= allow_store & (vread_chunks >= allow_need);
    end
  end

  // query tokens and row starts
  always_ff @(posedge clk) begin
    if (rst | act_start | act_abort) begin
      q_wr_valid <= 1'b0;
      row_wait <= 1'b0;
      row_valid <= 1'b0;
      ct_reserve <= 1'b0;
      room_lock <= 2'd0;
    end else begin
      ct_reserve <= 1'b0;
      if (room_lock != 2'd0) begin
        room_lock <= room_lock - 2'd1;
      end
      if (act_query) begin
        q_wr_valid <= 1'b1;
      end else if (q_wr_ready) begin
        if (q_wr_valid) begin
          row_wait <= 1'b1;
        end
        q_wr_valid <= 1'b0;
      end
      if (row_valid) begin
        if (row_ready) begin
          row_valid <= 1'b0;
          row_wait <= 1'b0;
          ct_reserve <= 1'b1;
          room_lock <= 2'd2;
        end
      end else if (row_wait & (written_chunks > {1'b0, row_chunk}) & ct_room & (room_lock == 2'd0)) begin
        row_valid <= 1'b1;
      end
    end
  end

  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (act_query),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (cfg_mode) begin
      row_k <= {5'd0, cfg_frames};
      row_kbase <= {q_tile[0], 3'd0, q_patch};
      row_kstride16 <= 1'b1;
      row_vbase <= {q_tile[0], 3'd0, q_patch};
      row_vstride16 <= 1'b1;
      row_chunk <= q_tile;
    end else begin
      row_k <= cfg_patches;
      row_kbase <= 8'd0;
      row_kstride16 <= 1'b0;
      row_vbase <= 8'd0;
      row_vstride16 <= 1'b0;
      row_chunk <= {1'b0, frame};
    end
  end

  // tokens in the store and rows past their reads
  logic [7:0] written_rows_m1;
  logic [7:0] kread_rows_m1;
  logic [7:0] vread_rows_m1;

  assign written_rows_m1 = (written_chunks == {1'b0, last_chunk}) ? last_rows_m1 : full_rows_m1;
  assign kread_rows_m1 = (kread_chunks == {1'b0, last_chunk}) ? last_rows_m1 : full_rows_m1;
  assign vread_rows_m1 = (vread_chunks == {1'b0, last_chunk}) ? last_rows_m1 : full_rows_m1;

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst | act_start | act_abort | kv_wr_done | row_kreads_done | pv_vreads_done),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst | act_start | act_abort) begin
      written_count <= 9'd0;
      written_chunks <= 5'd0;
      kread_count <= 8'd0;
      kread_chunks <= 5'd0;
      vread_count <= 8'd0;
      vread_chunks <= 5'd0;
    end else begin
      if (kv_wr_done) begin
        if (written_count == {written_rows_m1, 1'b1}) begin
          written_count <= 9'd0;
          written_chunks <= written_chunks + 5'd1;
        end else begin
          written_count <= written_count + 9'd1;
        end
      end
      if (row_kreads_done) begin
        if (kread_count == kread_rows_m1) begin
          kread_count <= 8'd0;
          kread_chunks <= kread_chunks + 5'd1;
        end else begin
          kread_count <= kread_count + 8'd1;
        end
      end
      if (pv_vreads_done) begin
        if (vread_count == vread_rows_m1) begin
          vread_count <= 8'd0;
          vread_chunks <= vread_chunks + 5'd1;
        end else begin
          vread_count <= vread_count + 8'd1;
        end
      end
    end
  end

  // error events
  logic [2:0] err_new;

  assign err_new = {1'b0, frame_errors} + {2'd0, act_reject | act_unexpected} + {2'd0, abort_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      err_count <= 5'd0;
      err_req <= 1'b0;
    end else begin
      err_count <= err_count + {2'd0, err_new} - {4'd0, err_count != 5'd0};
      err_req <= err_count != 5'd0;
    end
  end

  // idle detection
  logic inputs_empty;
  logic outputs_empty;
  logic all_empty;

  assign inputs_empty = !(port_valid_seen & port_ready_seen) & (skid_used == 2'd0) &
                        (group_beats == 2'd0) & !tok_valid & (frame_errors == 2'd0);
  assign outputs_empty = !out_m_full & !out_s_full & !layer_done & !done_port & !error_port;
  assign all_empty = (state == LAYER_IDLE) & inputs_empty & outputs_empty &
                     (err_count == 5'd0) & !err_req & !tok_drop & !flush & !layer_start;

  // quiet drops the input ready first, so idle never closes the gate
  // on a beat that the ready still lets through
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= 1'b1;
      idle <= 1'b1;
    end else begin
      quiet <= all_empty & !wake;
      idle <= quiet & all_empty & !wake & !s_axis_tready;
    end
  end

endmodule

module corner_turn
  import flambeau_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              flush,
  input  logic              layer_start,
  input  logic              scan_en,

  input  logic              cfg_mode,
  input  logic [3:0]        cfg_frames,
  input  logic [8:0]        cfg_patches,

  input  logic              ct_reserve,
  output logic              ct_room,

  input  logic              res_valid,
  input  logic [BEAT_W-1:0] res_data,
  input  logic              res_beat,

  output logic              ct_valid,
  output logic [BEAT_W-1:0] ct_data,
  output logic              ct_beat,
  output logic              ct_last,
  output logic              ct_layer_last,
  input  logic              out_m_full,
  input  logic              out_s_full
);

  // layer sizes
  logic [2:0] frames_m1;
  logic [7:0] patches_m1;
  logic [3:0] tiles_m1;
  logic [3:0] last_tile_m1;

  assign frames_m1 = 3'(cfg_frames - 4'd1);
  assign patches_m1 = 8'(cfg_patches - 9'd1);
  assign tiles_m1 = patches_m1[7:4];
  assign last_tile_m1 = patches_m1[3:0];

  logic clear;

  assign clear = rst | flush | layer_start;

  // With four frames or fewer a tile fills half the slots, so consecutive tiles take
  // separate halves and a row never waits for the previous tile's read.
  logic wide_frames;

  assign wide_frames = frames_m1[2];

  // slot state
  logic [127:0] reserved;
  logic [127:0] written;

  // reservation pointer, row order
  logic [6:0] resv_index;
  logic [3:0] resv_tile;
  logic [3:0] resv_patch;
  logic [2:0] resv_frame;
  logic [3:0] resv_patches_m1;
  logic [6:0] resv_slot;

  assign resv_patches_m1 = (resv_tile == tiles_m1) ? last_tile_m1 : 4'hf;
  assign resv_slot = cfg_mode ? {wide_frames ? resv_frame[2] : resv_tile[0], resv_frame[1:0], resv_patch} : resv_index;

  // The pointers and slot flags reset through their gates, so each gate opens on the clear too.
  logic resv_clk;

  clock_gate u_reserve_gate (
    .clk         (clk),
    .enable      (clear | ct_reserve),
    .test_enable (scan_en),
    .gclk        (resv_clk)
  );

  always_ff @(posedge resv_clk) begin
    if (clear) begin
      resv_index <= 7'd0;
      resv_tile <= 4'd0;
      resv_patch <= 4'd0;
      resv_frame <= 3'd0;
    end else begin
      resv_index <= resv_index + 7'd1;
      if (resv_frame == frames_m1) begin
        resv_frame <= 3'd0;
        if (resv_patch == resv_patches_m1) begin
          resv_patch <= 4'd0;
          resv_tile <= resv_tile + 4'd1;
        end else begin
          resv_patch <= resv_patch + 4'd1;
        end
      end else begin
        resv_frame <= resv_frame + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ct_room <= 1'b0;
    end else begin
      ct_room <= !reserved[resv_slot];
    end
  end

  // result pointer, row order
  // results arrive in row order, so a second row-order pointer finds the
  // slot that the row reserved at its start
  logic [6:0] res_index;
  logic [3:0] res_tile;
  logic [3:0] res_patch;
  logic [2:0] res_frame;
  logic [3:0] res_patches_m1;
  logic [6:0] res_slot;

  assign res_patches_m1 = (res_tile == tiles_m1) ? last_tile_m1 : 4'hf;
  assign res_slot = cfg_mode ? {wide_frames ? res_frame[2] : res_tile[0], res_frame[1:0], res_patch} : res_index;

  logic res_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (clear | (res_valid & res_beat)),
    .test_enable (scan_en),
    .gclk        (res_clk)
  );

  always_ff @(posedge res_clk) begin
    if (clear) begin
      res_index <= 7'd0;
      res_tile <= 4'd0;
      res_patch <= 4'd0;
      res_frame <= 3'd0;
    end else begin
      res_index <= res_index + 7'd1;
      if (res_frame == frames_m1) begin
        res_frame <= 3'd0;
        if (res_patch == res_patches_m1) begin
          res_patch <= 4'd0;
          res_tile <= res_tile + 4'd1;
        end else begin
          res_patch <= res_patch + 4'd1;
        end
      end else begin
        res_frame <= res_frame + 3'd1;
      end
    end
  end

  // read pointer, frame-major
  logic       read_active;
  logic       read_beat;
  logic [6:0] read_index;
  logic [7:0] read_frame_patch;
  logic [3:0] read_tile;
  logic [3:0] read_patch;
  logic [2:0] read_frame;
  logic [3:0] read_patches_m1;
  logic [6:0] read_slot;
  logic       read_frame_end;
  logic       read_layer_end;
  logic [2:0] beats_held;
  logic       read_go;

  assign read_patches_m1 = (read_tile == tiles_m1) ? last_tile_m1 : 4'hf;
  assign read_slot = cfg_mode ? {wide_frames ? read_frame[2] : read_tile[0], read_frame[1:0], read_patch} : read_index;
  assign read_frame_end = cfg_mode ? (read_patch == read_patches_m1) : (read_frame_patch == patches_m1);
  assign read_layer_end = read_frame_end & (read_frame == frames_m1) & (!cfg_mode | (read_tile == tiles_m1));

  // a read needs a free place for its word among the two capture entries
  // and the two places of the output slice
  assign read_go = read_active & written[read_slot] & (beats_held <= 3'd3) & !res_valid & !flush;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      read_active <= 1'b0;
    end else if (layer_start) begin
      read_active <= 1'b1;
    end else if (read_go & read_beat & read_layer_end) begin
      read_active <= 1'b0;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (clear | read_go),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (clear) begin
      read_beat <= 1'b0;
      read_index <= 7'd0;
      read_frame_patch <= 8'd0;
      read_tile <= 4'd0;
      read_patch <= 4'd0;
      read_frame <= 3'd0;
    end else begin
      read_beat <= !read_beat;
      if (read_beat) begin
        read_index <= read_index + 7'd1;
        if (cfg_mode) begin
          if (read_patch == read_patches_m1) begin
            read_patch <= 4'd0;
            if (read_frame == frames_m1) begin
              read_frame <= 3'd0;
              read_tile <= read_tile + 4'd1;
            end else begin
              read_frame <= read_frame + 3'd1;
            end
          end else begin
            read_patch <= read_patch + 4'd1;
          end
        end else if (read_frame_patch == patches_m1) begin
          read_frame_patch <= 8'd0;
          read_frame <= read_frame + 3'd1;
        end else begin
          read_frame_patch <= read_frame_patch + 8'd1;
        end
      end
    end
  end

  // a slot is free again once its second word has been read
  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (clear | (read_go & read_beat) | ct_reserve | (res_valid & res_beat)),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (clear) begin
      reserved <= '0;
      written <= '0;
    end else begin
      if (read_go & read_beat) begin
        reserved[read_slot] <= 1'b0;
        written[read_slot] <= 1'b0;
      end
      if (ct_reserve) begin
        reserved[resv_slot] <= 1'b1;
      end
      if (res_valid & res_beat) begin
        written[res_slot] <= 1'b1;
      end
    end
  end

  // macro port
  logic              ram_ce;
  logic              ram_we;
  logic [7:0]        ram_addr;
  logic [BEAT_W-1:0] ram_wdata;
  logic [BEAT_W-1:0] ram_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= 8'd0;
    end else if (res_valid & !flush) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b1;
      ram_addr <= {res_slot, res_beat};
    end else if (read_go) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b0;
      ram_addr <= {read_slot, read_beat};
    end else begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end
  end

  logic write_data_clk;

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (scan_en),
    .gclk        (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    ram_wdata <= res_data;
  end

  sram_256x256 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // read pipeline
  logic issue_valid;
  logic issue_beat;
  logic issue_last;
  logic issue_layer_last;
  logic data_valid;
  logic data_beat;
  logic data_last;
  logic data_layer_last;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      issue_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      issue_valid <= read_go;
      data_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_beat <= read_beat;
    issue_last <= read_beat & read_frame_end;
    issue_layer_last <= read_beat & read_layer_end;
    data_beat <= issue_beat;
    data_last <= issue_last;
    data_layer_last <= issue_layer_last;
  end

  // capture entries, the first one drives the output
  logic              spare_valid;
  logic [BEAT_W-1:0] spare_data;
  logic              spare_beat;
  logic              spare_last;
  logic              spare_layer_last;
  logic              capture_pop;
  logic              capture_to_head;
  logic              capture_to_spare;
  logic              spare_to_head;

  assign capture_pop = ct_valid & !out_s_full;
  assign spare_to_head = capture_pop & spare_valid;
  assign capture_to_head = data_valid & (capture_pop ? !spare_valid : !ct_valid);
  assign capture_to_spare = data_valid & !capture_to_head;

  assign beats_held = {2'd0, out_m_full} + {2'd0, out_s_full} + {2'd0, ct_valid} + {2'd0, spare_valid} +
                      {2'd0, issue_valid} + {2'd0, data_valid};

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      ct_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ct_valid <= (ct_valid & !capture_pop) | spare_to_head | capture_to_head;
      spare_valid <= (spare_valid & !spare_to_head) | capture_to_spare;
    end
  end

  logic head_clk;
  logic spare_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (spare_to_head | capture_to_head),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_to_head) begin
      ct_data <= spare_data;
      ct_beat <= spare_beat;
      ct_last <= spare_last;
      ct_layer_last <= spare_layer_last;
    end else begin
      ct_data <= ram_rdata;
      ct_beat <= data_beat;
      ct_last <= data_last;
      ct_layer_last <= data_layer_last;
    end
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (capture_to_spare),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= ram_rdata;
    spare_beat <= data_beat;
    spare_last <= data_last;
    spare_layer_last <= data_layer_last;
  end

endmodule

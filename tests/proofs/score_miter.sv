module score_miter
  import flambeau_pkg::*;
(
  input logic clk
);

  `include "miter.svh"

`ifdef ASSUME_INVARIANTS
  `define INVARIANT assume
`else
  `define INVARIANT assert
`endif

  // start and reset
  // Both copies start from one arbitrary state and take the main reset of three cycles first.
  // Later resets and flushes are free.
  logic [1:0] reset_phase = 2'd0;
  logic       after_reset;

  always_ff @(posedge clk) begin
    if (reset_phase != 2'd3) begin
      reset_phase <= reset_phase + 2'd1;
    end
  end

  assign after_reset = reset_phase == 2'd3;

  // The step starts from any state after the reset that meets the invariants.
`ifdef STEP
  always_comb begin
    assume (after_reset);
  end
`endif

  always_comb begin
    if (reset_phase == 2'd0) begin
      assume (state_same);
    end
    if (!after_reset) begin
      assume (in_rst);
    end
  end

  // key bytes
  // The array is loaded from the shared read data under shift and vertical, which are the same
  // in both copies, and it feeds the lanes alone, so its key bytes are the same in both.
  // The lanes' products are left free and are the same wherever their bytes are.
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    always_comb begin
      assume (gold.u_score_array.g_lane[j].u_lane.key_byte == gate.u_score_array.g_lane[j].u_lane.key_byte);
      if (gold.u_score_array.g_lane[j].u_lane.query_byte == gate.u_score_array.g_lane[j].u_lane.query_byte) begin
        assume (gold.u_score_array.g_lane[j].u_lane.product == gate.u_score_array.g_lane[j].u_lane.product);
      end
    end
  end

`ifdef OUTPUTS
  always_comb begin
    if (after_reset) begin
      assert (outputs_same);
    end
  end
`endif

  // a key read after the reset
`ifdef REACH
  always_comb begin
    cover (after_reset & gold.k_rd_valid);
  end
`endif

  // strengthening invariants
  // first_pending is set by a reset or a flush and cleared by the first byte of a group. Only
  // while it is set can mac_valid and the scores differ, and then no group can end before the
  // first byte of the next group loads every lane in both copies.
`ifdef INVARIANTS
  logic first_pending;

  always_ff @(posedge clk) begin
    if (gold.rst | gold.flush) begin
      first_pending <= 1'b1;
    end else if (gold.u_score_array.mac_valid & gold.u_score_array.mac_first) begin
      first_pending <= 1'b0;
    end
  end

  logic scores_same;

  always_comb begin
    scores_same = 1'b1;
    for (int j = 0; j < LANES; j++) begin
      scores_same &= gold.u_score_array.lane_score[j] == gate.u_score_array.lane_score[j];
    end
  end

  logic [3:0] phase;
  logic       block_active;
  logic       wait_active;
  logic       lane_active;
  logic       mac_valid;
  logic       mac_first;

  assign phase = gold.u_score_array.phase;
  assign block_active = gold.u_score_array.block_active;
  assign wait_active = gold.u_score_array.wait_active;
  assign lane_active = gold.u_score_array.lane_active;
  assign mac_valid = gold.u_score_array.mac_valid;
  assign mac_first = gold.u_score_array.mac_first;

  always_comb begin
    if (after_reset) begin
      `INVARIANT (control_same);

      // mac_valid and the scores
      `INVARIANT ((mac_valid == gate.u_score_array.mac_valid) | (first_pending & !mac_valid & !lane_active));
      `INVARIANT (first_pending | scores_same);

      // row start
      `INVARIANT (!gold.row_ready | ((phase == 4'd15) & (!block_active | gold.u_score_array.last_block)));

      // the first group after a reset or flush
      if (first_pending) begin
        `INVARIANT (!gold.u_score_array.mac_last & !gold.grp_valid);
        `INVARIANT (!mac_valid | mac_first);
        `INVARIANT (!block_active | (gold.u_score_array.group == 4'd0));
        `INVARIANT (!block_active | wait_active | (gold.u_score_array.chunk == 2'd0));
        `INVARIANT (!wait_active | (block_active & (gold.u_score_array.chunk == 2'd1) &
                                    (gold.u_score_array.wait_chunk == 2'd0) & (phase <= 4'd5)));
        `INVARIANT (!wait_active | (phase <= 4'd3) | lane_active);
        `INVARIANT (!lane_active | (wait_active & (gold.u_score_array.lane_chunk == 2'd0) &
                                    (((phase == 4'd4) & !mac_valid) | ((phase == 4'd5) & mac_valid & mac_first))));
      end
    end
  end
`endif

endmodule

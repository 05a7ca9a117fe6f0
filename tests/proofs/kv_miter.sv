module kv_miter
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
      assume (in_rst_request);
    end
  end

  // macro read data
  // A macro's read data follows from its pins and its contents, and both copies start with the
  // same contents and drive the same pins, so the read data of a macro is the same in both.
  for (genvar m = 0; m < STORE_MACROS; m++) begin : g_macro
    logic k_pins_same;
    logic v_pins_same;

`ifdef FLAMBEAU_KV256
    always_comb begin
      assume (gold.u_kstore.g_macro[m].u_sram.rdata == gate.u_kstore.g_macro[m].u_sram.rdata);
      assume (gold.u_vstore.g_macro[m].u_sram.rdata == gate.u_vstore.g_macro[m].u_sram.rdata);
    end

    sram_pins_same #(.WIDTH (256)) u_kpins (
      .gold_ce    (gold.u_kstore.g_macro[m].u_sram.ce),
      .gold_we    (gold.u_kstore.g_macro[m].u_sram.we),
      .gold_addr  (gold.u_kstore.g_macro[m].u_sram.addr),
      .gold_wdata (gold.u_kstore.g_macro[m].u_sram.wdata),
      .gate_ce    (gate.u_kstore.g_macro[m].u_sram.ce),
      .gate_we    (gate.u_kstore.g_macro[m].u_sram.we),
      .gate_addr  (gate.u_kstore.g_macro[m].u_sram.addr),
      .gate_wdata (gate.u_kstore.g_macro[m].u_sram.wdata),
      .same       (k_pins_same)
    );

    sram_pins_same #(.WIDTH (256)) u_vpins (
      .gold_ce    (gold.u_vstore.g_macro[m].u_sram.ce),
      .gold_we    (gold.u_vstore.g_macro[m].u_sram.we),
      .gold_addr  (gold.u_vstore.g_macro[m].u_sram.addr),
      .gold_wdata (gold.u_vstore.g_macro[m].u_sram.wdata),
      .gate_ce    (gate.u_vstore.g_macro[m].u_sram.ce),
      .gate_we    (gate.u_vstore.g_macro[m].u_sram.we),
      .gate_addr  (gate.u_vstore.g_macro[m].u_sram.addr),
      .gate_wdata (gate.u_vstore.g_macro[m].u_sram.wdata),
      .same       (v_pins_same)
    );
`else
    always_comb begin
      assume (gold.u_kstore.g_bank[m].u_sram.rdata == gate.u_kstore.g_bank[m].u_sram.rdata);
      assume (gold.u_vstore.g_bank[m].u_sram.rdata == gate.u_vstore.g_bank[m].u_sram.rdata);
    end

    sram_pins_same #(.WIDTH (128)) u_kpins (
      .gold_ce    (gold.u_kstore.g_bank[m].u_sram.ce),
      .gold_we    (gold.u_kstore.g_bank[m].u_sram.we),
      .gold_addr  (gold.u_kstore.g_bank[m].u_sram.addr),
      .gold_wdata (gold.u_kstore.g_bank[m].u_sram.wdata),
      .gate_ce    (gate.u_kstore.g_bank[m].u_sram.ce),
      .gate_we    (gate.u_kstore.g_bank[m].u_sram.we),
      .gate_addr  (gate.u_kstore.g_bank[m].u_sram.addr),
      .gate_wdata (gate.u_kstore.g_bank[m].u_sram.wdata),
      .same       (k_pins_same)
    );

    sram_pins_same #(.WIDTH (128)) u_vpins (
      .gold_ce    (gold.u_vstore.g_bank[m].u_sram.ce),
      .gold_we    (gold.u_vstore.g_bank[m].u_sram.we),
      .gold_addr  (gold.u_vstore.g_bank[m].u_sram.addr),
      .gold_wdata (gold.u_vstore.g_bank[m].u_sram.wdata),
      .gate_ce    (gate.u_vstore.g_bank[m].u_sram.ce),
      .gate_we    (gate.u_vstore.g_bank[m].u_sram.we),
      .gate_addr  (gate.u_vstore.g_bank[m].u_sram.addr),
      .gate_wdata (gate.u_vstore.g_bank[m].u_sram.wdata),
      .same       (v_pins_same)
    );
`endif

`ifdef OUTPUTS
    always_comb begin
      assert (k_pins_same);
      assert (v_pins_same);
    end
`endif
`ifdef INVARIANTS
    always_comb begin
      `INVARIANT (k_pins_same);
      `INVARIANT (v_pins_same);
    end
`endif
  end

`ifdef OUTPUTS
  always_comb begin
    if (after_reset) begin
      assert (outputs_same);
    end
  end
`endif

  // a token written after the reset
`ifdef REACH
  always_comb begin
    cover (after_reset & gold.kv_release & gold.kv_wr_store);
  end
`endif

  // strengthening invariants
  // Every register outside kv_wr_valid, the token register and the macro addresses is the same
  // in both copies. The mutant's kv_wr_valid can differ only in the second cycle of a reset, and
  // the token register and the macro addresses only where no bank uses them.
`ifdef INVARIANTS
  logic gold_pending;
  logic gate_pending;
  logic gold_writing;

  assign gold_pending = (gold.k_wr_pending != '0) | (gold.v_wr_pending != '0);
  assign gate_pending = (gate.k_wr_pending != '0) | (gate.v_wr_pending != '0);
  assign gold_writing = (gold.u_kstore.macro_we != '0) | (gold.u_vstore.macro_we != '0);

  always_comb begin
    if (after_reset) begin
      `INVARIANT (control_same);

      // reset run
      `INVARIANT (gold.rst_before | (gold.rst_run == 2'd0));
      `INVARIANT (!gold.rst_before | (gold.kv_wr_ready & !gold_pending));
      `INVARIANT (!gate.rst_before | (gate.kv_wr_ready & !gate_pending));

      // write handshake
      `INVARIANT ((gold.kv_wr_valid == gate.kv_wr_valid) |
                  (gold.rst & gold.rst_before & gold.kv_wr_ready & gate.kv_wr_ready));
      `INVARIANT ((gold.u_layer_ctrl.state != 2'd2) | !gold.kv_wr_valid);
      `INVARIANT ((gate.u_layer_ctrl.state != 2'd2) | !gate.kv_wr_valid);
      `INVARIANT (gold.kv_wr_ready == !gold_pending);
      `INVARIANT (gate.kv_wr_ready == !gate_pending);

      // token register and macro addresses
      `INVARIANT (!(gold_pending | gold_writing) |
                  ((gold.wr_addr == gate.wr_addr) & (gold.wr_data == gate.wr_data)));
      for (int m = 0; m < STORE_MACROS; m++) begin
        `INVARIANT (!gold.u_kstore.macro_ce[m] | (gold.u_kstore.macro_addr[m] == gate.u_kstore.macro_addr[m]));
        `INVARIANT (!gold.u_vstore.macro_ce[m] | (gold.u_vstore.macro_addr[m] == gate.u_vstore.macro_addr[m]));
      end
    end
  end
`endif

endmodule

module sram_pins_same #(
  parameter int WIDTH = 128
) (
  input  logic             gold_ce,
  input  logic             gold_we,
  input  logic [7:0]       gold_addr,
  input  logic [WIDTH-1:0] gold_wdata,
  input  logic             gate_ce,
  input  logic             gate_we,
  input  logic [7:0]       gate_addr,
  input  logic [WIDTH-1:0] gate_wdata,
  output logic             same
);

  // A macro reads its address only when enabled and its write data only when written.
  assign same = (gold_ce == gate_ce) &
                (!gold_ce | ((gold_we == gate_we) & (gold_addr == gate_addr))) &
                (!(gold_ce & gold_we) | (gold_wdata == gate_wdata));

endmodule

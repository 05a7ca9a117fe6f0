module kv_write_buffer
  import flambeau_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                flush,
  input  logic                scan_en,

  input  logic                kv_wr_valid,
  input  logic                kv_wr_store,
  input  logic [ADDR_W-1:0]   kv_wr_addr,
  input  logic [TOKEN_W-1:0]  kv_wr_data,
  output logic                kv_wr_ready,
  output logic                kv_wr_done,

  input  logic                k_wr_allow,
  input  logic                v_wr_allow,
  input  logic                k_rd_valid,
  input  logic [1:0]          k_rd_bank,
  input  logic                v_rd_valid,
  input  logic [1:0]          v_rd_bank,

  output logic [STORE_MACROS-1:0] k_wr_pending,
  output logic [STORE_MACROS-1:0] v_wr_pending,
  output logic [ADDR_W-1:0]   wr_addr,
  output logic [TOKEN_W-1:0]  wr_data
);

  logic                load;
  logic [STORE_MACROS-1:0] k_grant;
  logic [STORE_MACROS-1:0] v_grant;
  logic [STORE_MACROS-1:0] k_left;
  logic [STORE_MACROS-1:0] v_left;
  logic [STORE_MACROS-1:0] k_pending_next;
  logic [STORE_MACROS-1:0] v_pending_next;
  logic                token_clk;

  assign load = kv_wr_valid && kv_wr_ready;

  // The store computes the same grant from the same registered inputs,
  // so both sides agree on which banks are written in this cycle.
`ifdef FLAMBEAU_KV256
  // A K read of chunk c takes macro c/2. A V read takes its macro on an even chunk only, since the
  // odd chunk comes from the half that the store holds from the read before.
  always_comb begin
    for (int m = 0; m < STORE_MACROS; m++) begin
      k_grant[m] = k_wr_pending[m] && k_wr_allow && !(k_rd_valid && (k_rd_bank[1] == m[0]));
      v_grant[m] = v_wr_pending[m] && v_wr_allow && !(v_rd_valid && (v_rd_bank == {m[0], 1'b0}));
    end
  end
`else
  always_comb begin
    for (int c = 0; c < BANKS; c++) begin
      k_grant[c] = k_wr_pending[c] && k_wr_allow && !(k_rd_valid && (k_rd_bank == c[1:0]));
      v_grant[c] = v_wr_pending[c] && v_wr_allow && !(v_rd_valid && (v_rd_bank == c[1:0]));
    end
  end
`endif

  assign k_left = k_wr_pending & ~k_grant;
  assign v_left = v_wr_pending & ~v_grant;

  always_comb begin
    k_pending_next = k_left;
    v_pending_next = v_left;
    if (load && !kv_wr_store) begin
      k_pending_next = '1;
    end
    if (load && kv_wr_store) begin
      v_pending_next = '1;
    end
  end

  // bank state and handshake
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      k_wr_pending <= '0;
      v_wr_pending <= '0;
      kv_wr_ready <= 1'b1;
      kv_wr_done <= 1'b0;
    end else begin
      k_wr_pending <= k_pending_next;
      v_wr_pending <= v_pending_next;
      kv_wr_ready <= (k_pending_next == '0) && (v_pending_next == '0);
      kv_wr_done <= ((k_wr_pending != '0) && (k_left == '0)) || ((v_wr_pending != '0) && (v_left == '0));
    end
  end

  // token register
  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (token_clk)
  );

  always_ff @(posedge token_clk) begin
    wr_addr <= kv_wr_addr;
    wr_data <= kv_wr_data;
  end

endmodule

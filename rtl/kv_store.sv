module kv_store
  import flambeau_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                flush,
  input  logic                scan_en,

  input  logic                rd_valid,
  input  logic [1:0]          rd_bank,
  input  logic [ADDR_W-1:0]   rd_addr,
  output logic [BANK_W-1:0]   rd_data,

  input  logic [BANKS-1:0]    wr_pending,
  input  logic                wr_allow,
  input  logic [ADDR_W-1:0]   wr_addr,
  input  logic [TOKEN_W-1:0]  wr_data
);

  logic [BANKS-1:0]   bank_read;
  logic [BANKS-1:0]   bank_write;
  logic [BANKS-1:0]   macro_ce;
  logic [BANKS-1:0]   macro_we;
  logic [ADDR_W-1:0]  macro_addr [BANKS];
  logic [BANK_W-1:0]  macro_rdata [BANKS];
  logic               read_issued;
  logic [1:0]         read_issued_bank;
  logic               read_done;
  logic [1:0]         read_done_bank;
  logic               capture_clk;

  // bank arbitration, reads win
  always_comb begin
    for (int c = 0; c < BANKS; c++) begin
      bank_read[c] = rd_valid && (rd_bank == c[1:0]);
      bank_write[c] = wr_pending[c] && wr_allow && !bank_read[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      macro_ce <= '0;
      macro_we <= '0;
    end else begin
      macro_ce <= bank_read | bank_write;
      macro_we <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < BANKS; c++) begin
      macro_addr[c] <= bank_read[c] ? rd_addr : wr_addr;
    end
  end

  // banks
  for (genvar c = 0; c < BANKS; c++) begin : g_bank
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (macro_ce[c]),
      .we    (macro_we[c]),
      .addr  (macro_addr[c]),
      .wdata (wr_data[BANK_W*c +: BANK_W]),
      .rdata (macro_rdata[c])
    );
  end

  // read tracking
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_issued <= rd_valid;
      read_done <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_bank <= rd_bank;
    read_done_bank <= read_issued_bank;
  end

  // The bank select sits in front of a single capture register, so that
  // rd_data is a register output three cycles after the request.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= macro_rdata[read_done_bank];
  end

endmodule

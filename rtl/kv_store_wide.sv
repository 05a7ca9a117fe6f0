`ifdef FLAMBEAU_KV256
module kv_store_wide
  import flambeau_pkg::*;
#(
  parameter bit HOLD_UPPER = 1'b0
)
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    flush,
  input  logic                    scan_en,

  input  logic                    rd_valid,
  input  logic [1:0]              rd_bank,
  input  logic [ADDR_W-1:0]       rd_addr,
  output logic [BANK_W-1:0]       rd_data,

  input  logic [STORE_MACROS-1:0] wr_pending,
  input  logic                    wr_allow,
  input  logic [ADDR_W-1:0]       wr_addr,
  input  logic [TOKEN_W-1:0]      wr_data
);

  localparam int WORD_W = TOKEN_W / STORE_MACROS;

  logic [STORE_MACROS-1:0] macro_read;
  logic [STORE_MACROS-1:0] macro_write;
  logic [STORE_MACROS-1:0] macro_ce;
  logic [STORE_MACROS-1:0] macro_we;
  logic [ADDR_W-1:0]       macro_addr [STORE_MACROS];
  logic [WORD_W-1:0]       macro_rdata [STORE_MACROS];
  logic                    read_issued;
  logic [1:0]              read_issued_bank;
  logic                    read_done;
  logic [1:0]              read_done_bank;
  logic [WORD_W-1:0]       read_word;
  logic                    capture_clk;

  // macro arbitration, reads win
  // Chunk c is half c mod 2 of macro c/2. With the upper half held, a read of an odd chunk takes
  // the half that the even chunk's read brought one cycle before and leaves its macro free.
  always_comb begin
    for (int m = 0; m < STORE_MACROS; m++) begin
      if (HOLD_UPPER) begin
        macro_read[m] = rd_valid && (rd_bank == {m[0], 1'b0});
      end else begin
        macro_read[m] = rd_valid && (rd_bank[1] == m[0]);
      end
      macro_write[m] = wr_pending[m] && wr_allow && !macro_read[m];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      macro_ce <= '0;
      macro_we <= '0;
    end else begin
      macro_ce <= macro_read | macro_write;
      macro_we <= macro_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < STORE_MACROS; m++) begin
      macro_addr[m] <= macro_read[m] ? rd_addr : wr_addr;
    end
  end

  // macros
  for (genvar m = 0; m < STORE_MACROS; m++) begin : g_macro
    sram_256x256 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m]),
      .wdata (wr_data[WORD_W*m +: WORD_W]),
      .rdata (macro_rdata[m])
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

  assign read_word = macro_rdata[read_done_bank[1]];

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  // capture
  // The macro keeps its read data for one cycle only, so the held half is captured with the even
  // chunk and serves the odd chunk in the next cycle.
  if (HOLD_UPPER) begin : g_hold
    logic              hold_clk;
    logic [BANK_W-1:0] held_half;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (read_done && !read_done_bank[0]),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_half <= read_word[WORD_W-1:BANK_W];
    end

    always_ff @(posedge capture_clk) begin
      rd_data <= read_done_bank[0] ? held_half : read_word[BANK_W-1:0];
    end

    // an odd chunk follows the even chunk of the same word
    odd_after_even : assert property (
      @(posedge clk) disable iff (rst || flush)
        rd_valid && rd_bank[0] |-> $past(rd_valid && !rd_bank[0]) && $past(rd_bank[1]) == rd_bank[1] && $past(rd_addr) == rd_addr
    );
  end else begin : g_select
    always_ff @(posedge capture_clk) begin
      rd_data <= read_done_bank[0] ? read_word[WORD_W-1:BANK_W] : read_word[BANK_W-1:0];
    end
  end

endmodule
`endif

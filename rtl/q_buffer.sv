module q_buffer
  import flambeau_pkg::*;
#(
  parameter int DELAY = 19
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                flush,
  input  logic                scan_en,

  input  logic                q_wr_valid,
  input  logic [TOKEN_W-1:0]  q_wr_data,
  output logic                q_wr_ready,

  input  logic                row_valid,
  input  logic                row_ready,

  input  logic [5:0]          byte_index,
  output logic [7:0]          query_byte [LANES/4]
);

  logic                load;
  logic                take;
  logic                prefetch_full;
  logic                prefetch_full_next;
  logic [TOKEN_W-1:0]  prefetch;
  logic [TOKEN_W-1:0]  current;
  logic [7:0]          selected;
  logic [7:0]          delay_line [DELAY];
  logic                prefetch_clk;
  logic                current_clk;

  assign load = q_wr_valid && q_wr_ready;
  assign take = row_valid && row_ready;
  assign prefetch_full_next = (prefetch_full && !take) || load;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      prefetch_full <= 1'b0;
      q_wr_ready <= 1'b1;
    end else begin
      prefetch_full <= prefetch_full_next;
      q_wr_ready <= !prefetch_full_next;
    end
  end

  // prefetch and current registers
  clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch <= q_wr_data;
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= prefetch;
  end

  // The byte is picked in the cycle its key row is read and delayed to meet
  // that row at the lanes, because the current register takes the next query
  // at the row start, before the last blocks of the row have left the array.
  always_ff @(posedge clk) begin
    selected <= current[8*byte_index +: 8];
    delay_line[0] <= selected;
    for (int i = 1; i < DELAY; i++) begin
      delay_line[i] <= delay_line[i-1];
    end
  end

  // broadcast registers, one per four lanes
  always_ff @(posedge clk) begin
    for (int b = 0; b < LANES/4; b++) begin
      query_byte[b] <= delay_line[DELAY-1];
    end
  end

endmodule

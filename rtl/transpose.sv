module transpose
  import flambeau_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,

  input  logic               shift,
  input  logic               vertical,
  input  logic [BANK_W-1:0]  key_row,
  output logic [7:0]         lane_key [LANES]
);

  logic [7:0]  element [LANES][LANES];
  logic        array_clk;

  // Every shift enters one key row and pushes out one line of the previous
  // block. A block entered vertically (rows) leaves horizontally (columns)
  // while the next block enters in its place, and the other way round, so
  // the direction must alternate on every 16-shift block.
  clock_gate u_array_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gclk        (array_clk)
  );

  // shift array
  always_ff @(posedge array_clk) begin
    for (int r = 0; r < LANES; r++) begin
      for (int c = 0; c < LANES; c++) begin
        if (vertical) begin
          element[r][c] <= (r == LANES-1) ? key_row[8*c +: 8] : element[(r+1) % LANES][c];
        end else begin
          element[r][c] <= (c == LANES-1) ? key_row[8*r +: 8] : element[r][(c+1) % LANES];
        end
      end
    end
  end

  // lane byte registers
  always_ff @(posedge array_clk) begin
    for (int j = 0; j < LANES; j++) begin
      lane_key[j] <= vertical ? element[0][j] : element[j][0];
    end
  end

endmodule

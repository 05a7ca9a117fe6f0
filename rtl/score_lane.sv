module score_lane
  import flambeau_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,

  input  logic                       mac_valid,
  input  logic                       mac_first,
  input  logic                       lane_on,
  input  logic signed [7:0]          key_byte,
  input  logic signed [7:0]          query_byte,
  output logic signed [SCORE_W-1:0]  score
);

  logic signed [15:0]         product;
  logic signed [SCORE_W-1:0]  sum;
  logic                       score_clk;

  // multiply and accumulate
  assign product = key_byte * query_byte;
  assign sum = (mac_first ? SCORE_W'(0) : score) + SCORE_W'(product);

  // The accumulator drives the output. The finished sum is valid in the cycle
  // after the group's last byte, and the next group's first product replaces
  // it one cycle later. A masked lane clears on the first byte and holds.
  clock_gate u_score_gate (
    .clk         (clk),
    .enable      (mac_valid && (lane_on || mac_first)),
    .test_enable (scan_en),
    .gclk        (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score <= lane_on ? sum : '0;
  end

endmodule

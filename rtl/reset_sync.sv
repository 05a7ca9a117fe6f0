module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_early,
  output logic rst
);

  logic [1:0] sync;

  // two-flop synchronizer
  always_ff @(posedge clk) begin
    sync <= {sync[0], rst_n};
  end

  // The kit has no scan flop with an asynchronous reset, so every stage is a
  // plain synchronous flop. rst_early asserts one cycle ahead of rst, so the
  // handshake registers are low before the logic behind them enters reset,
  // and both release on the same edge.
  always_ff @(posedge clk) begin
    rst_early <= !sync[1];
    rst <= !sync[1] && rst_early;
  end

endmodule

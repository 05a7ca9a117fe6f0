module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_early,
  output logic rst
);

  logic meta;

  // asynchronous assertion, synchronous release
  // rst_early is released one cycle ahead of rst so that the handshake
  // registers are ready in the first cycle the logic behind them is out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
      rst_early <= 1'b1;
      rst <= 1'b1;
    end else begin
      meta <= 1'b0;
      rst_early <= meta;
      rst <= rst_early;
    end
  end

endmodule

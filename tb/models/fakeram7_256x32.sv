module fakeram7_256x32 (
  output logic [31:0]    rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [31:0]    wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [31:0] words [256];

  // a write replaces the word and returns the old one
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= words[addr_in];
      if (we_in === 1'b1) begin
        words[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

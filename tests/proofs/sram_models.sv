module sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The read data is left free here. The miter compares the pins under their enables and takes
  // the read data of the same macro in both copies as equal.
  logic [127:0] read_word;

  assign rdata = read_word;

endmodule

module sram_256x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] read_word;

  assign rdata = read_word;

endmodule

module sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // A macro reads its address only when enabled and its write data only when written, so the
  // proof compares those pins under their enables and takes the read data as a free input.
  sram_pins u_pins (
    .clk   (clk),
    .ce    (ce),
    .write (ce & we),
    .addr  (ce ? addr : 8'd0),
    .wdata ((ce & we) ? wdata : 128'd0),
    .rdata (rdata)
  );

endmodule

(* blackbox *)
module sram_pins (
  input  logic         clk,
  input  logic         ce,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);
endmodule

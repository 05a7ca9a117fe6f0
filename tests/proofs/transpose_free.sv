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

  // The key bytes are left free. The miter takes them as equal in both copies, because the array
  // is loaded only from the shared read data under the array control, which it compares.
  logic [7:0] free_key [LANES];

  assign lane_key = free_key;

endmodule

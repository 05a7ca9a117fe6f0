module pv_lane
  import flambeau_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [PROB_W-1:0]      prob,
  input  logic [7:0]             value,
  input  logic [BANKS-1:0]       acc_enable,
  input  logic                   acc_first,
  output logic [BANKS*ACC_W-1:0] acc
);

  // probability times value
  logic signed [16:0] product;

  always_ff @(posedge clk) begin
    product <= $signed({1'b0, prob}) * $signed(value);
  end

  // one adder for the four chunks, since a lane adds into one chunk a cycle
  logic [ACC_W-1:0] addend;
  logic [ACC_W-1:0] total;

  always_comb begin
    addend = '0;
    for (int c = 0; c < BANKS; c++) begin
      if (acc_enable[c] && !acc_first) begin
        addend = addend | acc[ACC_W*c +: ACC_W];
      end
    end
  end

  assign total = addend + {{(ACC_W-17){product[16]}}, product};

  // each chunk accumulator on its own gate
  for (genvar c = 0; c < BANKS; c++) begin : g_chunk
    logic             chunk_clk;
    logic [ACC_W-1:0] chunk_acc;

    clock_gate u_cg_chunk (
      .clk         (clk),
      .enable      (acc_enable[c]),
      .test_enable (scan_en),
      .gclk        (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      chunk_acc <= total;
    end

    assign acc[ACC_W*c +: ACC_W] = chunk_acc;
  end

endmodule

// one layer from a reset, input at full rate, output always ready
// The bench prints cycles only and checks no output data, which the testbench under tb/ does.
`timescale 1ns / 1ps

module throughput_tb;
  localparam int DEPTH = 16384;
  localparam int WATCHDOG_CYCLES = 20000;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic m_axis_tlast;
  logic done;
  logic error;
  logic [11:0] scan_out;

  flambeau_attn dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .done(done),
    .error(error),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  logic [271:0] beats [DEPTH];
  string case_path;
  int count;
  int expected_outs;
  int sent = 0;
  int outs = 0;
  int cycle = 0;
  int quiet = 0;
  logic taken = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "no +case=FILE");
    if (!$value$plusargs("outs=%d", expected_outs)) $fatal(1, "no +outs=N");
    foreach (beats[i]) beats[i] = '1;
    $readmemh(case_path, beats);
    count = 0;
    while (count < DEPTH && beats[count][271:256] !== 16'hffff) count++;
    if (count == 0 || count == DEPTH) $fatal(1, "case %s has %0d beats", case_path, count);
    $display("CASE %s %0d beats, %0d output beats expected", case_path, count, expected_outs);
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
  end

  // inputs change at the falling edge, from the handshake sampled at the rising edge before it
  always @(negedge core_clk) begin
    if (taken) sent = sent + 1;
    s_axis_tvalid = rst_n && sent < count;
    if (sent < count) begin
      s_axis_tdata = beats[sent][255:0];
      s_axis_tlast = beats[sent][256];
      s_axis_tuser = beats[sent][258:257];
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    taken <= s_axis_tvalid && s_axis_tready === 1'b1;
    if (s_axis_tvalid && s_axis_tready === 1'b1 && sent == 0) $display("CONFIG %0d", cycle);
    if (m_axis_tvalid === 1'b1) begin
      $display("OUT %0d %0d %0d", outs, cycle, m_axis_tlast);
      outs <= outs + 1;
    end
    if (error !== 1'b0 && (sent > 0 || taken)) $display("ERROR %0d %b", cycle, error);
    if (done === 1'b1) begin
      $display("DONE %0d", cycle);
      $display("END %0d input beats of %0d taken, %0d output beats", sent + (s_axis_tvalid && s_axis_tready), count,
               outs + m_axis_tvalid);
      $finish;
    end
    if ((s_axis_tvalid && s_axis_tready) || m_axis_tvalid) quiet <= 0;
    else quiet <= quiet + 1;
    if (quiet > WATCHDOG_CYCLES) begin
      $display("WATCHDOG %0d: nothing moved for %0d cycles, %0d input beats taken, %0d output beats", cycle, quiet,
               sent, outs);
      $fatal(1, "watchdog");
    end
  end
endmodule

// Counts the clock edges that each clock gate passes within a window of the testbench's cycles.
module gate_openings (
  input logic clk,
  input logic gated_clk
);

  longint first_cycle;
  longint last_cycle;
  int edges = 0;
  int openings = 0;

  initial begin
    if (!$value$plusargs("gate_from=%d", first_cycle) || !$value$plusargs("gate_to=%d", last_cycle)) begin
      $display("gate_openings: +gate_from and +gate_to give the window in cycles");
      $fatal(1);
    end
  end

  always @(posedge clk)
    if (chn_top_tb.cycle >= first_cycle && chn_top_tb.cycle < last_cycle)
      edges++;

  always @(posedge gated_clk)
    if (chn_top_tb.cycle >= first_cycle && chn_top_tb.cycle < last_cycle)
      openings++;

  final
    $display("OPENINGS %m %0d of %0d", openings, edges);

endmodule

bind sg13g2_slgcp_1 gate_openings u_openings (.clk(CLK), .gated_clk(GCLK));

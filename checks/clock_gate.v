// Model of the kit's scan clock gate, which the Liberty-derived cell models leave out.
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input  CLK;
  input  GATE;
  input  SCE;

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

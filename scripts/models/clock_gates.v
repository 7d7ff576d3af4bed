// Clock gate cells for netlist simulation, which the Liberty-derived models leave out.
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK, GATE, SCE;
  reg enable_latched;

  // enable latch, open while the clock is low
  always @*
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input CLK, GATE;
  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = GATE;

  assign GCLK = CLK & enable_latched;
endmodule

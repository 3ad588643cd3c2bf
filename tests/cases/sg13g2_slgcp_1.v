// ----------------------------------------------------------------------
// sg13g2_slgcp_1.v
// Integrated clock gate for netlist simulation
// ----------------------------------------------------------------------

// The latch is open while CLK is low, so the enable sampled at the rising
// edge holds for the whole high phase.
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input  GATE;
  input  SCE;
  input  CLK;
  output GCLK;

  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

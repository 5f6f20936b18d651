// Clock gate model for simulation
// Yosys's read_liberty leaves out clock-gating cells, so the scan testbench takes this one. The enable
// (GATE or SCE) passes a latch that is open while CLK is low, as in the kit's own model.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

// Integrated clock gate: the kit's latch-based gate, open while enable was high
// in the clock before the edge, or while test_en is high

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_en),
    .GCLK (gated_clk)
  );

endmodule

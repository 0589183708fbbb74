// Integrated clock gate, the kit's latch-based ICG

module hle_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The LVT flavour is instantiated because LVT is the primary threshold of the flow, so its
  // Liberty, LEF and GDS are always loaded.
  ICGx1_ASAP7_75t_L u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule

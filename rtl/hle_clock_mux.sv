// Clock select between the core clock and the scan clock

module hle_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  // The kit has no clock mux, so an AO22 cell is instantiated. A fixed cell keeps synthesis from
  // restructuring the select and gives the constraints a pin (u_mux/Y) to define clocks on.
  AO22x2_ASAP7_75t_L u_mux (
    .Y  (clk_out),
    .A1 (clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode)
  );

endmodule

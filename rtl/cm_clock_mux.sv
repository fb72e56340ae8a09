// Static clock select between the core clock and the test clock.
module cm_clock_mux (
  input  logic clk,
  input  logic tck,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_1 u_cell (
    .A0 (clk),
    .A1 (tck),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule

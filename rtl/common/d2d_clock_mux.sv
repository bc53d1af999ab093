// Test clock select at the root of a clock domain
module d2d_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic scan_mode,
  output logic clk_out
);

  sg13g2_mux2_1 u_mux (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (scan_mode),
    .X  (clk_out)
  );

endmodule

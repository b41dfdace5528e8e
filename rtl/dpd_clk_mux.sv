// Test mux that clocks the hclk flops from scan_clk in test mode.
module dpd_clk_mux (
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (hclk),
    .A1 (scan_clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule

// On-chip clock controller for one functional clock.
module dpd_occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic scan_en_sync;
  logic scan_en_seen;
  logic first_pulse;
  logic second_pulse;
  logic gate_enable;
  logic gated_func;

  // CAPTURE PULSE CONTROL
  // These flops run on the raw functional clock and are held in reset outside test
  // mode, so they need no functional reset and keep the gate open in func.
  dpd_sync #(.RESET_VALUE(1'b1)) u_scan_en_sync (
    .clk   (func_clk),
    .rst_n (test_mode),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  always_ff @(posedge func_clk or negedge test_mode) begin
    if (!test_mode) begin
      scan_en_seen <= 1'b1;
      first_pulse <= 1'b0;
      second_pulse <= 1'b0;
    end else begin
      scan_en_seen <= scan_en_sync;
      first_pulse <= scan_en_seen && !scan_en_sync;
      second_pulse <= first_pulse;
    end
  end

  // The enable is high for two cycles after scan_en falls, which lets two functional
  // edges through the latch-based gate.
  assign gate_enable = !test_mode || first_pulse || second_pulse;

  // GATE AND MUX
  // Both cells are the same in func and capture, so the two modes share one insertion
  // delay. The mux switches on scan_en while scan_clk is low and the gate is closed.
  dpd_clkgate u_gate (
    .clk         (func_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_func)
  );

  sg13g2_mux2_2 u_mux (
    .A0 (gated_func),
    .A1 (scan_clk),
    .S  (scan_en),
    .X  (clk_out)
  );

endmodule

// Single-port 512x32 SRAM wrapper.
module dpd_sram_sp (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // PIN STABILITY
  dpd_sram_pin_check u_pin_check (.clk(clk), .enable(enable), .write(write), .addr(addr));

endmodule

// Pin stability check of a single-port wrapper, for simulation only.
// Synthesis reads an empty body and drops the instance, so the netlist keeps no trace of it.
module dpd_sram_pin_check (
  input  logic       clk,
  input  logic       enable,
  input  logic       write,
  input  logic [8:0] addr
);

`ifndef SYNTHESIS
  // Enable, write and address must change only at the rising edge, so a value seen at
  // the falling edge must still be there just before the next rising edge.
  // A 32-bit marker rather than a flag keeps a randomly initialized simulation from
  // checking before the first falling edge.
  localparam logic [31:0] SAMPLED = 32'hA5C3_96E1;

  logic [10:0] pins_at_fall;
  logic [31:0] fall_mark;

  always_ff @(negedge clk) begin
    pins_at_fall <= {enable, write, addr};
    fall_mark <= SAMPLED;
  end

  always_ff @(posedge clk) begin
    if (fall_mark == SAMPLED) begin
      assert ({enable, write, addr} === pins_at_fall);
    end
  end
`endif

endmodule

// Pin stability check of an SRAM wrapper, for simulation only.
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

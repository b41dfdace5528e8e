// DAC output register.
module dpd_dac_out (
  input  logic        pipe_clk,
  input  logic        rst_n,
  input  logic [79:0] result,
  input  logic        zero,
  output logic [79:0] dac_next,
  output logic [79:0] dac_data
);

  assign dac_next = zero ? 80'd0 : result;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= 80'd0;
    end else begin
      dac_data <= dac_next;
    end
  end

endmodule

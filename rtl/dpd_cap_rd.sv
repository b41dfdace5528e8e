// Port B of the capture banks on dac_clk: address registers and read data registers.
module dpd_cap_rd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,      // sample s in bits 8s+7:8s
  output logic        b_enable,
  output logic [8:0]  b_addr,
  input  logic [31:0] c0_rd_data,   // samples 0 to 3
  input  logic [31:0] c1_rd_data    // samples 4 to 7
);

  // SRAM PINS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_enable <= 1'b0;
      b_addr <= 9'd0;
    end else begin
      b_enable <= rd_en;
      if (rd_en) begin
        b_addr <= rd_addr;
      end
    end
  end

  // READ DATA
  // Loaded in every cycle with no enable, so nothing sits between the SRAM
  // outputs and these flops. The banks hold their outputs until the next read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 64'd0;
    end else begin
      rd_data <= {c1_rd_data, c0_rd_data};
    end
  end

endmodule

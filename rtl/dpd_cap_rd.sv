// Port B of the capture banks on dac_clk: address registers and read data registers.
module dpd_cap_rd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,      // sample s in bits 8s+7:8s
  output logic        b_enable,
  output logic [8:0]  b_addr,
  input  logic [31:0] c0_rd_data,   // samples 0 to 3
  input  logic [31:0] c1_rd_data    // samples 4 to 7
);

  // SRAM PINS
  logic addr_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_enable <= 1'b0;
    end else begin
      b_enable <= rd_en;
    end
  end

  dpd_clkgate u_addr_gate (
    .clk         (clk),
    .enable      (rd_en || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (!rst_n) begin
      b_addr <= 9'd0;
    end else begin
      b_addr <= rd_addr;
    end
  end

  // READ DATA
  // Nothing sits between the SRAM outputs and these flops. The banks change their
  // outputs only at the edge that takes a read and hold them until the next one, so
  // the flops are clocked only at the edge after a read. read_ready leaves reset set,
  // so that the first edge after reset still loads what the banks hold.
  logic read_ready;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b1;
    end else begin
      read_ready <= b_enable;
    end
  end

  dpd_clkgate u_read_gate (
    .clk         (clk),
    .enable      (read_ready || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 64'd0;
    end else begin
      rd_data <= {c1_rd_data, c0_rd_data};
    end
  end

endmodule

// One template bank with its pin registers and word register.
module dpd_tmpl_bank (
  input  logic        bank_clk,
  input  logic        wdata_clk,     // runs only for a template write and in reset
  input  logic        rst_n,
  input  logic [8:0]  addr,
  input  logic        write,
  input  logic [19:0] wdata,
  output logic [19:0] word    // lane 2k in bits 9:0, lane 2k+1 in bits 19:10
);

  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [19:0] sram_wdata;
  logic [31:0] sram_rdata;

  // PIN REGISTERS
  // Synchronous reset, so the pins change only at edges of the macro clock.
  // The bank clock runs during reset for this.
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_addr <= 9'd0;
    end else begin
      sram_enable <= 1'b1;
      sram_write <= write;
      sram_addr <= addr;
    end
  end

  always_ff @(posedge wdata_clk) begin
    if (!rst_n) begin
      sram_wdata <= 20'd0;
    end else begin
      sram_wdata <= wdata;
    end
  end

  // MACRO
  // Bits 31:20 of a template word are written as zero.
  dpd_sram_sp u_sram (
    .clk    (bank_clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  ({12'd0, sram_wdata}),
    .rdata  (sram_rdata)
  );

  // WORD REGISTER
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 20'd0;
    end else begin
      word <= sram_rdata[19:0];
    end
  end

endmodule

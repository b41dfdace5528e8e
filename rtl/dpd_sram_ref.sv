// Single-port 512-word SRAM wrapper of the ilama_dpd_ref64 reference banks, 64 or 16 bits wide.
module dpd_sram_ref #(
  parameter int WIDTH = 64           // 64 or 16
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic [8:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  // MACRO PINS
  // Both masters have the same pin names, so each takes these nets by name.
  wire             A_CLK       = clk;
  wire             A_MEN       = enable;
  wire             A_WEN       = write;
  wire             A_REN       = ~write;
  wire [8:0]       A_ADDR      = addr;
  wire [WIDTH-1:0] A_DIN       = wdata;
  wire             A_DLY       = 1'b1;
  wire [WIDTH-1:0] A_BM        = '1;
  wire             A_BIST_CLK  = 1'b0;
  wire             A_BIST_EN   = 1'b0;
  wire             A_BIST_MEN  = 1'b0;
  wire             A_BIST_WEN  = 1'b0;
  wire             A_BIST_REN  = 1'b0;
  wire [8:0]       A_BIST_ADDR = '0;
  wire [WIDTH-1:0] A_BIST_DIN  = '0;
  wire [WIDTH-1:0] A_BIST_BM   = '0;
  wire [WIDTH-1:0] A_DOUT;

  assign rdata = A_DOUT;

  // MACRO
  // The pins are named one by one, because a model with supply pins would
  // look for nets of their names under a wildcard.
  if (WIDTH == 64) begin : bank
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK, .A_MEN, .A_WEN, .A_REN, .A_ADDR, .A_DIN, .A_DLY, .A_DOUT, .A_BM,
      .A_BIST_CLK, .A_BIST_EN, .A_BIST_MEN, .A_BIST_WEN, .A_BIST_REN, .A_BIST_ADDR, .A_BIST_DIN, .A_BIST_BM
    );
  end else if (WIDTH == 16) begin : bank
    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
      .A_CLK, .A_MEN, .A_WEN, .A_REN, .A_ADDR, .A_DIN, .A_DLY, .A_DOUT, .A_BM,
      .A_BIST_CLK, .A_BIST_EN, .A_BIST_MEN, .A_BIST_WEN, .A_BIST_REN, .A_BIST_ADDR, .A_BIST_DIN, .A_BIST_BM
    );
  end

  // PIN STABILITY
  dpd_sram_pin_check u_pin_check (.clk(clk), .enable(enable), .write(write), .addr(addr));

endmodule

// Two-port 512x32 SRAM wrapper: port A writes, port B reads.
module dpd_sram_tp (
  input  logic        wr_clk,
  input  logic        wr_enable,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_enable,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] port_a_dout;  // unused, port A only writes

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (wr_clk),
    .A_MEN       (wr_enable),
    .A_WEN       (wr_enable),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (rd_clk),
    .B_MEN       (rd_enable),
    .B_WEN       (1'b0),
    .B_REN       (rd_enable),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

`ifndef SYNTHESIS
  // PIN STABILITY
  // Enables and addresses must change only at the rising edge of their port clock, so a
  // value seen at the falling edge must still be there just before the next rising edge.
  // 32-bit markers rather than flags keep a randomly initialized simulation from
  // checking before the first falling edge.
  localparam logic [31:0] SAMPLED = 32'hA5C3_96E1;

  logic [9:0]  write_pins_at_fall;
  logic [9:0]  read_pins_at_fall;
  logic [31:0] write_fall_mark;
  logic [31:0] read_fall_mark;

  always_ff @(negedge wr_clk) begin
    write_pins_at_fall <= {wr_enable, wr_addr};
    write_fall_mark <= SAMPLED;
  end

  always_ff @(posedge wr_clk) begin
    if (write_fall_mark == SAMPLED) begin
      assert ({wr_enable, wr_addr} === write_pins_at_fall);
    end
  end

  always_ff @(negedge rd_clk) begin
    read_pins_at_fall <= {rd_enable, rd_addr};
    read_fall_mark <= SAMPLED;
  end

  always_ff @(posedge rd_clk) begin
    if (read_fall_mark == SAMPLED) begin
      assert ({rd_enable, rd_addr} === read_pins_at_fall);
    end
  end
`endif

endmodule

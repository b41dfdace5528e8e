// Owner select of the reference and capture read requests.
module dpd_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sel_lms,
  input  logic       sel_mask,
  input  logic       lms_ref_rd_en,
  input  logic [8:0] lms_ref_rd_addr,
  input  logic       lms_cap_rd_en,
  input  logic [8:0] lms_cap_rd_addr,
  input  logic       mask_cap_rd_en,
  input  logic [8:0] mask_cap_rd_addr,
  input  logic       reg_ref_rd_en,
  input  logic [8:0] reg_ref_rd_addr,
  input  logic       reg_cap_rd_en,
  input  logic [8:0] reg_cap_rd_addr,
  output logic       ref_rd_en,
  output logic [8:0] ref_rd_addr,
  output logic       cap_rd_en,
  output logic [8:0] cap_rd_addr
);

  // REQUEST SELECT
  // No register here: the requests go straight to the address registers of
  // dpd_ref_buf and dpd_cap_rd, which keeps the two-edge read latency.
  always_comb begin
    if (sel_lms) begin
      ref_rd_en = lms_ref_rd_en;
      ref_rd_addr = lms_ref_rd_addr;
      cap_rd_en = lms_cap_rd_en;
      cap_rd_addr = lms_cap_rd_addr;
    end else if (sel_mask) begin
      ref_rd_en = 1'b0;
      ref_rd_addr = reg_ref_rd_addr;
      cap_rd_en = mask_cap_rd_en;
      cap_rd_addr = mask_cap_rd_addr;
    end else begin
      ref_rd_en = reg_ref_rd_en;
      ref_rd_addr = reg_ref_rd_addr;
      cap_rd_en = reg_cap_rd_en;
      cap_rd_addr = reg_cap_rd_addr;
    end
  end

  // OWNERS
  owner_exclusive: assert property (@(posedge clk) disable iff (!rst_n) !(sel_lms && sel_mask));

endmodule

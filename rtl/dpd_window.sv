// Template bank addresses and the template access port.
module dpd_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BEAT ENTERING THE PIPELINE
  input  logic [7:0]  beat_chips,
  input  logic        beat_set,
  input  logic [5:0]  beat_history,
  input  logic        pipe_enable,

  // BANK INPUTS, ONE ADDRESS EACH
  output logic [35:0] bank_addr,     // bank k in bits 9k+8:9k
  output logic        bank_load,     // bank clock runs at the next edge
  output logic        bank_write,
  output logic [19:0] bank_wdata,
  input  logic [79:0] bank_words,    // bank k in bits 20k+19:20k

  // TEMPLATE ACCESS
  input  logic        tmpl_req,
  input  logic        tmpl_write,
  input  logic [1:0]  tmpl_bank,
  input  logic [8:0]  tmpl_addr,
  input  logic [31:0] tmpl_wdata,
  output logic        tmpl_done,
  output logic [31:0] tmpl_rdata
);

  logic [13:0] chip_sequence;   // c[4m-3] in bits 13:12 down to c[4m+3] in bits 1:0
  logic [2:0]  access_stage;
  logic        access_write;
  logic [1:0]  access_bank;
  logic [19:0] read_word;
  logic [19:0] read_data;

  // WINDOWS
  // Bank k serves chip k, so its window is {set, c[4m+k-3], .., c[4m+k]}.
  always_comb begin
    chip_sequence[13:12] = beat_history[1:0];
    chip_sequence[11:10] = beat_history[3:2];
    chip_sequence[9:8] = beat_history[5:4];
    for (int i = 0; i < 4; i++) begin
      chip_sequence[7 - 2*i -: 2] = beat_chips[2*i +: 2];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (tmpl_req) begin
        bank_addr[9*k +: 9] = tmpl_addr;
      end else begin
        bank_addr[9*k +: 9] = {beat_set, chip_sequence[13 - 2*k -: 8]};
      end
    end
  end

  assign bank_write = tmpl_req & tmpl_write;
  assign bank_wdata = tmpl_wdata[19:0];

  // ACCESS SEQUENCE
  // The access owns the banks for one edge. The next edge loads the blank
  // window again and reads it, so that the word registers hold what a drained
  // pipeline left there before transmit resumes.
  assign bank_load = pipe_enable | tmpl_req | (|access_stage);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_stage <= 3'b000;
      access_write <= 1'b0;
      access_bank <= 2'd0;
      tmpl_done <= 1'b0;
    end else begin
      access_stage <= {access_stage[1:0], tmpl_req};
      if (tmpl_req) begin
        access_write <= tmpl_write;
        access_bank <= tmpl_bank;
      end
      tmpl_done <= access_stage[2];
    end
  end

  // READ DATA
  // Clocked only by the edge that ends a template read, and in reset.
  logic read_clk;

  assign read_word = bank_words[20*access_bank +: 20];

  dpd_clkgate u_read_gate (
    .clk         (clk),
    .enable      ((access_stage[2] && !access_write) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 20'd0;
    end else begin
      read_data <= read_word;
    end
  end

  assign tmpl_rdata = {12'd0, read_data};

endmodule

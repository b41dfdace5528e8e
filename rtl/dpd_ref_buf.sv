// Reference writer and read port of the reference banks.
module dpd_ref_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // WRITER
  input  logic        ref_start,      // dac_next holds word 0 in this cycle
  input  logic [79:0] dac_next,
  output logic        ref_busy,
  output logic        ref_done,

  // READ PORT
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [79:0] rd_data
);

  logic [9:0]  word_count;   // words loaded into the pin registers so far
  logic        load_word;
  logic [79:0] write_word;
  logic        read_sampled;
  logic        read_ready;
  logic        write_clk;
  logic        read_clk;
`ifdef ILAMA_REF64
  localparam int BANKS = 2;
  logic [63:0] r0_rdata;
  logic [15:0] r1_rdata;
`else
  localparam int BANKS = 3;
  logic [31:0] bank_rdata [3];
`endif

  assign load_word = ref_start || (ref_busy && !word_count[9]);

  // WRITE SEQUENCE
  // The count moves only on the edges that load a word, so it has its own gate.
  logic count_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_busy <= 1'b0;
      ref_done <= 1'b0;
    end else begin
      ref_done <= 1'b0;
      if (ref_start) begin
        ref_busy <= 1'b1;
      end else if (ref_busy && word_count[9]) begin
        ref_busy <= 1'b0;
        ref_done <= 1'b1;
      end
    end
  end

  dpd_clkgate u_count_gate (
    .clk         (clk),
    .enable      (load_word || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (ref_start) begin
      word_count <= 10'd1;
    end else begin
      word_count <= word_count + 10'd1;
    end
  end

  // WRITE WORD REGISTER
  // The banks take the word from this register rather than from the DAC output row,
  // so their hold repair never loads the DAC port nets.
  dpd_clkgate u_write_gate (
    .clk         (clk),
    .enable      (load_word),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= dac_next;
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      read_sampled <= rd_en && !load_word;
      read_ready <= read_sampled;
    end
  end

  // Open in reset as well, so that a two-state simulation clears the read register.
  dpd_clkgate u_read_gate (
    .clk         (clk),
    .enable      (read_ready || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
`ifdef ILAMA_REF64
      rd_data <= {r1_rdata, r0_rdata};
`else
      rd_data <= {bank_rdata[2][19:0], bank_rdata[1][29:0], bank_rdata[0][29:0]};
`endif
    end
  end

  // BANK PIN REGISTERS
  // Each bank has its own copy, placed along its pin edge. The addresses share one
  // gate, open for a write, a read and in reset.
  logic        pin_enable [BANKS];
  logic        pin_write [BANKS];
  logic [8:0]  pin_addr [BANKS];
  logic        addr_clk;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        pin_enable[b] <= 1'b0;
        pin_write[b] <= 1'b0;
      end else if (load_word) begin
        pin_enable[b] <= 1'b1;
        pin_write[b] <= 1'b1;
      end else if (rd_en) begin
        pin_enable[b] <= 1'b1;
        pin_write[b] <= 1'b0;
      end else begin
        pin_enable[b] <= 1'b0;
        pin_write[b] <= 1'b0;
      end
    end
  end

  dpd_clkgate u_addr_gate (
    .clk         (clk),
    .enable      (load_word || rd_en || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        pin_addr[b] <= '0;
      end else if (load_word) begin
        pin_addr[b] <= ref_start ? 9'd0 : word_count[8:0];
      end else begin
        pin_addr[b] <= rd_addr;
      end
    end
  end

  // BANKS
`ifdef ILAMA_REF64
  dpd_sram_ref #(.WIDTH(64)) u_r0 (
    .clk    (clk),
    .enable (pin_enable[0]),
    .write  (pin_write[0]),
    .addr   (pin_addr[0]),
    .wdata  (write_word[63:0]),
    .rdata  (r0_rdata)
  );

  dpd_sram_ref #(.WIDTH(16)) u_r1 (
    .clk    (clk),
    .enable (pin_enable[1]),
    .write  (pin_write[1]),
    .addr   (pin_addr[1]),
    .wdata  (write_word[79:64]),
    .rdata  (r1_rdata)
  );
`else
  dpd_sram_sp u_r0 (
    .clk    (clk),
    .enable (pin_enable[0]),
    .write  (pin_write[0]),
    .addr   (pin_addr[0]),
    .wdata  ({2'd0, write_word[29:0]}),
    .rdata  (bank_rdata[0])
  );

  dpd_sram_sp u_r1 (
    .clk    (clk),
    .enable (pin_enable[1]),
    .write  (pin_write[1]),
    .addr   (pin_addr[1]),
    .wdata  ({2'd0, write_word[59:30]}),
    .rdata  (bank_rdata[1])
  );

  dpd_sram_sp u_r2 (
    .clk    (clk),
    .enable (pin_enable[2]),
    .write  (pin_write[2]),
    .addr   (pin_addr[2]),
    .wdata  ({12'd0, write_word[79:60]}),
    .rdata  (bank_rdata[2])
  );
`endif

endmodule

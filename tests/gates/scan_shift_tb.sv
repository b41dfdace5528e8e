// Shift-mode testbench of the stitched netlist: a known pattern through every scan chain.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int CHAIN_LIMIT = 300;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_BITS = CHAIN_LIMIT + EXTRA_BITS;
  localparam real SCAN_PERIOD = 40.0;

  // DUT PORTS
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;
  wire         chip_ready;
  wire  [79:0] dac_data;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;

  ilama_dpd dut (
    .dac_clk    (1'b0),
    .adc_clk    (1'b0),
    .hclk       (1'b0),
    .scan_clk   (scan_clk),
    .dac_rst_n  (1'b1),
    .adc_rst_n  (1'b1),
    .hresetn    (1'b1),
    .chip_valid (1'b0),
    .chip_ready (chip_ready),
    .chip_data  (8'h00),
    .chip_set   (1'b0),
    .chip_pre   (1'b0),
    .chip_last  (1'b0),
    .dac_data   (dac_data),
    .adc_data   (64'h0),
    .hsel       (1'b0),
    .haddr      (16'h0000),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hwdata     (32'h0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERNS
  int   length [CHAINS];
  bit   pattern [CHAINS][MAX_BITS];
  int   compared [CHAINS];
  int   wrong [CHAINS];
  int   longest;
  int   errors;

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    bit [31:0] state;

    longest = 0;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] < 1 || length[chain] > CHAIN_LIMIT) begin
        $display("SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
      state = 32'h2545_f491 + 32'h9e37_79b9 * (chain + 1);
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        state = xorshift(state);
        pattern[chain][bit_index] = state[7];
      end
    end

    // SHIFT
    // scan_in changes and scan_out is sampled while scan_clk is low, so the bit
    // driven before rising edge t is seen at scan_out before edge t + length.
    #(SCAN_PERIOD / 4);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int edge_index = 0; edge_index < longest + EXTRA_BITS; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      #(SCAN_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = edge_index - length[chain];
        if (source >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][source]) begin
            if (wrong[chain] == 0) begin
              $display("SCAN MISMATCH: chain %0d bit %0d expected %b got %b", chain, source,
                       pattern[chain][source], scan_out[chain]);
            end
            wrong[chain]++;
          end
        end
      end
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d length %0d compared %0d wrong %0d", chain, length[chain],
               compared[chain], wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] < EXTRA_BITS) errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains wrong", errors, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule

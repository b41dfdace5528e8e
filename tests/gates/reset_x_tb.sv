// Four-state reset testbench: every control output is known after each reset, from an unknown start.
`timescale 1ns/100fs

module reset_x_tb;

  localparam real DAC_PERIOD = 8.0128;
  localparam real ADC_PERIOD = 8.0128;
  localparam real ADC_PHASE = 3.3;
  localparam real HCLK_PERIOD = 20.0;
  localparam real DAC_RESET_LENGTH = 160.0;
  localparam real ADC_RESET_LENGTH = 160.0;
  localparam real HRESET_LENGTH = 4 * HCLK_PERIOD;
  localparam real SETTLE_TIME = 400.0;
  localparam int  READ_TIMEOUT = 100;

  // DUT PORTS
  logic        dac_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        dac_rst_n = 1'b1;
  logic        adc_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  wire         chip_ready;
  wire  [79:0] dac_data;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire  [31:0] scan_out;

  ilama_dpd dut (
    .dac_clk    (dac_clk),
    .adc_clk    (adc_clk),
    .hclk       (hclk),
    .scan_clk   (1'b0),
    .dac_rst_n  (dac_rst_n),
    .adc_rst_n  (adc_rst_n),
    .hresetn    (hresetn),
    .chip_valid (1'b0),
    .chip_ready (chip_ready),
    .chip_data  (8'h00),
    .chip_set   (1'b0),
    .chip_pre   (1'b0),
    .chip_last  (1'b0),
    .dac_data   (dac_data),
    .adc_data   (64'h0),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hwdata     (32'h0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (32'h0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // A domain's clock is held low until its reset has been applied once, so a
  // domain that no reset has reached keeps its unknown state and fires no
  // assertion of its own.
  bit dac_running;
  bit adc_running;
  bit hclk_running;

  always #(DAC_PERIOD / 2) dac_clk = dac_running ? !dac_clk : 1'b0;
  always #(HCLK_PERIOD / 2) hclk = hclk_running ? !hclk : 1'b0;

  initial begin
    #(ADC_PHASE);
    forever #(ADC_PERIOD / 2) adc_clk = adc_running ? !adc_clk : 1'b0;
  end

  // OUTPUT MONITORS
  // A domain's outputs are judged from the first release of its reset on, at
  // every falling edge of its clock, so also during later resets.
  bit dac_known;
  bit hclk_known;
  int errors;

  task automatic unknown(string name, realtime now);
    if (errors < 10) $display("RESET ERROR: %s unknown at %.3f ns", name, now);
    errors++;
  endtask

  always @(negedge dac_clk) begin
    if (dac_known) begin
      if ($isunknown(chip_ready)) unknown("chip_ready", $realtime);
      if ($isunknown(dac_data)) unknown("dac_data", $realtime);
      if ($isunknown(scan_out)) unknown("scan_out", $realtime);
    end
  end

  always @(negedge hclk) begin
    if (hclk_known) begin
      if ($isunknown(hreadyout)) unknown("hreadyout", $realtime);
      if ($isunknown(hresp)) unknown("hresp", $realtime);
      if ($isunknown(scan_out)) unknown("scan_out", $realtime);
    end
  end

  // STIMULUS
  // The named resets are asserted together, and each is held for exactly the
  // specification's minimum length, so that a longer reset cannot hide a
  // handshake that the minimum leaves open.
  task automatic apply_reset(bit dac, bit adc, bit host);
    fork
      if (dac) begin
        dac_rst_n = 1'b0;
        #(DAC_RESET_LENGTH);
        dac_rst_n = 1'b1;
      end
      if (adc) begin
        adc_rst_n = 1'b0;
        #(ADC_RESET_LENGTH);
        adc_rst_n = 1'b1;
      end
      if (host) begin
        hresetn = 1'b0;
        #(HRESET_LENGTH);
        hresetn = 1'b1;
      end
    join
    #(SETTLE_TIME);
  endtask

  // A read's data must be known in the cycle that completes it.
  task automatic ahb_read(logic [15:0] address);
    int waits = 0;
    @(posedge hclk);
    #(1.0);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    @(posedge hclk);
    #(1.0);
    hsel = 1'b0;
    htrans = 2'b00;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1) break;
      if (hreadyout !== 1'b0 || ++waits > READ_TIMEOUT) begin
        $display("RESET ERROR: read of 0x%04h did not complete (hreadyout %b after %0d waits)", address,
                 hreadyout, waits);
        errors++;
        return;
      end
    end
    if ($isunknown(hrdata) || $isunknown(hresp)) begin
      $display("RESET ERROR: read of 0x%04h completed with hrdata %h hresp %b", address, hrdata, hresp);
      errors++;
    end else begin
      $display("RESET READ 0x%04h hrdata %08h hresp %b", address, hrdata, hresp);
    end
  endtask

  task automatic read_registers();
    ahb_read(16'h000C);  // LINK, served on hclk
    ahb_read(16'h0008);  // STATUS, across to dac_clk
    ahb_read(16'h0014);  // STEP
  endtask

  initial begin
    string reset_name;
    bit dac;
    bit adc;
    bit host;

    if (!$value$plusargs("reset=%s", reset_name)) reset_name = "all";
    dac = reset_name inside {"dac", "all"};
    adc = reset_name inside {"adc", "all"};
    host = reset_name inside {"hclk", "all"};
    if (!(dac || adc || host)) begin
      $display("RESET FAIL: unknown reset %s", reset_name);
      $fatal(1);
    end
    errors = 0;
    dac_running = dac;
    adc_running = adc;
    hclk_running = host;

    // FROM AN UNKNOWN STATE
    // The named resets are low from the start, as at power-up.
    apply_reset(dac, adc, host);
    dac_known = dac;
    hclk_known = host;
    if (dac && host) read_registers();

    // A LONE RESET AFTER A FULL ONE
    if (reset_name != "all") begin
      dac_running = 1'b1;
      adc_running = 1'b1;
      hclk_running = 1'b1;
      apply_reset(1'b1, 1'b1, 1'b1);
      dac_known = 1'b1;
      hclk_known = 1'b1;
      read_registers();
      #(3.7);
      apply_reset(dac, adc, host);
      read_registers();
    end

    #(SETTLE_TIME);
    if (errors == 0) begin
      $display("RESET PASS: %s", reset_name);
    end else begin
      $display("RESET FAIL: %s, %0d unknown outputs", reset_name, errors);
      $error("reset check failed");
    end
    $finish;
  end

  initial begin
    #(20_000.0);
    $display("RESET FAIL: watchdog");
    $fatal(1);
  end

endmodule

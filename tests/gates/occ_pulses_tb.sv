// Capture-mode testbench of the netlist: pulses of the dac_clk and adc_clk controllers.
`timescale 1ns/100fs

module occ_pulses_tb;

  localparam real FUNC_PERIOD = 8.0128;
  localparam real SCAN_PERIOD = 40.0;
  localparam real ADC_PHASE = 2.9;
  localparam int CAPTURES = 4;
  localparam int CAPTURE_CYCLES = 14;
  localparam int CONTROLLERS = 2;

  // DUT PORTS
  logic        dac_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b1;
  wire  [31:0] scan_out;
  wire         chip_ready;
  wire  [79:0] dac_data;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;

  ilama_dpd dut (
    .dac_clk    (dac_clk),
    .adc_clk    (adc_clk),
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
    .scan_in    (32'h0),
    .scan_out   (scan_out)
  );

  // FUNCTIONAL CLOCKS
  // Both run through the whole test, as they do on the tester, with adc_clk at
  // an arbitrary phase.
  always #(FUNC_PERIOD / 2) dac_clk = !dac_clk;

  initial begin
    #(ADC_PHASE);
    forever #(FUNC_PERIOD / 2) adc_clk = !adc_clk;
  end

  // CONTROLLER OUTPUTS
  wire [CONTROLLERS-1:0] controller_clk = {dut.\u_adc_occ.u_mux .X, dut.\u_dac_occ.u_mux .X};
  string controller_name [CONTROLLERS] = '{"dac_clk", "adc_clk"};

  realtime min_width;
  realtime last_rise [CONTROLLERS];
  realtime last_fall [CONTROLLERS];
  realtime shortest_high [CONTROLLERS];
  realtime shortest_low [CONTROLLERS];
  realtime capture_rise [CONTROLLERS][$];
  realtime capture_offset [CAPTURES] = '{0.5, 2.0, 4.6, 7.1};
  bit      in_capture;
  bit      watching;
  int      errors;

  // Every high and low time is measured from the first edge after the start.
  for (genvar unit = 0; unit < CONTROLLERS; unit++) begin : monitor
    always @(controller_clk[unit]) begin
      automatic realtime width;
      if (!watching) begin
      end else if (controller_clk[unit] === 1'b1) begin
        width = $realtime - last_fall[unit];
        if (last_fall[unit] >= 0.0) begin
          if (width < shortest_low[unit]) shortest_low[unit] = width;
          if (width < min_width) begin
            $display("OCC ERROR: %s controller low for %.4f ns before %.4f ns, shorter than half a period",
                     controller_name[unit], width, $realtime);
            errors++;
          end
        end
        last_rise[unit] = $realtime;
        if (in_capture) capture_rise[unit].push_back($realtime);
      end else if (controller_clk[unit] === 1'b0) begin
        width = $realtime - last_rise[unit];
        if (last_rise[unit] >= 0.0) begin
          if (width < shortest_high[unit]) shortest_high[unit] = width;
          if (width < min_width) begin
            $display("OCC ERROR: %s controller high for %.4f ns before %.4f ns, shorter than half a period",
                     controller_name[unit], width, $realtime);
            errors++;
          end
        end
        last_fall[unit] = $realtime;
      end else begin
        $display("OCC ERROR: %s controller output unknown at %.4f ns", controller_name[unit], $realtime);
        errors++;
      end
    end
  end

  // STIMULUS
  task automatic shift_cycles(int count);
    repeat (count) begin
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4);
    end
  endtask

  // Checks the pulses of one capture window on every controller.
  task automatic close_capture(int capture);
    for (int unit = 0; unit < CONTROLLERS; unit++) begin
      int count = capture_rise[unit].size();
      $display("OCC CAPTURE %0d %s pulses %0d", capture, controller_name[unit], count);
      if (count != 2) begin
        $display("OCC ERROR: %s controller issued %0d pulses in capture %0d, 2 expected",
                 controller_name[unit], count, capture);
        errors++;
      end else if (capture_rise[unit][1] - capture_rise[unit][0] > FUNC_PERIOD * 1.01 ||
                   capture_rise[unit][1] - capture_rise[unit][0] < FUNC_PERIOD * 0.99) begin
        $display("OCC ERROR: %s controller pulses %.4f ns apart in capture %0d, not at full rate",
                 controller_name[unit], capture_rise[unit][1] - capture_rise[unit][0], capture);
        errors++;
      end
      capture_rise[unit].delete();
    end
  endtask

  initial begin
    int allowance_ps;
    bit violate;

    // Cell delays turn edges by some picoseconds, so an SDF run may allow that much.
    allowance_ps = 0;
    void'($value$plusargs("allowance_ps=%d", allowance_ps));
    violate = $test$plusargs("violate_protocol");
    min_width = FUNC_PERIOD / 2 - allowance_ps / 1000.0 - 0.0005;
    errors = 0;
    for (int unit = 0; unit < CONTROLLERS; unit++) begin
      shortest_high[unit] = 1.0e9;
      shortest_low[unit] = 1.0e9;
      last_rise[unit] = -1.0;
      last_fall[unit] = -1.0;
    end

    // SHIFT
    // test_mode low clears the controllers' own flops, which have no other reset.
    #(SCAN_PERIOD / 2);
    test_mode = 1'b1;
    #(SCAN_PERIOD / 2);
    watching = 1'b1;
    for (int unit = 0; unit < CONTROLLERS; unit++) begin
      if (controller_clk[unit] !== 1'b0) begin
        $display("OCC ERROR: %s controller output is %b in shift with scan_clk low", controller_name[unit],
                 controller_clk[unit]);
        errors++;
      end
    end
    shift_cycles(3);

    // CAPTURES
    // scan_en falls at several phases of dac_clk, always while scan_clk is low,
    // unless the protocol is broken on purpose in the last capture.
    for (int capture = 0; capture < CAPTURES; capture++) begin
      @(posedge dac_clk);
      #(capture_offset[capture]);
      if (violate && capture == CAPTURES - 1) begin
        scan_clk = 1'b1;
        #(2.0);
        scan_en = 1'b0;
        in_capture = 1'b1;
        #(SCAN_PERIOD / 2);
        scan_clk = 1'b0;
        #(CAPTURE_CYCLES * FUNC_PERIOD - SCAN_PERIOD / 2);
      end else begin
        scan_en = 1'b0;
        in_capture = 1'b1;
        #(CAPTURE_CYCLES * FUNC_PERIOD);
      end
      scan_en = 1'b1;
      in_capture = 1'b0;
      close_capture(capture);
      shift_cycles(2);
    end

    // RESULTS
    for (int unit = 0; unit < CONTROLLERS; unit++) begin
      $display("OCC %s shortest high %.4f ns, shortest low %.4f ns, limit %.4f ns", controller_name[unit],
               shortest_high[unit], shortest_low[unit], min_width);
    end
    if (errors == 0) begin
      $display("OCC PASS: %0d captures, %0d controllers", CAPTURES, CONTROLLERS);
    end else begin
      $display("OCC FAIL: %0d errors", errors);
      $error("clock controller check failed");
    end
    $finish;
  end

endmodule

// Capture-mode testbench of the netlist: pulses of the dac_clk and adc_clk controllers.
`timescale 1ns/100fs

module occ_pulses_tb;

  localparam real SCAN_PERIOD = 40.0;
  localparam real ADC_PHASE = 2.9;
  localparam int CAPTURES = 4;
  localparam int FUNC_CYCLES = 12;
  localparam int CAPTURE_CYCLES = 14;
  localparam int CONTROLLERS = 2;
  localparam real ROUNDING = 0.0001;  // one step of the time precision
  localparam real SPACING_TOLERANCE = 0.001;
  real func_period = 0.0;  // dac_clk and adc_clk, from +func_period=NS

  // DUT PORTS
  logic        dac_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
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

  // CONTROLLER OUTPUTS
  wire [CONTROLLERS-1:0] controller_clk = {dut.\u_adc_occ.u_mux .X, dut.\u_dac_occ.u_mux .X};
  string controller_name [CONTROLLERS] = '{"dac_clk", "adc_clk"};

  realtime last_rise [CONTROLLERS];
  realtime last_fall [CONTROLLERS];
  realtime func_high [CONTROLLERS];
  realtime func_low [CONTROLLERS];
  realtime shortest_high [CONTROLLERS];
  realtime shortest_low [CONTROLLERS];
  realtime widest_spacing_error [CONTROLLERS];
  realtime capture_rise [CONTROLLERS][$];
  realtime capture_offset [CAPTURES] = '{0.5, 2.0, 4.6, 7.1};
  bit      in_capture;
  bit      in_test;
  bit      measuring_func;
  int      errors;

  // FUNCTIONAL CLOCKS
  // Both run through the whole test, as they do on the tester, with adc_clk at
  // an arbitrary phase. They start once the grade's period is read. A bad
  // input can stretch the high phase of dac_clk in capture windows.
  real dac_stretch = 0.0;

  initial begin
    wait (func_period > 0.0);
    forever begin
      #(func_period / 2 + (in_capture ? dac_stretch : 0.0));
      dac_clk = 1'b1;
      #(func_period / 2);
      dac_clk = 1'b0;
    end
  end

  initial begin
    wait (func_period > 0.0);
    #(ADC_PHASE);
    forever #(func_period / 2) adc_clk = !adc_clk;
  end

  // In func the shortest high and low phase of each output is recorded. From
  // the rise of test_mode until func has resumed, every high phase must last
  // half a period and every low phase as long as the functional one.
  for (genvar unit = 0; unit < CONTROLLERS; unit++) begin : monitor
    always @(controller_clk[unit]) begin
      automatic realtime width;
      if (controller_clk[unit] === 1'b1) begin
        width = $realtime - last_fall[unit];
        if (last_fall[unit] >= 0.0) begin
          if (measuring_func && width < func_low[unit]) func_low[unit] = width;
          if (in_test) begin
            if (width < shortest_low[unit]) shortest_low[unit] = width;
            if (width < func_low[unit] - ROUNDING) begin
              $display("OCC ERROR: %s controller low for %.4f ns before %.4f ns, shorter than its functional low phase %.4f ns",
                       controller_name[unit], width, $realtime, func_low[unit]);
              errors++;
            end
          end
        end
        last_rise[unit] = $realtime;
        if (in_capture) capture_rise[unit].push_back($realtime);
      end else if (controller_clk[unit] === 1'b0) begin
        width = $realtime - last_rise[unit];
        if (last_rise[unit] >= 0.0) begin
          if (measuring_func && width < func_high[unit]) func_high[unit] = width;
          if (in_test) begin
            if (width < shortest_high[unit]) shortest_high[unit] = width;
            if (width < func_period / 2 - ROUNDING) begin
              $display("OCC ERROR: %s controller high for %.4f ns before %.4f ns, shorter than half a period",
                       controller_name[unit], width, $realtime);
              errors++;
            end
          end
        end
        last_fall[unit] = $realtime;
      end else if (in_test || measuring_func) begin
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

  task automatic open_capture();
    for (int unit = 0; unit < CONTROLLERS; unit++) begin
      capture_rise[unit].delete();
    end
    in_capture = 1'b1;
  endtask

  // Checks the pulses of one capture window on every controller.
  task automatic close_capture(string capture);
    realtime spacing;
    in_capture = 1'b0;
    for (int unit = 0; unit < CONTROLLERS; unit++) begin
      int count = capture_rise[unit].size();
      $display("OCC CAPTURE %s %s pulses %0d", capture, controller_name[unit], count);
      if (count != 2) begin
        $display("OCC ERROR: %s controller issued %0d pulses in capture %s, 2 expected",
                 controller_name[unit], count, capture);
        errors++;
      end else begin
        spacing = capture_rise[unit][1] - capture_rise[unit][0];
        if (spacing - func_period > widest_spacing_error[unit]) widest_spacing_error[unit] = spacing - func_period;
        if (func_period - spacing > widest_spacing_error[unit]) widest_spacing_error[unit] = func_period - spacing;
        if (spacing > func_period + SPACING_TOLERANCE || spacing < func_period - SPACING_TOLERANCE) begin
          $display("OCC ERROR: %s controller pulses %.4f ns apart in capture %s, not one period",
                   controller_name[unit], spacing, capture);
          errors++;
        end
      end
    end
  endtask

  initial begin
    bit violate;
    bit runt_on_exit;

    if (!$value$plusargs("func_period=%f", func_period) || func_period <= 0.0) begin
      $display("OCC FAIL: no functional clock period given (+func_period=NS)");
      $error("clock controller check failed");
      $finish;
    end
    $display("OCC PERIOD %.4f ns", func_period);
    violate = $test$plusargs("violate_protocol");
    runt_on_exit = $test$plusargs("runt_on_exit");
    if ($test$plusargs("stretch_capture")) dac_stretch = 1.0;
    errors = 0;
    for (int unit = 0; unit < CONTROLLERS; unit++) begin
      func_high[unit] = 1.0e9;
      func_low[unit] = 1.0e9;
      shortest_high[unit] = 1.0e9;
      shortest_low[unit] = 1.0e9;
      widest_spacing_error[unit] = 0.0;
      last_rise[unit] = -1.0;
      last_fall[unit] = -1.0;
    end

    // FUNC
    // The first edges after time zero are left out of the measurement.
    repeat (2) @(posedge dac_clk);
    measuring_func = 1'b1;
    repeat (FUNC_CYCLES) @(posedge dac_clk);
    measuring_func = 1'b0;
    for (int unit = 0; unit < CONTROLLERS; unit++) begin
      $display("OCC FUNC %s high %.4f ns, low %.4f ns, distortion %.1f ps, duty cycle %.2f%%", controller_name[unit],
               func_high[unit], func_low[unit], (func_high[unit] - func_low[unit]) * 1000.0,
               100.0 * func_high[unit] / (func_high[unit] + func_low[unit]));
      if (func_high[unit] > func_period || func_low[unit] > func_period) begin
        $display("OCC ERROR: %s controller did not pass the functional clock", controller_name[unit]);
        errors++;
      end
    end

    // ENTRY
    // test_mode rises with scan_en low. The gate closes within a cycle, and the
    // controllers' flops leave reset and issue one launch and capture pair. A
    // functional edge already on its way to the gate may still pass, so the
    // entry's pulses are counted from one period after the rise.
    @(posedge dac_clk);
    #(1.3);
    in_test = 1'b1;
    test_mode = 1'b1;
    #(func_period);
    open_capture();
    #((CAPTURE_CYCLES - 1) * func_period);
    close_capture("entry");
    #(SCAN_PERIOD / 4);
    scan_en = 1'b1;
    #(SCAN_PERIOD / 4);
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
        open_capture();
        #(SCAN_PERIOD / 2);
        scan_clk = 1'b0;
        #(CAPTURE_CYCLES * func_period - SCAN_PERIOD / 2);
        scan_en = 1'b1;
      end else if (runt_on_exit && capture == CAPTURES - 1) begin
        // scan_clk is already high when scan_en rises just after the capture pulse.
        scan_en = 1'b0;
        open_capture();
        repeat (2) @(negedge controller_clk[0]);
        #(1.0);
        scan_clk = 1'b1;
        scan_en = 1'b1;
        #(SCAN_PERIOD / 2);
        scan_clk = 1'b0;
      end else begin
        scan_en = 1'b0;
        open_capture();
        #(CAPTURE_CYCLES * func_period);
        scan_en = 1'b1;
      end
      close_capture($sformatf("%0d", capture));
      shift_cycles(2);
    end

    // EXIT
    // A last capture, then test_mode falls with scan_en low and func resumes.
    @(posedge dac_clk);
    #(3.1);
    scan_en = 1'b0;
    open_capture();
    #(CAPTURE_CYCLES * func_period);
    close_capture("exit");
    test_mode = 1'b0;
    repeat (4) @(posedge dac_clk);
    in_test = 1'b0;

    // RESULTS
    for (int unit = 0; unit < CONTROLLERS; unit++) begin
      $display("OCC %s in test: shortest high %.4f ns (limit %.4f), shortest low %.4f ns (limit %.4f), pulse spacing within %.1f ps of the period",
               controller_name[unit], shortest_high[unit], func_period / 2, shortest_low[unit], func_low[unit],
               widest_spacing_error[unit] * 1000.0);
    end
    if (errors == 0) begin
      $display("OCC PASS: %0d captures and entry and exit, %0d controllers", CAPTURES, CONTROLLERS);
    end else begin
      $display("OCC FAIL: %0d errors", errors);
      $error("clock controller check failed");
    end
    $finish;
  end

endmodule

--- a/tb/ilama_dpd_tb_pkg.sv
+++ b/tb/ilama_dpd_tb_pkg.sv
@@ -40,6 +40,7 @@
   localparam int PENDING     = 10;
   localparam int ABORTED     = 11;
   localparam int REFUSED     = 12;
+  localparam int MASK_FAIL   = 13;
 
   // COMMANDS
   localparam logic [31:0] CMD_ARM     = 32'h1;
@@ -47,6 +48,14 @@
   localparam logic [31:0] CMD_MONITOR = 32'h4;
   localparam logic [31:0] CMD_APPLY   = 32'h8;
 
+  // DAC_CLK TIMING OF AN ACCESS AND OF A MONITOR RUN
+  // An access is carried out at the fourth dac_clk edge after the hclk edge that ends
+  // the first cycle of its data phase, and MON_VALID is set MONITOR_CYCLES edges after
+  // the edge that carries out MONITOR.
+  localparam int  ACCESS_EDGE    = 4;
+  localparam int  MONITOR_CYCLES = 16493;
+  localparam real EDGE_MARGIN_NS = 1.0;
+
   // TRANSFER OUTCOMES
   localparam int OKAY      = 0;
   localparam int ERROR     = 1;
--- a/tb/ilama_dpd_tb.sv
+++ b/tb/ilama_dpd_tb.sv
@@ -62,10 +62,14 @@
   real    adc_next_edge;
   longint adc_edge;
   real    adc_edge_time [65536];
+  real    hclk_origin;
+  real    hclk_shift_ns;           // added once to the next hclk low phase
 
   // The adc_clk reset synchronizer takes the first two edges that sample adc_rst_n high.
   localparam int ADC_RELEASE_EDGE = 2;   // first edge of the released domain, counted from 0
 
+  localparam real HCLK_PERIOD = 20.0;
+
   task automatic run_dac_clock();
     longint index;
     index = 0;
@@ -95,6 +99,21 @@
     end
   endtask
 
+  task automatic run_hclk();
+    longint index;
+    index = 0;
+    #(hclk_origin);
+    forever begin
+      hclk = 1;
+      #(hclk_origin + (real'(index) + 0.5) * HCLK_PERIOD - $realtime);
+      hclk = 0;
+      hclk_origin += hclk_shift_ns;
+      hclk_shift_ns = 0.0;
+      index++;
+      #(hclk_origin + real'(index) * HCLK_PERIOD - $realtime);
+    end
+  endtask
+
   task automatic run_clock(ref logic clock, input real period, input real origin);
     longint index;
     index = 0;
@@ -182,6 +201,7 @@
   bit     ahb_busy;
   bit     ahb_data_phase;
   int     ahb_waits;
+  real    ahb_data_edge;           // hclk edge that ends the first data-phase cycle
   longint ahb_errors_seen;
 
   // AHB REQUESTS
@@ -1457,6 +1477,60 @@
       fetch_record(0, ok);
       stream_on = 0;
       stop_transmit();
+      check(ok, "no valid record for the monitor runs cut by resets");
+      if (ok) monitor_resets();
+    endtask
+
+    // MASK_FAIL set before each reset is asserted in a monitor run. The flags of the last
+    // run are still up when the run is cut.
+    task monitor_resets();
+      logic [31:0] status;
+      logic [31:0] value;
+      int outcome;
+      for (int b = 0; b < 4; b++) begin
+        bin_limit[b] = 0;
+        write_reg(LIMIT + 16'(4 * b), 0);
+      end
+      reference_monitor();
+      check(expect_flags != 0, "monitor resets: the record gives no flag with limits of 0");
+      monitor_and_check("before hresetn in a monitor run");
+      read_status(status);
+      check(status[MASK_FAIL] === 1'b1, $sformatf("a flagged monitor run must set MASK_FAIL, STATUS %h", status));
+
+      // HRESETN: RUN ABORTED, MASK_FAIL KEPT
+      command(CMD_MONITOR, 0, "MONITOR before hresetn");
+      dac_cycles(2000);
+      assert_hreset();
+      ahb_transfer(0, STATUS, 0, 3'b010, status, outcome, 1);
+      check(outcome == OKAY && status[ABORTED] === 1'b1 && status[MONITORING] === 1'b0 && status[MON_VALID] === 1'b0
+            && status[MASK_FAIL] === 1'b1,
+            $sformatf("hresetn in a monitor run: STATUS read in the first cycle after gave %s, %h; expected ABORTED and MASK_FAIL without MONITORING or MON_VALID",
+                      outcome_name(outcome), status));
+
+      // An aborted run sets nothing.
+      write_reg(STATUS, (32'h1 << ABORTED) | (32'h1 << MASK_FAIL));
+      command(CMD_MONITOR, 0, "MONITOR with MASK_FAIL clear before hresetn");
+      dac_cycles(2000);
+      pulse_hreset();
+      read_status(status);
+      check(status[ABORTED] === 1'b1 && status[MASK_FAIL] === 1'b0,
+            $sformatf("hresetn in a monitor run with MASK_FAIL clear: expected ABORTED without MASK_FAIL, STATUS %h", status));
+      check_monitor("after the aborted monitor runs");
+
+      // DAC_RST_N: MASK_FAIL BACK TO ITS RESET VALUE
+      monitor_and_check("before dac_rst_n in a monitor run");
+      read_status(status);
+      check(status[MASK_FAIL] === 1'b1, $sformatf("a flagged monitor run must set MASK_FAIL, STATUS %h", status));
+      command(CMD_MONITOR, 0, "MONITOR before dac_rst_n");
+      dac_cycles(2000);
+      pulse_dac_reset();
+      after_dac_reset();
+      ahb_transfer(0, STATUS, 0, 3'b010, value, outcome);
+      check(outcome == ERROR, $sformatf("dac_rst_n in a monitor run: STATUS read in the first cycle after gave %s, expected ERROR",
+                                        outcome_name(outcome)));
+      wait_link_clear();
+      read_status(status);
+      check(status === 32'h2, $sformatf("dac_rst_n in a monitor run: STATUS must return to 2 with MASK_FAIL clear, got %h", status));
     endtask
 
     // DR1: each reset alone, stepped across the capture handshake, and a new record after dac_rst_n.
@@ -2194,6 +2268,235 @@
       stop_transmit();
     endtask
 
+    // ACCESS TIMING
+    function real dac_edge_time(input longint index);
+      return dac_origin + real'(index) * dac_period;
+    endfunction
+
+    // The dac_clk edge that carries out an access whose first data-phase cycle ends at the
+    // hclk edge at data_edge, or -1 where a dac_clk edge lies within the margin of that edge.
+    function longint access_edge(input real data_edge);
+      longint last_edge;
+      last_edge = longint'($floor((data_edge - dac_origin) / dac_period));
+      if (data_edge - dac_edge_time(last_edge) < EDGE_MARGIN_NS || dac_edge_time(last_edge + 1) - data_edge < EDGE_MARGIN_NS)
+        return -1;
+      return last_edge + ACCESS_EDGE;
+    endfunction
+
+    function bit inside_phase(input real data_edge, input real low, input real high);
+      real phase;
+      phase = dac_edge_time(access_edge(data_edge) - ACCESS_EDGE + 1) - data_edge;
+      return phase >= low && phase < high;
+    endfunction
+
+    function real hclk_edge_from(input real base, input real time_ns);
+      return base + $ceil((time_ns - base) / HCLK_PERIOD) * HCLK_PERIOD;
+    endfunction
+
+    // The master drives the address just after the first hclk edge that follows the
+    // request, so the request goes out three periods before the planned edge.
+    task timed_transfer(input bit write, input logic [15:0] address, input logic [31:0] data, input real data_edge,
+                        output logic [31:0] read_data, output int outcome);
+      real start;
+      start = data_edge - 3.0 * HCLK_PERIOD;
+      if (start - $realtime > 100.0) #(start - 100.0 - $realtime);
+      while ($realtime < start - 0.5) @(posedge hclk);
+      #1;
+      ahb_transfer(write, address, data, 3'b010, read_data, outcome);
+      check(ahb_data_edge > data_edge - 0.01 && ahb_data_edge < data_edge + 0.01,
+            $sformatf("timed access to %h: first data-phase cycle ended at %t, planned at %t", address, ahb_data_edge, data_edge));
+    endtask
+
+    // Each CTRL write is carried out at the edge that the access rule gives, so chip_ready
+    // follows at the next edge. The writes fall at different dac_clk phases, and every
+    // second one follows the write before it with the single idle hclk cycle of the master.
+    task check_access_edge();
+      real base;
+      real data_edge;
+      longint planned;
+      longint seen;
+      logic [31:0] unused;
+      int outcome;
+      bit level;
+      real previous_end;
+      @(posedge hclk);
+      base = $realtime;
+      previous_end = 0.0;
+      for (int i = 0; i < 8; i++) begin
+        level = (i % 2 == 0);
+        if (level) begin
+          data_edge = hclk_edge_from(base, $realtime) + 6.0 * HCLK_PERIOD;
+          while (access_edge(data_edge) < 0 || !inside_phase(data_edge, 1.0 + 0.75 * i, 2.5 + 0.75 * i))
+            data_edge += HCLK_PERIOD;
+        end else begin
+          data_edge = hclk_edge_from(base, $realtime) + 2.0 * HCLK_PERIOD;
+          while (access_edge(data_edge) < 0) data_edge += HCLK_PERIOD;
+        end
+        planned = access_edge(data_edge);
+        fork
+          timed_transfer(1, CTRL, 32'(level), data_edge, unused, outcome);
+          begin
+            @(negedge dac_clk);
+            while (chip_ready !== level && dac_edge < planned + 12) @(negedge dac_clk);
+            seen = dac_edge;
+          end
+        join
+        tx_enabled = level;
+        check(outcome == OKAY, $sformatf("timed CTRL write: %s", outcome_name(outcome)));
+        check(seen == planned + 1,
+              $sformatf("CTRL.TX_EN %0d carried out at edge %0d by the access rule, but chip_ready changed at edge %0d",
+                        level, planned, seen));
+        note($sformatf("CTRL.TX_EN %0d: first dac_clk edge %.3f ns after the data-phase edge, %.0f ns after the transfer before, chip_ready changed at edge %0d",
+                       level, dac_edge_time(planned - ACCESS_EDGE + 1) - data_edge, data_edge - previous_end, seen));
+        previous_end = $realtime - 2.0;
+      end
+    endtask
+
+    // Hclk edges for a MONITOR write and for an access carried out offset dac_clk edges
+    // after the edge that sets MON_VALID. Both accesses start on hclk edges, so the dac_clk
+    // edges between them depend on how far apart in time they are. A step of the hclk phase
+    // between them (shift) is what reaches every offset.
+    task plan_monitor(input int offset, output real command_edge, output real access_time, output real shift);
+      real base;
+      longint command_at;
+      longint target;
+      @(posedge hclk);
+      base = $realtime;
+      for (int n = 6; n < 200; n++) begin
+        command_edge = base + n * HCLK_PERIOD;
+        command_at = access_edge(command_edge);
+        if (command_at < 0) continue;
+        target = command_at + MONITOR_CYCLES + offset;
+        for (int step = 0; step < 4; step++) begin
+          shift = 5.0 * step;
+          access_time = hclk_edge_from(base + shift, dac_edge_time(target - ACCESS_EDGE) + EDGE_MARGIN_NS);
+          if (access_edge(access_time) == target) return;
+        end
+      end
+      fail($sformatf("no pair of hclk edges places an access %0d edges from the end of a monitor run", offset));
+      command_edge = -1.0;
+    endtask
+
+    // MONITOR, then one access offset edges after the edge that sets MON_VALID: a write of
+    // 1 to MASK_FAIL, or a STATUS read. The run is waited for and its STATUS returned.
+    task timed_monitor(input int offset, input bit clear, input string what, output logic [31:0] read_value,
+                       output logic [31:0] status);
+      real command_edge;
+      real access_time;
+      real shift;
+      int outcome;
+      logic [31:0] unused;
+      read_value = 'x;
+      status = 'x;
+      plan_monitor(offset, command_edge, access_time, shift);
+      if (command_edge < 0.0) return;
+      timed_transfer(1, CMD, CMD_MONITOR, command_edge, unused, outcome);
+      check(outcome == OKAY, $sformatf("%s: MONITOR write %s", what, outcome_name(outcome)));
+      hclk_shift_ns = shift;
+      @(posedge hclk);
+      note($sformatf("%s: MONITOR at edge %0d, STATUS access at edge %0d after an hclk phase step of %.0f ns", what,
+                     access_edge(command_edge), access_edge(access_time), shift));
+      timed_transfer(clear, STATUS, clear ? (32'h1 << MASK_FAIL) : 32'h0, access_time, read_value, outcome);
+      check(outcome == OKAY, $sformatf("%s: STATUS access %s", what, outcome_name(outcome)));
+      wait_status(MON_VALID, 1, 400, what, status);
+      check(status[REFUSED] === 1'b0 && status[MONITORING] === 1'b0,
+            $sformatf("%s: the monitor run was refused or did not end, STATUS %h", what, status));
+    endtask
+
+    // A monitor run with every limit at its maximum, which leaves MASK_FAIL as it was.
+    task unflagged_monitor(input bit mask_fail_before);
+      logic [31:0] status;
+      for (int b = 0; b < 4; b++) write_reg(LIMIT + 16'(4 * b), 32'hFFFF_FFFF);
+      command(CMD_MONITOR, 0, "MONITOR without a flag");
+      wait_status(MON_VALID, 1, 400, "monitor run without a flag", status);
+      expect_reg(MASK_FLAGS, 0, "MASK_FLAGS of the run without a flag");
+      if (mask_fail_before)
+        check(status[MASK_FAIL] === 1'b1, $sformatf("an unflagged monitor run cleared MASK_FAIL, STATUS %h", status));
+      else
+        check(status[MASK_FAIL] === 1'b0, $sformatf("an unflagged monitor run set MASK_FAIL, STATUS %h", status));
+      for (int b = 0; b < 4; b++) write_reg(LIMIT + 16'(4 * b), bin_limit[b]);
+    endtask
+
+    // RELEASE 1.1: STATUS.MASK_FAIL
+    task run_mask_fail();
+      bit ok;
+      bit cleared [7];
+      string outcomes;
+      logic [31:0] status;
+      logic [31:0] value;
+      basic_setup(420);
+
+      // ACCESS RULE SEEN AT CHIP_READY
+      check_access_edge();
+
+      // ONE RECORD FOR EVERY MONITOR RUN
+      start_transmit();
+      record_once(560, 55, 0, ok);
+      fetch_record(0, ok);
+      stop_transmit();
+      for (int b = 0; b < 4; b++) begin
+        bin_limit[b] = 0;
+        write_reg(LIMIT + 16'(4 * b), 0);
+      end
+      reference_monitor();
+      note($sformatf("mask_fail: powers %0d %0d %0d %0d against limits of 0, flags %b", expect_power[0], expect_power[1],
+                     expect_power[2], expect_power[3], expect_flags));
+      check(expect_flags != 0, "mask_fail: the record gives no flag with limits of 0");
+
+      // SET AT THE EDGE THAT SETS MON_VALID
+      timed_monitor(0, 0, "flagged run, STATUS read at the set's edge", value, status);
+      check(value[MONITORING] === 1'b1 && value[MON_VALID] === 1'b0 && value[MASK_FAIL] === 1'b0,
+            $sformatf("STATUS read at the edge that sets MON_VALID must show the edge before it (MONITORING only), got %h", value));
+      check(status[MASK_FAIL] === 1'b1, $sformatf("a flagged monitor run did not set MASK_FAIL, STATUS %h", status));
+      check_monitor("flagged run");
+
+      // WRITES THAT KEEP IT, AND THE CLEAR
+      write_reg(STATUS, 0);
+      read_status(status);
+      check(status[MASK_FAIL] === 1'b1, $sformatf("a STATUS write of 0 cleared MASK_FAIL, STATUS %h", status));
+      write_reg(STATUS, (32'h1 << ABORTED) | (32'h1 << REFUSED));
+      read_status(status);
+      check(status[MASK_FAIL] === 1'b1, $sformatf("writing 1 to ABORTED and REFUSED cleared MASK_FAIL, STATUS %h", status));
+      write_reg(CMD, 0);
+      write_reg(STATUS, 32'h1 << MASK_FAIL);
+      read_status(status);
+      check(status[MASK_FAIL] === 1'b0 && status[REFUSED] === 1'b1,
+            $sformatf("writing 1 to MASK_FAIL must clear it and keep REFUSED, STATUS %h", status));
+      write_reg(STATUS, 32'h1 << REFUSED);
+
+      // A RUN WITHOUT A FLAG DOES NOT SET IT
+      unflagged_monitor(0);
+
+      // SET AGAIN, SEEN FROM THE EDGE AFTER
+      timed_monitor(1, 0, "flagged run, STATUS read at the edge after the set", value, status);
+      check(value[MONITORING] === 1'b0 && value[MON_VALID] === 1'b1 && value[MASK_FAIL] === 1'b1,
+            $sformatf("STATUS read at the edge after the one that sets MON_VALID must show MON_VALID and MASK_FAIL, got %h", value));
+      check(status[MASK_FAIL] === 1'b1, $sformatf("a flagged monitor run did not set MASK_FAIL, STATUS %h", status));
+
+      // A RUN WITHOUT A FLAG KEEPS IT
+      unflagged_monitor(1);
+
+      // CLEAR SWEPT ACROSS THE SET'S EDGE
+      // The runs go from the earliest clear on, so the bit is set before each clear that
+      // comes before the set's edge.
+      outcomes = "";
+      for (int offset = -3; offset <= 3; offset++) begin
+        timed_monitor(offset, 1, $sformatf("clear at %0d", offset), value, status);
+        cleared[offset + 3] = (status[MASK_FAIL] === 1'b0);
+        outcomes = {outcomes, cleared[offset + 3] ? " clear" : " set"};
+        if (offset < 0)
+          check(!cleared[offset + 3], $sformatf("a clear %0d edges before the set's edge was not overridden, STATUS %h", -offset, status));
+        else if (offset == 0)
+          check(!cleared[offset + 3], $sformatf("a clear at the set's edge won, STATUS %h", status));
+        else
+          check(cleared[offset + 3], $sformatf("a clear %0d edges after the set's edge did not clear MASK_FAIL, STATUS %h", offset, status));
+      end
+      check(!cleared[3] && cleared[4],
+            $sformatf("MASK_FAIL must survive a clear at the set's edge and not one an edge later; after clears at -3 to 3 it was%s",
+                      outcomes));
+      note($sformatf("mask_fail: after clears at -3 to 3 MASK_FAIL was%s", outcomes));
+    endtask
+
   endclass
 
   bench_procedures bench = new;
@@ -2350,6 +2653,7 @@
             bench.fail($sformatf("AHB ERROR at %h: one-cycle ERROR response", request_address));
           bench.check(!$isunknown({ready_sample, resp_sample}), $sformatf("AHB %h: hreadyout or hresp unknown", request_address));
           @(posedge hclk);
+          if (cycle == 0) ahb_data_edge = $realtime;
           if (ready_sample === 1'b1) begin
             reply_outcome = (resp_sample === 1'b1) ? ERROR : OKAY;
             reply_data = data_sample;
@@ -2384,6 +2688,8 @@
     adc_ppm = 0.0;
     adc_period = dac_period;
     adc_shift_ns = 0.0;
+    hclk_origin = 1.7;
+    hclk_shift_ns = 0.0;
     dac_clk = 0;
     adc_clk = 0;
     hclk = 0;
@@ -2440,7 +2746,7 @@
     fork
       run_dac_clock();
       run_adc_clock();
-      run_clock(hclk, 20.0, 1.7);
+      run_hclk();
       run_clock(scan_clk_free, 40.0, 0.9);
       forever begin
         @(posedge scan_clk);
@@ -2477,6 +2783,7 @@
       "coef_swap":     bench.run_coef_swap();
       "commands":      bench.run_commands();
       "test_modes":    bench.run_test_modes();
+      "mask_fail":     bench.run_mask_fail();
       default:         bench.fail($sformatf("unknown run %s", test_name));
     endcase
     bench.finish_run();

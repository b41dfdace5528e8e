--- a/tb/ilama_dpd_tb_pkg.sv
+++ b/tb/ilama_dpd_tb_pkg.sv
@@ -26,6 +26,13 @@
   localparam logic [15:0] CAP0         = 16'hB800;
   localparam logic [15:0] CAP1         = 16'hC000;
 
+  // UNMAPPED RANGES
+  // First and last word of each range of haddr[15:0] that the map does not name
+  // (from release 2.1).
+  localparam int HOLES = 7;
+  localparam logic [15:0] HOLE_FIRST [HOLES] = '{16'h0034, 16'h0074, 16'h0094, 16'h00A4, 16'h00F4, 16'h0100, 16'hC800};
+  localparam logic [15:0] HOLE_LAST  [HOLES] = '{16'h003C, 16'h007C, 16'h009C, 16'h00BC, 16'h00FC, 16'h7FFC, 16'hFFFC};
+
   // STATUS BITS
   localparam int TX_ACTIVE   = 0;
   localparam int TX_DRAINED  = 1;
@@ -62,9 +69,41 @@
   localparam int TIMEOUT   = 2;
   localparam int ABANDONED = 3;
 
+  // PIPELINED TRANSFERS
+  typedef struct packed {
+    logic        write;
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [2:0]  size;
+    logic [1:0]  trans;
+  } bus_step_t;
+
+  typedef struct packed {
+    int          outcome;
+    int          waits;
+    logic [31:0] data;
+  } bus_reply_t;
+
   localparam int MAX_TAPS = 5;
   localparam int SAMPLES  = 4096;
 
+  function automatic bit unmapped(input logic [15:0] address);
+    for (int h = 0; h < HOLES; h++)
+      if (address >= HOLE_FIRST[h] && address <= HOLE_LAST[h] + 16'd3) return 1;
+    return 0;
+  endfunction
+
+  function automatic bus_step_t bus_step(input bit write, input logic [15:0] address, input logic [31:0] data = 32'h0,
+                                         input logic [1:0] trans = 2'b10, input logic [2:0] size = 3'b010);
+    bus_step_t step;
+    step.write = write;
+    step.address = address;
+    step.data = data;
+    step.size = size;
+    step.trans = trans;
+    return step;
+  endfunction
+
   function automatic longint saturate(input longint value, input int bits);
     longint top;
     top = longint'(1) <<< (bits - 1);
--- a/tb/ilama_dpd_tb.sv
+++ b/tb/ilama_dpd_tb.sv
@@ -207,13 +207,13 @@
   // AHB REQUESTS
   bit          request_valid;
   bit          request_done;
-  bit          request_write;
   bit          request_release;
-  logic [15:0] request_address;
-  logic [31:0] request_data;
-  logic [2:0]  request_size;
-  logic [31:0] reply_data;
-  int          reply_outcome;
+  bus_step_t   request_steps [$];
+  bus_reply_t  reply_steps [$];
+
+  // WORDS READ BEFORE AND AFTER UNMAPPED ACCESSES
+  bit          image_listed [logic [15:0]];
+  logic [31:0] image_value [logic [15:0]];
 
   // SET-UP
   int   config_loop_delay;
@@ -603,26 +603,44 @@
       haddr = 16'($urandom);
     endtask
 
-    // One single transfer. With release set, hresetn rises together with the address phase,
-    // which places the transfer in the first cycle after the reset.
-    task ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
-                                input logic [2:0] size, output logic [31:0] read_data, output int outcome,
-                                input bit release_reset = 0);
+    // Transfers in a pipeline: each address phase after the first is on the bus during the
+    // data phase before it. With release set, hresetn rises together with the first address
+    // phase, which places that transfer in the first cycle after the reset.
+    task ahb_pipeline(input bus_step_t steps [$], output bus_reply_t replies [$], input bit release_reset = 0);
       while (ahb_busy) @(posedge hclk);
       ahb_busy = 1;
-      request_write = write;
-      request_address = address;
-      request_data = data;
-      request_size = size;
+      request_steps = steps;
       request_release = release_reset;
       request_done = 0;
       request_valid = 1;
       wait (request_done);
-      read_data = reply_data;
-      outcome = reply_outcome;
+      replies = reply_steps;
       ahb_busy = 0;
     endtask
 
+    // One single transfer
+    task ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
+                                input logic [2:0] size, output logic [31:0] read_data, output int outcome,
+                                input bit release_reset = 0);
+      bus_step_t  steps [$];
+      bus_reply_t replies [$];
+      steps.push_back(bus_step(write, address, data, 2'b10, size));
+      ahb_pipeline(steps, replies, release_reset);
+      read_data = replies[0].data;
+      outcome = replies[0].outcome;
+    endtask
+
+    task ahb_pair(input bus_step_t first_step, input bus_step_t second_step, output bus_reply_t first_reply,
+                  output bus_reply_t second_reply);
+      bus_step_t  steps [$];
+      bus_reply_t replies [$];
+      steps.push_back(first_step);
+      steps.push_back(second_step);
+      ahb_pipeline(steps, replies);
+      first_reply = replies[0];
+      second_reply = replies[1];
+    endtask
+
     function string outcome_name(input int outcome);
       case (outcome)
         OKAY:      return "OKAY";
@@ -1993,7 +2011,6 @@
       int outcome;
       int previous_trained [MAX_TAPS];
       logic [15:0] read_only [$];
-      logic [15:0] unmapped [$];
       basic_setup(420);
 
       // SIZE, ALIGNMENT AND MAPPING
@@ -2020,16 +2037,6 @@
       expect_reg(LAG, 0, "LAG after a refused write");
       expect_reg(MASK_FLAGS, 0, "MASK_FLAGS after a refused write");
       expect_reg(CMD, 0, "CMD reads as 0");
-      unmapped = '{16'h0100, 16'h4000, 16'hC800, 16'hCFFC, 16'hD000, 16'hFFFC};
-      foreach (unmapped[i]) begin
-        logic [15:0] address;
-        address = unmapped[i];
-        ahb_transfer(1, address, 32'hDEAD_BEEF, 3'b010, unused, outcome);
-        check(outcome == OKAY && ahb_waits == 0, $sformatf("write to unmapped %h: %s with %0d wait states", address, outcome_name(outcome), ahb_waits));
-        ahb_transfer(0, address, 0, 3'b010, value, outcome);
-        check(outcome == OKAY && ahb_waits == 0 && value === 0,
-              $sformatf("read of unmapped %h: %s, %0d wait states, value %h", address, outcome_name(outcome), ahb_waits, value));
-      end
       ahb_transfer(0, LINK, 0, 3'b010, value, outcome);
       check(outcome == OKAY && ahb_waits == 0, $sformatf("LINK read: %s with %0d wait states", outcome_name(outcome), ahb_waits));
 
@@ -2497,6 +2504,266 @@
       note($sformatf("mask_fail: after clears at -3 to 3 MASK_FAIL was%s", outcomes));
     endtask
 
+    // RELEASE 2.1: UNMAPPED ADDRESSES
+    function logic [31:0] unmapped_data(input logic [15:0] address);
+      return {16'hA5C3, address};
+    endfunction
+
+    // Every named word below 0x0100, and in each buffer the words that the unmapped writes
+    // of the run name in haddr[10:2] (0 to 128, 256, 510 and 511), so that a decode that
+    // aliases an unmapped write shows.
+    function void list_image();
+      int words [$];
+      logic [15:0] offset;
+      image_listed.delete();
+      for (int address = 0; address < 'h100; address += 4)
+        if (!unmapped(16'(address))) image_listed[16'(address)] = 1;
+      for (int w = 0; w <= 128; w++) words.push_back(w);
+      words.push_back(256);
+      words.push_back(510);
+      words.push_back(511);
+      foreach (words[i]) begin
+        offset = 16'(4 * words[i]);
+        for (int bank = 0; bank < 4; bank++) image_listed[TEMPLATE + 16'(bank << 11) + offset] = 1;
+        image_listed[REF0 + offset] = 1;
+        image_listed[REF1 + offset] = 1;
+        image_listed[REF2 + offset] = 1;
+        image_listed[CAP0 + offset] = 1;
+        image_listed[CAP1 + offset] = 1;
+      end
+    endfunction
+
+    task read_image(input bit compare, input string when);
+      bus_step_t  steps [$];
+      bus_reply_t replies [$];
+      logic [15:0] address;
+      foreach (image_listed[listed]) steps.push_back(bus_step(0, listed));
+      ahb_pipeline(steps, replies);
+      foreach (steps[i]) begin
+        address = steps[i].address;
+        check(replies[i].outcome == OKAY && !$isunknown(replies[i].data),
+              $sformatf("image %s: read of %h gave %s and %h, expected OKAY", when, address, outcome_name(replies[i].outcome),
+                        replies[i].data));
+        if (!compare) image_value[address] = replies[i].data;
+        else check(replies[i].data === image_value[address],
+                   $sformatf("image %s: %h reads %h, before them %h", when, address, replies[i].data, image_value[address]));
+      end
+    endtask
+
+    // IDLE and BUSY get a zero-wait OKAY wherever they point. Otherwise an unmapped word
+    // answers with the two-cycle ERROR, and a named one with OKAY and, for a read of a word
+    // in the image, its value.
+    function void expect_reply(input bus_reply_t reply, input bus_step_t step, input string what);
+      string access;
+      access = $sformatf("%s, %s %h", what, step.write ? "write to" : "read of", step.address);
+      if (step.trans[1] == 1'b0)
+        check(reply.outcome == OKAY && reply.waits == 0,
+              $sformatf("%s: %s, expected a zero-wait OKAY, got %s after %0d wait states", access,
+                        step.trans[0] ? "BUSY" : "IDLE", outcome_name(reply.outcome), reply.waits));
+      else if (unmapped(step.address))
+        check(reply.outcome == ERROR && reply.waits == 1,
+              $sformatf("%s: unmapped, expected the two-cycle ERROR, got %s after %0d wait states", access,
+                        outcome_name(reply.outcome), reply.waits));
+      else if (step.write || !image_value.exists(step.address))
+        check(reply.outcome == OKAY, $sformatf("%s: expected OKAY, got %s", access, outcome_name(reply.outcome)));
+      else
+        check(reply.outcome == OKAY && reply.data === image_value[step.address],
+              $sformatf("%s: expected OKAY and %h, got %s and %h", access, image_value[step.address],
+                        outcome_name(reply.outcome), reply.data));
+    endfunction
+
+    function void expect_pair(input bus_step_t first_step, input bus_step_t second_step, input bus_reply_t first_reply,
+                              input bus_reply_t second_reply, input string what);
+      expect_reply(first_reply, first_step, what);
+      expect_reply(second_reply, second_step, $sformatf("%s, next in the pipeline", what));
+    endfunction
+
+    // SEQ for the next word of an incrementing burst, NONSEQ where it would cross 1 KB
+    function logic [1:0] burst_trans(input logic [15:0] address);
+      return (address[9:0] == 10'd0) ? 2'b10 : 2'b11;
+    endfunction
+
+    // Both edges of a hole, read and written, each in a pipeline with the word beside it. The
+    // word after the last hole is CTRL, because the address wraps.
+    task check_hole(input int h);
+      bus_step_t   below;
+      bus_step_t   above;
+      bus_step_t   first_read;
+      bus_step_t   last_read;
+      bus_step_t   after_last;
+      bus_step_t   first_write;
+      bus_step_t   last_write;
+      bus_reply_t  reply [2];
+      string       what;
+      what = $sformatf("hole %h-%h", HOLE_FIRST[h], HOLE_LAST[h] + 16'd3);
+      below = bus_step(0, HOLE_FIRST[h] - 16'd4);
+      above = bus_step(0, HOLE_LAST[h] + 16'd4);
+      first_read = bus_step(0, HOLE_FIRST[h], 0, burst_trans(HOLE_FIRST[h]));
+      last_read = bus_step(0, HOLE_LAST[h]);
+      after_last = bus_step(0, above.address, 0, burst_trans(above.address));
+      first_write = bus_step(1, HOLE_FIRST[h], unmapped_data(HOLE_FIRST[h]));
+      last_write = bus_step(1, HOLE_LAST[h], unmapped_data(HOLE_LAST[h]));
+
+      // READS ACROSS BOTH EDGES
+      ahb_pair(below, first_read, reply[0], reply[1]);
+      expect_pair(below, first_read, reply[0], reply[1], what);
+      ahb_pair(last_read, after_last, reply[0], reply[1]);
+      expect_pair(last_read, after_last, reply[0], reply[1], what);
+
+      // WRITES, EACH FOLLOWED BY A READ OF THE WORD BESIDE IT
+      ahb_pair(first_write, below, reply[0], reply[1]);
+      expect_pair(first_write, below, reply[0], reply[1], what);
+      ahb_pair(last_write, above, reply[0], reply[1]);
+      expect_pair(last_write, above, reply[0], reply[1], what);
+
+      // TWO ERRORS IN A ROW
+      ahb_pair(last_read, first_write, reply[0], reply[1]);
+      expect_pair(last_read, first_write, reply[0], reply[1], what);
+    endtask
+
+    task run_unmapped();
+      bit ok;
+      logic [31:0] status;
+      logic [31:0] value;
+      logic [31:0] unused;
+      int outcome;
+      bus_step_t  steps [$];
+      bus_reply_t replies [$];
+      logic [15:0] probes [$];
+      logic [15:0] previous;
+      real reset_start;
+      longint errors_before;
+      basic_setup(420);
+
+      // QUIET STATE WITH A RECORD IN THE BUFFERS
+      start_transmit();
+      record_once(560, 55, 0, ok);
+      stop_transmit();
+      read_status(status);
+      check(status[TX_ACTIVE] === 1'b0 && status[TX_DRAINED] === 1'b1 && status[ARMED] === 1'b0 && status[RECORDING] === 1'b0
+            && status[TRAINING] === 1'b0 && status[MONITORING] === 1'b0 && status[REC_VALID] === 1'b1,
+            $sformatf("unmapped: the block must be quiet with a record in its buffers, STATUS %h", status));
+      list_image();
+      read_image(0, "before the unmapped accesses");
+      errors_before = ahb_errors_seen;
+
+      // EDGES OF EVERY HOLE
+      for (int h = 0; h < HOLES; h++) check_hole(h);
+
+      // READ-WRITE NEIGHBOURS
+      // COEF_SW[4] reads as zero below five taps, and BIN_COEF[0] takes the write that
+      // follows an ERROR.
+      steps.delete();
+      steps.push_back(bus_step(1, COEF_SW + 16'd16, 32'h0000_0123));
+      steps.push_back(bus_step(1, HOLE_FIRST[0], unmapped_data(HOLE_FIRST[0]), 2'b11));
+      steps.push_back(bus_step(1, HOLE_LAST[0], unmapped_data(HOLE_LAST[0])));
+      steps.push_back(bus_step(1, BIN_COEF, 32'h0000_1357, 2'b11));
+      ahb_pipeline(steps, replies);
+      foreach (steps[i]) expect_reply(replies[i], steps[i], "read-write neighbours");
+      expect_reg(COEF_SW + 16'd16, (ntaps == 5) ? 32'h0000_0123 : 32'h0, "COEF_SW[4] written before an unmapped write");
+      expect_reg(BIN_COEF, 32'h0000_1357, "BIN_COEF[0] written after an unmapped write");
+      write_reg(COEF_SW + 16'd16, image_value[COEF_SW + 16'd16]);
+      write_reg(BIN_COEF, image_value[BIN_COEF]);
+
+      // EVERY WORD BELOW 0x0200
+      steps.delete();
+      for (int address = 0; address < 'h200; address += 4)
+        steps.push_back(bus_step(0, 16'(address), 0, burst_trans(16'(address))));
+      ahb_pipeline(steps, replies);
+      foreach (steps[i]) expect_reply(replies[i], steps[i], "read sweep");
+      steps.delete();
+      previous = 16'hFFFF;
+      for (int address = 0; address < 'h200; address += 4) begin
+        if (!unmapped(16'(address))) continue;
+        steps.push_back(bus_step(1, 16'(address), unmapped_data(16'(address)), (16'(address) == previous + 16'd4) ? 2'b11 : 2'b10));
+        previous = 16'(address);
+      end
+      ahb_pipeline(steps, replies);
+      foreach (steps[i]) expect_reply(replies[i], steps[i], "write sweep");
+
+      // ONE ADDRESS BIT AT A TIME, AND BUFFER WORDS WITH THE LOW BITS OF A HOLE
+      probes = '{16'h0200, 16'h0400, 16'h0800, 16'h1000, 16'h2000, 16'h4000, 16'h7FF8, 16'hCFFC, 16'hD000, 16'hE000,
+                 16'h8034, 16'h98F4, 16'hA0BC, 16'hB03C, 16'hC0FC, 16'hC7FC};
+      steps.delete();
+      foreach (probes[i]) begin
+        steps.push_back(bus_step(0, probes[i]));
+        if (unmapped(probes[i])) steps.push_back(bus_step(1, probes[i], unmapped_data(probes[i])));
+      end
+      ahb_pipeline(steps, replies);
+      foreach (steps[i]) expect_reply(replies[i], steps[i], "address probes");
+
+      // NAMED SLOTS THAT READ AS ZERO
+      for (int k = ntaps; k < MAX_TAPS; k++) begin
+        expect_reg(COEF_SW + 16'(4 * k), 0, $sformatf("COEF_SW[%0d] at or above the tap count", k));
+        expect_reg(COEF_ACTIVE + 16'(4 * k), 0, $sformatf("COEF_ACTIVE[%0d] at or above the tap count", k));
+        expect_reg(COEF_TRAINED + 16'(4 * k), 0, $sformatf("COEF_TRAINED[%0d] at or above the tap count", k));
+      end
+
+      // IDLE AND BUSY AT BOTH EDGES, THEN BADLY FORMED TRANSFERS
+      steps.delete();
+      for (int h = 0; h < HOLES; h++) begin
+        steps.push_back(bus_step(h % 2, HOLE_FIRST[h], unmapped_data(HOLE_FIRST[h]), 2'b00));
+        steps.push_back(bus_step(h % 2, HOLE_LAST[h], unmapped_data(HOLE_LAST[h]), 2'b01));
+      end
+      steps.push_back(bus_step(0, HOLE_FIRST[0] + 16'd1));
+      steps.push_back(bus_step(1, HOLE_LAST[6], 32'hFF, 2'b10, 3'b000));
+      ahb_pipeline(steps, replies);
+      foreach (steps[i]) expect_reply(replies[i], steps[i], "IDLE, BUSY and badly formed");
+
+      // NOTHING CHANGED
+      read_image(1, "after the unmapped accesses");
+      note($sformatf("unmapped: %0d ERROR responses, %0d words read back, STATUS %h before them", ahb_errors_seen - errors_before,
+                     image_value.num(), image_value[STATUS]));
+
+      // FIRST CYCLE AFTER HRESETN
+      assert_hreset();
+      ahb_transfer(0, LINK, 0, 3'b010, value, outcome, 1);
+      check(outcome == OKAY && ahb_waits == 0 && value[31:1] === 31'd0,
+            $sformatf("LINK read in the first cycle after hresetn: %s after %0d wait states, value %h", outcome_name(outcome),
+                      ahb_waits, value));
+      assert_hreset();
+      ahb_transfer(0, HOLE_FIRST[4], 0, 3'b010, value, outcome, 1);
+      check(outcome == ERROR && ahb_waits == 1,
+            $sformatf("unmapped read of %h in the first cycle after hresetn: %s after %0d wait states, expected the two-cycle ERROR",
+                      HOLE_FIRST[4], outcome_name(outcome), ahb_waits));
+      assert_hreset();
+      ahb_transfer(1, HOLE_LAST[5], unmapped_data(HOLE_LAST[5]), 3'b010, unused, outcome, 1);
+      check(outcome == ERROR && ahb_waits == 1,
+            $sformatf("unmapped write to %h in the first cycle after hresetn: %s after %0d wait states, expected the two-cycle ERROR",
+                      HOLE_LAST[5], outcome_name(outcome), ahb_waits));
+      expect_config("after the unmapped accesses behind hresetn");
+
+      // DAC_CLK DOMAIN IN RESET
+      @(posedge dac_clk);
+      #2;
+      dac_rst_n = 0;
+      reset_start = $realtime;
+      after_dac_reset();
+      hclk_cycles(4);
+      steps.delete();
+      steps.push_back(bus_step(0, HOLE_FIRST[2]));
+      steps.push_back(bus_step(0, LINK));
+      steps.push_back(bus_step(1, HOLE_LAST[3], unmapped_data(HOLE_LAST[3])));
+      steps.push_back(bus_step(1, HOLE_FIRST[6], unmapped_data(HOLE_FIRST[6])));
+      ahb_pipeline(steps, replies);
+      expect_reply(replies[0], steps[0], "dac_rst_n low");
+      check(replies[1].outcome == OKAY && replies[1].waits == 0 && replies[1].data === 32'h1,
+            $sformatf("dac_rst_n low: LINK read after an ERROR gave %s after %0d wait states and %h, expected a zero-wait 1",
+                      outcome_name(replies[1].outcome), replies[1].waits, replies[1].data));
+      expect_reply(replies[2], steps[2], "dac_rst_n low");
+      expect_reply(replies[3], steps[3], "dac_rst_n low");
+      ahb_transfer(0, STATUS, 0, 3'b010, value, outcome);
+      check(outcome == ERROR, $sformatf("dac_rst_n low: STATUS read gave %s, expected ERROR", outcome_name(outcome)));
+      if ($realtime < reset_start + 160.0) #(reset_start + 160.0 - $realtime);
+      dac_rst_n = 1;
+      wait_link_clear();
+      ahb_transfer(0, HOLE_LAST[1], 0, 3'b010, value, outcome);
+      check(outcome == ERROR && ahb_waits == 1,
+            $sformatf("unmapped read of %h after dac_rst_n: %s after %0d wait states, expected the two-cycle ERROR", HOLE_LAST[1],
+                      outcome_name(outcome), ahb_waits));
+      expect_reg(STATUS, 32'h2, "STATUS after dac_rst_n");
+    endtask
+
   endclass
 
   bench_procedures bench = new;
@@ -2605,20 +2872,24 @@
     logic [31:0] data_sample;
     bit   taken;
     bit   error_first;
+    bus_step_t  step;
+    bus_step_t  next_step;
+    bus_reply_t reply;
     request_valid = 0;
     request_done = 0;
     forever begin
       wait (request_valid);
       request_valid = 0;
-      reply_data = 'x;
+      reply_steps.delete();
       @(posedge hclk);
       #2;
       if (request_release) hresetn = 1;
+      step = request_steps[0];
       hsel = 1;
-      haddr = request_address;
-      htrans = 2'b10;
-      hwrite = request_write;
-      hsize = request_size;
+      haddr = step.address;
+      htrans = step.trans;
+      hwrite = step.write;
+      hsize = step.size;
 
       // ADDRESS PHASE
       taken = 0;
@@ -2628,44 +2899,65 @@
         @(posedge hclk);
         if (ready_sample === 1'b1 && hresetn === 1'b1) taken = 1;
       end
-      #2;
-      bench.ahb_idle();
-      hwdata = request_write ? request_data : 32'($urandom);
-      reply_outcome = TIMEOUT;
-
-      // DATA PHASE
-      if (taken) begin
-        ahb_data_phase = 1;
-        ahb_waits = 0;
-        error_first = 0;
-        for (int cycle = 0; cycle < 200; cycle++) begin
-          @(negedge hclk);
-          ready_sample = hreadyout;
-          resp_sample = hresp;
-          data_sample = hrdata;
-          if (hresetn !== 1'b1) begin
-            reply_outcome = ABANDONED;
-            break;
-          end
-          if (error_first) bench.check(resp_sample === 1'b1 && ready_sample === 1'b1,
-                                 $sformatf("AHB ERROR at %h: second cycle must have hresp and hreadyout high", request_address));
-          if (resp_sample === 1'b1 && ready_sample === 1'b1 && !error_first)
-            bench.fail($sformatf("AHB ERROR at %h: one-cycle ERROR response", request_address));
-          bench.check(!$isunknown({ready_sample, resp_sample}), $sformatf("AHB %h: hreadyout or hresp unknown", request_address));
-          @(posedge hclk);
-          if (cycle == 0) ahb_data_edge = $realtime;
-          if (ready_sample === 1'b1) begin
-            reply_outcome = (resp_sample === 1'b1) ? ERROR : OKAY;
-            reply_data = data_sample;
-            break;
+
+      // DATA PHASES
+      foreach (request_steps[i]) begin
+        step = request_steps[i];
+        #2;
+        if (taken && i + 1 < request_steps.size()) begin
+          next_step = request_steps[i + 1];
+          hsel = 1;
+          haddr = next_step.address;
+          htrans = next_step.trans;
+          hwrite = next_step.write;
+          hsize = next_step.size;
+        end else begin
+          bench.ahb_idle();
+        end
+        hwdata = step.write ? step.data : 32'($urandom);
+        reply.outcome = TIMEOUT;
+        reply.waits = 0;
+        reply.data = 'x;
+        if (taken) begin
+          ahb_data_phase = 1;
+          ahb_waits = 0;
+          error_first = 0;
+          for (int cycle = 0; cycle < 200; cycle++) begin
+            @(negedge hclk);
+            ready_sample = hreadyout;
+            resp_sample = hresp;
+            data_sample = hrdata;
+            if (hresetn !== 1'b1) begin
+              reply.outcome = ABANDONED;
+              break;
+            end
+            if (error_first) bench.check(resp_sample === 1'b1 && ready_sample === 1'b1,
+                                   $sformatf("AHB ERROR at %h: second cycle must have hresp and hreadyout high", step.address));
+            if (resp_sample === 1'b1 && ready_sample === 1'b1 && !error_first)
+              bench.fail($sformatf("AHB ERROR at %h: one-cycle ERROR response", step.address));
+            bench.check(!$isunknown({ready_sample, resp_sample}), $sformatf("AHB %h: hreadyout or hresp unknown", step.address));
+            @(posedge hclk);
+            if (i == 0 && cycle == 0) ahb_data_edge = $realtime;
+            if (ready_sample === 1'b1) begin
+              reply.outcome = (resp_sample === 1'b1) ? ERROR : OKAY;
+              reply.data = data_sample;
+              break;
+            end
+            error_first = (resp_sample === 1'b1);
+            ahb_waits++;
           end
-          error_first = (resp_sample === 1'b1);
-          ahb_waits++;
+          reply.waits = ahb_waits;
         end
+        if (reply.outcome == ERROR) ahb_errors_seen++;
+        reply_steps.push_back(reply);
+
+        // The next address phase is taken at the edge that ends this data phase.
+        taken = (reply.outcome == OKAY || reply.outcome == ERROR);
+      end
+      if (ahb_data_phase) begin
         #2;
         ahb_data_phase = 0;
       end
-      if (reply_outcome == ERROR) ahb_errors_seen++;
       request_done = 1;
     end
   end
@@ -2784,6 +3076,7 @@
       "commands":      bench.run_commands();
       "test_modes":    bench.run_test_modes();
       "mask_fail":     bench.run_mask_fail();
+      "unmapped":      bench.run_unmapped();
       default:         bench.fail($sformatf("unknown run %s", test_name));
     endcase
     bench.finish_run();

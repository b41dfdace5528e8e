// Self-checking top-level testbench of ilama_dpd.
`timescale 1ns/1ps

module ilama_dpd_tb;
  import ilama_dpd_tb_pkg::*;

  // PORTS
  logic        dac_clk;
  logic        adc_clk;
  logic        hclk;
  logic        scan_clk;
  logic        scan_clk_free;
  bit          scan_hold;
  logic        dac_rst_n;
  logic        adc_rst_n;
  logic        hresetn;
  logic        chip_valid;
  logic        chip_ready;
  logic [7:0]  chip_data;
  logic        chip_set;
  logic        chip_pre;
  logic        chip_last;
  logic [79:0] dac_data;
  logic [63:0] adc_data;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        test_mode;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  // Single slave on the bus, so the bus ready is the slave's own.
  assign hready = hreadyout;

  ilama_dpd dut (.*);

  // RUN CONTROL
  string  test_name;
  int     seed;
  int     failures;
  int     checks;
  int     printed_failures;
  int     ntaps;
  real    dac_period;
  real    watchdog_us;

  // CLOCKS
  real    dac_origin;
  longint dac_edge;                // index of the last dac_clk rising edge
  real    adc_period;
  real    adc_ppm;
  real    adc_shift_ns;            // added once to the next adc_clk period
  real    adc_last_edge;
  real    adc_next_edge;
  longint adc_edge;
  real    adc_edge_time [65536];
  real    hclk_origin;
  real    hclk_shift_ns;           // added once to the next hclk low phase

  // The adc_clk reset synchronizer takes the first two edges that sample adc_rst_n high.
  localparam int ADC_RELEASE_EDGE = 2;   // first edge of the released domain, counted from 0

  localparam real HCLK_PERIOD = 20.0;

  task automatic run_dac_clock();
    longint index;
    index = 0;
    #(dac_origin);
    forever begin
      dac_edge = index;
      dac_clk = 1;
      #(dac_origin + (real'(index) + 0.5) * dac_period - $realtime);
      dac_clk = 0;
      index++;
      #(dac_origin + real'(index) * dac_period - $realtime);
    end
  endtask

  task automatic run_adc_clock();
    adc_next_edge = dac_origin + 1.3;
    forever begin
      #(adc_next_edge - $realtime);
      adc_edge++;
      adc_last_edge = adc_next_edge;
      adc_edge_time[ring(adc_edge)] = adc_last_edge;
      adc_clk = 1;
      adc_next_edge = adc_last_edge + adc_period + adc_shift_ns;
      adc_shift_ns = 0.0;
      #(adc_last_edge + adc_period / 2.0 - $realtime);
      adc_clk = 0;
    end
  endtask

  task automatic run_hclk();
    longint index;
    index = 0;
    #(hclk_origin);
    forever begin
      hclk = 1;
      #(hclk_origin + (real'(index) + 0.5) * HCLK_PERIOD - $realtime);
      hclk = 0;
      hclk_origin += hclk_shift_ns;
      hclk_shift_ns = 0.0;
      index++;
      #(hclk_origin + real'(index) * HCLK_PERIOD - $realtime);
    end
  endtask

  task automatic run_clock(ref logic clock, input real period, input real origin);
    longint index;
    index = 0;
    #(origin);
    forever begin
      clock = 1;
      #(origin + (real'(index) + 0.5) * period - $realtime);
      clock = 0;
      index++;
      #(origin + real'(index) * period - $realtime);
    end
  endtask

  // LOOPBACK MODEL
  logic [79:0] dac_history [65536];
  logic [63:0] adc_history [65536];
  bit          loop_enable;
  int          loop_delay_samples;     // D
  int          loop_phase_eighths;     // fractional delay in eighths of a sample
  int          loop_gain_num;
  int          loop_gain_den;
  bit          adc_hold;               // adc_data held by the run, not by the loop

  // CHIP DRIVER
  typedef struct packed {
    logic       valid;
    logic       set;
    logic       pre;
    logic       last;
    logic [7:0] data;
  } beat_t;

  beat_t  beat_queue [$];
  logic   ready_at_edge;
  longint chip_offered_cycles;     // chip_valid high with transmit enabled
  longint chips_accepted;
  bit     count_throughput;
  bit     tx_enabled;

  // TEMPLATES
  logic [19:0] template_shadow [512];
  int          pulse_shape [2][8];

  // TRANSMIT MODEL
  localparam int PIPE = 64;
  logic [79:0] expect_word [PIPE][2];
  longint      expect_edge [PIPE];
  bit          expect_ambiguous [PIPE];
  longint      expect_packet [PIPE];
  int          expect_clamped [PIPE];
  bit          model_on;
  logic [1:0]  model_chips [3];       // c[n-3], c[n-2], c[n-1]
  int          model_x_prev [8];
  bit          model_set;
  bit          model_first;
  longint      last_ready_edge;
  longint      packet_count;
  int          coef_active [MAX_TAPS];
  bit          pend_valid;
  int          pend_coef [MAX_TAPS];
  bit          event_open;
  bit          event_confirmed;
  int          event_coef [MAX_TAPS];
  bit          hypothesis_open;
  int          hypothesis_choice;
  longint      hypothesis_packet;
  int          hypothesis_set [2][MAX_TAPS];
  longint      dac_mismatches;
  longint      words_checked;
  longint      words_clamped;
  bit          watch_clamping;
  logic [79:0] bus_before [2];
  longint      latency_start;
  int          latency_max;
  int          latency_min;
  int          latency_count;
  bit          record_arm_seen;
  longint      record_start_edge;
  bit          swap_check_on;
  bit          measure_latency;
  longint      last_accept_edge;
  longint      first_packet_after_confirm;

  // AHB MASTER
  bit     ahb_busy;
  bit     ahb_data_phase;
  int     ahb_waits;
  real    ahb_data_edge;           // hclk edge that ends the first data-phase cycle
  longint ahb_errors_seen;

  // AHB REQUESTS
  bit          request_valid;
  bit          request_done;
  bit          request_release;
  bus_step_t   request_steps [$];
  bus_reply_t  reply_steps [$];

  // WORDS READ BEFORE AND AFTER UNMAPPED ACCESSES
  bit          image_listed [logic [15:0]];
  logic [31:0] image_value [logic [15:0]];

  // SET-UP
  int   config_loop_delay;
  int   config_mu;
  int   config_shift;
  int   config_passes;
  int   config_gain;
  int   bin_coef [4];
  logic [31:0] bin_limit [4];

  // RECORD, REFERENCE AND TRAINING
  int     ref_sample [SAMPLES];
  int     cap_sample [SAMPLES];
  longint cap_start_adc;
  real    lag_true;
  int     expect_lag;
  int     expect_f8;
  bit     expect_edge_flag;
  longint expect_energy [8];
  int     expect_trained [MAX_TAPS];
  logic [31:0] expect_power [4];
  logic [3:0]  expect_flags;

  bit stream_on;

  // TEST MODES
  bit     count_steps;
  int     dac_changes;
  int     scan_steps;

  // History buffers are rings indexed by the low bits of an edge count.
  function automatic int ring(input longint index);
    return int'(index & 64'hFFFF);
  endfunction

  // BENCH PROCEDURES
  // The procedures live in one class because the simulator would otherwise inline every
  // task at every call, which makes the build take most of an hour.
  class bench_procedures;

    function void fail(input string message);
      failures++;
      printed_failures++;
      if (printed_failures <= 60) $display("%t CHECK FAILED: %s", $realtime, message);
      if (printed_failures == 60) $display("%t further failures are counted but not printed", $realtime);
    endfunction

    function void check(input bit condition, input string message);
      checks++;
      if (!condition) fail(message);
    endfunction

    function void note(input string message);
      $display("%t %s", $realtime, message);
    endfunction

    task dac_cycles(input int count);
      repeat (count) @(posedge dac_clk);
    endtask

    task hclk_cycles(input int count);
      repeat (count) @(posedge hclk);
    endtask

    function int dac_sample(input longint index);
      logic [79:0] word;
      longint      edge_index;
      edge_index = index >>> 3;
      if (index < 0 || edge_index > dac_edge || edge_index < dac_edge - 60000) return 0;
      word = dac_history[ring(edge_index)];
      if ($isunknown(word)) return 0;
      return lane_sample({10'b0, word[10 * (index & 7) +: 10]}, 0);
    endfunction

    function logic [63:0] loopback_word(input real sample_edge);
      logic [63:0] word;
      real         position;
      longint      eighths;
      longint      index;
      longint      fraction;
      longint      value;
      longint      code;
      for (int s = 0; s < 8; s++) begin
        position = (sample_edge + s * adc_period / 8.0 - dac_origin) / (dac_period / 8.0);
        eighths = longint'($floor(position * 8.0 + 0.5)) - 8 * loop_delay_samples - loop_phase_eighths;
        index = eighths >>> 3;
        fraction = eighths & 7;
        value = 8 * dac_sample(index) + fraction * (dac_sample(index + 1) - dac_sample(index));
        code = saturate(floor_div(2 * value * loop_gain_num + 32 * loop_gain_den, 64 * loop_gain_den), 8);
        word[8 * s +: 8] = code[7:0];
      end
      return word;
    endfunction

    function logic [7:0] random_chips(input int density);
      logic [7:0] chips;
      for (int i = 0; i < 4; i++) begin
        if (($urandom % 100) < density) chips[2 * i +: 2] = ($urandom % 2) ? 2'b01 : 2'b11;
        else chips[2 * i +: 2] = (($urandom % 8) == 0) ? 2'b10 : 2'b00;
      end
      return chips;
    endfunction

    function bit has_pulse(input logic [7:0] chips);
      for (int i = 0; i < 4; i++) if (chips[2 * i] == 1'b1) return 1;
      return 0;
    endfunction

    function beat_t make_beat(input logic [7:0] chips, input bit set, input bit pre, input bit last);
      beat_t beat;
      beat.valid = 1;
      beat.set = set;
      beat.pre = pre;
      beat.last = last;
      beat.data = chips;
      return beat;
    endfunction

    // Every packet starts with a chip and ends with four blank beats, so that the bus is
    // quiet for two words before each packet's first sample and the latency can be read off it.
    task queue_packet(input int beats, input bit set, input bit pre, input int density);
      logic [7:0] chips;
      for (int m = 0; m < beats; m++) begin
        chips = random_chips(density);
        if (m == 0) chips[1:0] = ($urandom % 2) ? 2'b01 : 2'b11;
        else if (!has_pulse(chips)) chips[2 * ($urandom % 4) +: 2] = ($urandom % 2) ? 2'b01 : 2'b11;
        if (m >= beats - 4) chips = 8'h00;
        beat_queue.push_back(make_beat(chips, set, pre, m == beats - 1));
      end
    endtask

    task queue_gap(input int cycles, input bit toggle_set);
      beat_t idle;
      for (int i = 0; i < cycles; i++) begin
        idle = '0;
        idle.set = toggle_set ? 1'($urandom) : 1'b0;
        idle.data = 8'($urandom);
        beat_queue.push_back(idle);
      end
    endtask

    task wait_queue_empty(input int limit_cycles);
      int waited;
      waited = 0;
      while (beat_queue.size() > 0 && waited < limit_cycles) begin
        @(posedge dac_clk);
        waited++;
      end
      check(beat_queue.size() == 0, $sformatf("chip port: %0d beats still queued after %0d cycles", beat_queue.size(), limit_cycles));
      beat_queue.delete();
    endtask

    function logic [19:0] template_word(input int set, input int window, input int amplitude);
      logic [1:0] code;
      longint     sample [2];
      logic [19:0] word;
      for (int j = 0; j < 4; j++) begin
        code = window[2 * j +: 2];
        if (code == 2'b10) return {10'h2D3, 10'h12C};
      end
      for (int half = 0; half < 2; half++) begin
        sample[half] = 0;
        for (int j = 0; j < 4; j++) sample[half] += chip_value(window[2 * j +: 2]) * pulse_shape[set][2 * j + half];
        sample[half] = saturate((sample[half] * amplitude) / 512, 10);
      end
      word[9:0] = sample[0][9:0];
      word[19:10] = sample[1][9:0];
      return word;
    endfunction

    task set_pulse_shapes();
      int shape0 [8] = '{60, 130, 250, 200, 150, 90, 40, 20};
      int shape1 [8] = '{-40, 90, 230, 180, 20, -110, -60, -20};
      for (int i = 0; i < 8; i++) begin
        pulse_shape[0][i] = shape0[i];
        pulse_shape[1][i] = shape1[i];
      end
    endtask

    function void identity(output int coef [MAX_TAPS]);
      for (int k = 0; k < MAX_TAPS; k++) coef[k] = (k == 0) ? 1024 : 0;
    endfunction

    function void model_reset();
      for (int i = 0; i < PIPE; i++) expect_edge[i] = -1;
      for (int i = 0; i < 3; i++) model_chips[i] = 2'b00;
      for (int i = 0; i < 8; i++) model_x_prev[i] = 0;
      model_set = 0;
      model_first = 1;
      last_ready_edge = -100;
      identity(coef_active);
      pend_valid = 0;
      event_open = 0;
      event_confirmed = 0;
      hypothesis_open = 0;
      hypothesis_choice = -1;
      record_arm_seen = 0;
      latency_start = -1;
    endfunction

    function logic [79:0] fir_word(input int x_prev [8], input int x_cur [8], input int coef [MAX_TAPS], output int clamped);
      logic [79:0] word;
      longint      sum;
      longint      sample;
      longint      rounded;
      clamped = 0;
      for (int l = 0; l < 8; l++) begin
        sum = 0;
        for (int k = 0; k < ntaps; k++) begin
          sample = (l - k >= 0) ? x_cur[l - k] : x_prev[8 + l - k];
          sum += longint'(coef[k]) * sample;
        end
        rounded = (sum + 512) >>> 10;
        if (rounded > 511 || rounded < -512) clamped++;
        word[10 * l +: 10] = 10'(saturate(rounded, 10));
      end
      return word;
    endfunction

    // A packet that starts while a command may or may not have landed carries two candidate
    // sets; its first differing word decides which one the design took.
    function void packet_start();
      packet_count++;
      if (hypothesis_open && event_confirmed) begin
        coef_active = hypothesis_set[1];
        hypothesis_open = 0;
        event_open = 0;
        pend_valid = 0;
        return;
      end
      if (hypothesis_open) begin
        hypothesis_packet = packet_count;
        hypothesis_choice = -1;
        return;
      end
      if (event_open) begin
        hypothesis_open = 1;
        hypothesis_packet = packet_count;
        hypothesis_choice = -1;
        if (pend_valid) hypothesis_set[0] = pend_coef;
        else hypothesis_set[0] = coef_active;
        hypothesis_set[1] = event_coef;
        pend_valid = 0;
      end else if (pend_valid) begin
        coef_active = pend_coef;
        pend_valid = 0;
      end
    endfunction

    function void hypothesis_resolve(input int choice);
      hypothesis_choice = choice;
      hypothesis_open = 0;
      coef_active = hypothesis_set[choice];
      if (choice == 1) begin
        event_open = 0;
      end else if (event_confirmed) begin
        pend_valid = 1;
        pend_coef = event_coef;
        event_open = 0;
      end
    endfunction

    function void open_event(input int coef [MAX_TAPS]);
      event_open = 1;
      event_confirmed = 0;
      event_coef = coef;
    endfunction

    function void confirm_event();
      if (!event_open) return;
      if (hypothesis_open) begin
        event_confirmed = 1;
      end else begin
        pend_valid = 1;
        pend_coef = event_coef;
        event_open = 0;
      end
    endfunction

    task model_enter(input longint edge_index, input bit enter, input bit accepted, input beat_t beat);
      logic [1:0]  window_chips [7];
      int          x_cur [8];
      int          set0 [MAX_TAPS];
      int          set1 [MAX_TAPS];
      int          slot;
      int          clamped;
      int          unused;
      logic [8:0]  window;
      slot = int'((edge_index + 8) % PIPE);
      expect_edge[slot] = edge_index + 8;
      expect_ambiguous[slot] = 0;
      expect_clamped[slot] = 0;
      if (!enter) begin
        expect_word[slot][0] = '0;
        expect_word[slot][1] = '0;
        return;
      end
      if (accepted) begin
        if (model_first) packet_start();
        model_first = beat.last;
        model_set = beat.set;
      end
      for (int i = 0; i < 3; i++) window_chips[i] = model_chips[i];
      for (int i = 0; i < 4; i++) window_chips[3 + i] = accepted ? chip_window_code(beat.data[2 * i +: 2]) : 2'b00;
      for (int i = 0; i < 4; i++) begin
        window = {model_set, window_chips[i], window_chips[i + 1], window_chips[i + 2], window_chips[i + 3]};
        x_cur[2 * i] = lane_sample(template_shadow[window], 0);
        x_cur[2 * i + 1] = lane_sample(template_shadow[window], 1);
      end
      if (hypothesis_open) begin
        set0 = hypothesis_set[0];
        set1 = hypothesis_set[1];
        expect_ambiguous[slot] = 1;
        expect_packet[slot] = hypothesis_packet;
      end else begin
        set0 = coef_active;
        set1 = coef_active;
      end
      expect_word[slot][0] = fir_word(model_x_prev, x_cur, set0, clamped);
      expect_word[slot][1] = fir_word(model_x_prev, x_cur, set1, unused);
      expect_clamped[slot] = clamped;
      for (int i = 0; i < 3; i++) model_chips[i] = window_chips[4 + i];
      model_x_prev = x_cur;
    endtask

    task model_output(input longint edge_index, input logic [79:0] bus);
      int   slot;
      logic [79:0] expected;
      bit   match0;
      bit   match1;
      slot = int'(edge_index % PIPE);
      if (expect_edge[slot] != edge_index) begin
        expected = '0;
      end else if (expect_ambiguous[slot] && (hypothesis_choice < 0 || expect_packet[slot] != hypothesis_packet)) begin
        match0 = (bus === expect_word[slot][0]);
        match1 = (bus === expect_word[slot][1]);
        words_checked++;
        if (expect_packet[slot] == hypothesis_packet && hypothesis_open) begin
          if (match0 && !match1) hypothesis_resolve(0);
          if (match1 && !match0) hypothesis_resolve(1);
        end
        if (!match0 && !match1) begin
          dac_mismatches++;
          fail($sformatf("dac_data at edge %0d: expected %h (old set) or %h (new set), got %h",
                         edge_index, expect_word[slot][0], expect_word[slot][1], bus));
        end
        return;
      end else if (expect_ambiguous[slot]) begin
        expected = expect_word[slot][hypothesis_choice];
      end else begin
        expected = expect_word[slot][0];
        if (watch_clamping) words_clamped += expect_clamped[slot];
      end
      words_checked++;
      if (bus !== expected) begin
        dac_mismatches++;
        fail($sformatf("dac_data at edge %0d: expected %h, got %h", edge_index, expected, bus));
      end
    endtask

    // Latency is read off the bus: the first non-zero word after two zero words,
    // counted from the edge that accepted the packet's first beat.
    function void latency_observe(input longint edge_index, input logic [79:0] bus);
      int latency;
      if (latency_start >= 0) begin
        if (bus !== '0 && bus_before[0] === '0 && bus_before[1] === '0 && edge_index > latency_start) begin
          latency = int'(edge_index - latency_start);
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
          latency_count++;
          latency_start = -1;
        end else if (edge_index > latency_start + 16) begin
          fail($sformatf("latency: no first sample within 16 cycles of the beat accepted at edge %0d", latency_start));
          latency_max = 99;
          latency_start = -1;
        end
      end
      bus_before[1] = bus_before[0];
      bus_before[0] = bus;
    endfunction

    task ahb_idle();
      hsel = 0;
      htrans = 2'b00;
      hwrite = 0;
      hsize = 3'b010;
      haddr = 16'($urandom);
    endtask

    // Transfers in a pipeline: each address phase after the first is on the bus during the
    // data phase before it. With release set, hresetn rises together with the first address
    // phase, which places that transfer in the first cycle after the reset.
    task ahb_pipeline(input bus_step_t steps [$], output bus_reply_t replies [$], input bit release_reset = 0);
      while (ahb_busy) @(posedge hclk);
      ahb_busy = 1;
      request_steps = steps;
      request_release = release_reset;
      request_done = 0;
      request_valid = 1;
      wait (request_done);
      replies = reply_steps;
      ahb_busy = 0;
    endtask

    // One single transfer
    task ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input logic [2:0] size, output logic [31:0] read_data, output int outcome,
                                input bit release_reset = 0);
      bus_step_t  steps [$];
      bus_reply_t replies [$];
      steps.push_back(bus_step(write, address, data, 2'b10, size));
      ahb_pipeline(steps, replies, release_reset);
      read_data = replies[0].data;
      outcome = replies[0].outcome;
    endtask

    task ahb_pair(input bus_step_t first_step, input bus_step_t second_step, output bus_reply_t first_reply,
                  output bus_reply_t second_reply);
      bus_step_t  steps [$];
      bus_reply_t replies [$];
      steps.push_back(first_step);
      steps.push_back(second_step);
      ahb_pipeline(steps, replies);
      first_reply = replies[0];
      second_reply = replies[1];
    endtask

    function string outcome_name(input int outcome);
      case (outcome)
        OKAY:      return "OKAY";
        ERROR:     return "ERROR";
        TIMEOUT:   return "TIMEOUT";
        ABANDONED: return "ABANDONED";
        default:   return "?";
      endcase
    endfunction

    task write_reg(input logic [15:0] address, input logic [31:0] value, input int expected = OKAY);
      logic [31:0] unused;
      int outcome;
      ahb_transfer(1, address, value, 3'b010, unused, outcome);
      check(outcome == expected, $sformatf("write %h to %h: expected %s, got %s", value, address,
                                           outcome_name(expected), outcome_name(outcome)));
    endtask

    task read_reg(input logic [15:0] address, output logic [31:0] value, input int expected = OKAY);
      int outcome;
      ahb_transfer(0, address, 0, 3'b010, value, outcome);
      check(outcome == expected, $sformatf("read of %h: expected %s, got %s", address,
                                           outcome_name(expected), outcome_name(outcome)));
      if (outcome == OKAY) check(!$isunknown(value), $sformatf("read of %h: hrdata unknown (%h)", address, value));
    endtask

    task expect_reg(input logic [15:0] address, input logic [31:0] expected, input string name,
                              input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] value;
      read_reg(address, value);
      check((value & mask) === (expected & mask), $sformatf("%s (%h): expected %h, got %h (mask %h)",
                                                            name, address, expected, value, mask));
    endtask

    task read_status(output logic [31:0] status);
      read_reg(STATUS, status);
    endtask

    task wait_link_clear(input int limit_reads = 40);
      logic [31:0] link;
      int reads;
      reads = 0;
      do begin
        read_reg(LINK, link);
        reads++;
      end while (link[0] !== 1'b0 && reads < limit_reads);
      check(link[0] === 1'b0, "LINK.DAC_IN_RESET does not clear");
    endtask

    task wait_status(input int bit_index, input bit level, input int limit_us, input string what,
                               output logic [31:0] status);
      real deadline;
      deadline = $realtime + limit_us * 1000.0;
      do read_status(status);
      while (status[bit_index] !== level && $realtime < deadline);
      check(status[bit_index] === level, $sformatf("%s: STATUS bit %0d did not become %0d within %0d us (STATUS %h)",
                                                   what, bit_index, level, limit_us, status));
    endtask

    task clear_sticky();
      write_reg(STATUS, 32'h1800);
    endtask

    // A command write ends once the dac_clk domain has taken or refused it.
    task command(input logic [31:0] bits, input bit refused, input string what);
      logic [31:0] status;
      clear_sticky();
      write_reg(CMD, bits);
      read_status(status);
      check(status[REFUSED] === refused, $sformatf("%s: REFUSED expected %0d, STATUS %h", what, refused, status));
    endtask

    task detect_taps();
      logic [31:0] value;
      ntaps = 0;
      for (int k = 0; k < MAX_TAPS; k++) write_reg(COEF_SW + 16'(4 * k), 32'(100 + k));
      for (int k = 0; k < MAX_TAPS; k++) begin
        read_reg(COEF_SW + 16'(4 * k), value);
        if (value === 32'(100 + k) && ntaps == k) ntaps = k + 1;
        else check(value === 0, $sformatf("COEF_SW[%0d] above the tap count must read 0, got %h", k, value));
      end
      check(ntaps >= 3 && ntaps <= 5, $sformatf("tap count %0d is outside 3 to 5", ntaps));
      if (ntaps < 3) ntaps = 3;
      note($sformatf("design has %0d taps", ntaps));
      for (int k = 0; k < MAX_TAPS; k++) write_reg(COEF_SW + 16'(4 * k), (k == 0) ? 32'd1024 : 32'd0);
    endtask

    task load_templates(input int amplitude, input int readback_words);
      logic [31:0] value;
      int window;
      for (int w = 0; w < 512; w++) begin
        template_shadow[w] = template_word(w >> 8, w & 8'hFF, amplitude);
        write_reg(TEMPLATE + 16'(4 * w), {12'b0, template_shadow[w]});
      end
      for (int i = 0; i < readback_words; i++) begin
        window = (i * 97 + 5) % 512;
        for (int bank = 0; bank < 4; bank++) begin
          read_reg(TEMPLATE + 16'(bank << 11) + 16'(4 * window), value);
          check(value[19:0] === template_shadow[window], $sformatf("template %0d bank %0d: expected %h, got %h",
                                                                   window, bank, template_shadow[window], value));
        end
      end
    endtask

    task write_config();
      write_reg(LOOP_DELAY, config_loop_delay);
      write_reg(STEP, {19'b0, 5'(config_shift), 8'(config_mu)});
      write_reg(PASSES, config_passes);
      write_reg(GAIN, config_gain);
      for (int b = 0; b < 4; b++) begin
        write_reg(BIN_COEF + 16'(4 * b), {16'b0, 16'(bin_coef[b])});
        write_reg(LIMIT + 16'(4 * b), bin_limit[b]);
      end
    endtask

    task expect_reset_registers(input string when);
      expect_reg(CTRL, 0, {when, " CTRL"});
      expect_reg(STATUS, 32'h2, {when, " STATUS"});
      expect_reg(LOOP_DELAY, 16, {when, " LOOP_DELAY"});
      expect_reg(STEP, 32'h720, {when, " STEP"});
      expect_reg(PASSES, 0, {when, " PASSES"});
      expect_reg(GAIN, 1024, {when, " GAIN"});
      for (int k = 0; k < MAX_TAPS; k++) begin
        expect_reg(COEF_SW + 16'(4 * k), (k == 0) ? 1024 : 0, $sformatf("%s COEF_SW[%0d]", when, k));
        expect_reg(COEF_ACTIVE + 16'(4 * k), (k == 0) ? 1024 : 0, $sformatf("%s COEF_ACTIVE[%0d]", when, k));
        expect_reg(COEF_TRAINED + 16'(4 * k), 0, $sformatf("%s COEF_TRAINED[%0d]", when, k));
      end
      for (int b = 0; b < 4; b++) begin
        expect_reg(BIN_COEF + 16'(4 * b), 0, $sformatf("%s BIN_COEF[%0d]", when, b));
        expect_reg(LIMIT + 16'(4 * b), 32'hFFFF_FFFF, $sformatf("%s LIMIT[%0d]", when, b));
        expect_reg(POWER + 16'(4 * b), 0, $sformatf("%s POWER[%0d]", when, b));
      end
      expect_reg(LAG, 0, {when, " LAG"});
      for (int p = 0; p < 8; p++) expect_reg(ERR_ENERGY + 16'(4 * p), 0, $sformatf("%s ERR_ENERGY[%0d]", when, p));
      expect_reg(MASK_FLAGS, 0, {when, " MASK_FLAGS"});
    endtask

    task expect_config(input string when);
      expect_reg(LOOP_DELAY, config_loop_delay, {when, " LOOP_DELAY"});
      expect_reg(STEP, {19'b0, 5'(config_shift), 8'(config_mu)}, {when, " STEP"});
      expect_reg(PASSES, config_passes, {when, " PASSES"});
      expect_reg(GAIN, config_gain, {when, " GAIN"});
      for (int b = 0; b < 4; b++) begin
        expect_reg(BIN_COEF + 16'(4 * b), {16'b0, 16'(bin_coef[b])}, $sformatf("%s BIN_COEF[%0d]", when, b));
        expect_reg(LIMIT + 16'(4 * b), bin_limit[b], $sformatf("%s LIMIT[%0d]", when, b));
      end
    endtask

    task expect_active_set(input int coef [MAX_TAPS], input string when);
      for (int k = 0; k < MAX_TAPS; k++)
        expect_reg(COEF_ACTIVE + 16'(4 * k), (k < ntaps) ? coef_word(coef[k]) : 32'd0,
                   $sformatf("%s COEF_ACTIVE[%0d]", when, k));
    endtask

    // Resets start from all three asserted, at their minimum lengths.
    task reset_all();
      fork
        begin
          dac_rst_n = 0;
          adc_rst_n = 0;
          #160.0;
          dac_rst_n = 1;
          adc_rst_n = 1;
        end
        begin
          hresetn = 0;
          repeat (4) @(posedge hclk);
          #2;
          hresetn = 1;
        end
      join
    endtask

    task start_transmit();
      write_reg(CTRL, 1);
      tx_enabled = 1;
    endtask

    task stop_transmit(input bit wait_drain = 1);
      logic [31:0] status;
      tx_enabled = 0;
      write_reg(CTRL, 0);
      if (wait_drain) wait_status(TX_DRAINED, 1, 5, "drain", status);
    endtask

    task basic_setup(input int amplitude);
      wait_link_clear();
      model_on = 1;
      expect_reg(LINK, 0, "LINK after reset");
      expect_reset_registers("after the first reset");
      detect_taps();
      load_templates(amplitude, 8);
      write_config();
    endtask

    task arm_record(output bit ok);
      logic [31:0] status;
      record_start_edge = -1;
      command(CMD_ARM, 0, "ARM");
      record_arm_seen = 1;
      ok = 1;
    endtask

    // ARM, then send a packet whose first beats are a preamble, and wait for REC_VALID.
    task record_once(input int preamble_beats, input int density, input bit set, output bit ok);
      logic [31:0] status;
      real deadline;
      arm_record(ok);
      queue_packet(preamble_beats, set, 1, density);
      deadline = $realtime + 20000.0;
      while (record_start_edge < 0 && $realtime < deadline) @(posedge dac_clk);
      check(record_start_edge >= 0, "record: no preamble beat started the record");
      wait_status(REC_VALID, 1, 30, "record", status);
      check(status[CAP_FAILED] === 1'b0, $sformatf("record: CAP_FAILED set, STATUS %h", status));
      ok = (record_start_edge >= 0) && status[REC_VALID] === 1'b1;
    endtask

    task read_ref_word(input int word, output logic [79:0] value);
      logic [31:0] part [3];
      read_reg(REF0 + 16'(4 * word), part[0]);
      read_reg(REF1 + 16'(4 * word), part[1]);
      read_reg(REF2 + 16'(4 * word), part[2]);
      check(part[0][31:30] == 0 && part[1][31:30] == 0 && part[2][31:20] == 0,
            $sformatf("REF word %0d: unused bits must be zero (%h %h %h)", word, part[0], part[1], part[2]));
      value = {part[2][19:0], part[1][29:0], part[0][29:0]};
    endtask

    task read_cap_word(input int word, output logic [63:0] value);
      logic [31:0] part [2];
      read_reg(CAP0 + 16'(4 * word), part[0]);
      read_reg(CAP1 + 16'(4 * word), part[1]);
      value = {part[1], part[0]};
    endtask

    // The reference comes from the bus as the bench saw it and is compared with the
    // reference banks; the capture is located in the bench's record of adc_data.
    task fetch_record(input bit full, output bit ok);
      logic [79:0] bus_word;
      logic [79:0] ref_word;
      logic [63:0] cap_word [12];
      int probe_word [12] = '{0, 1, 2, 3, 37, 64, 129, 200, 256, 333, 450, 511};
      logic [63:0] value;
      longint center;
      int match_count;
      int words;
      int word;
      ok = 0;
      if (record_start_edge < 0) return;
      for (int j = 0; j < 512; j++) begin
        bus_word = dac_history[ring(record_start_edge + 8 + j)];
        for (int l = 0; l < 8; l++) ref_sample[8 * j + l] = lane_sample({10'b0, bus_word[10 * l +: 10]}, 0);
      end
      words = full ? 512 : 12;
      for (int i = 0; i < words; i++) begin
        word = full ? i : ((i == 11) ? 511 : (i * 47) % 512);
        read_ref_word(word, ref_word);
        bus_word = dac_history[ring(record_start_edge + 8 + word)];
        check(ref_word === bus_word, $sformatf("REF word %0d: expected the bus word %h of edge %0d, got %h",
                                               word, bus_word, record_start_edge + 8 + word, ref_word));
      end

      // LOCATE THE CAPTURE
      foreach (probe_word[i]) read_cap_word(probe_word[i], cap_word[i]);
      center = adc_edge;
      while (center > 0 && adc_edge_time[ring(center)] > dac_origin + record_start_edge * dac_period) center--;
      match_count = 0;
      for (longint k = center - 40; k <= center + 40; k++) begin
        bit same;
        same = 1;
        foreach (probe_word[i]) if (cap_word[i] !== adc_history[ring(k + probe_word[i])]) same = 0;
        if (same) begin
          match_count++;
          cap_start_adc = k;
        end
      end
      check(match_count == 1, $sformatf("capture: the probed words match %0d runs of adc_data near the record start", match_count));
      if (match_count != 1) return;
      note($sformatf("capture starts at adc edge %0d, %.2f ns after the record start edge %0d", cap_start_adc,
                     adc_edge_time[ring(cap_start_adc)] - (dac_origin + record_start_edge * dac_period), record_start_edge));
      for (int m = 0; m < SAMPLES; m++) begin
        value = adc_history[ring(cap_start_adc + m / 8)];
        cap_sample[m] = int'($signed(value[8 * (m % 8) +: 8]));
      end
      words = full ? 508 : 12;
      for (int i = 0; i < words; i++) begin
        word = full ? i + 4 : 4 + (i * 41) % 508;
        if (!full && i == 11) word = 511;
        read_cap_word(word, value);
        check(value === adc_history[ring(cap_start_adc + word)], $sformatf("CAP word %0d: expected %h, got %h",
                                                                           word, adc_history[ring(cap_start_adc + word)], value));
      end

      // TRUE LAG OF THE LOOP
      lag_true = 8.0 * (record_start_edge + 8) + loop_delay_samples + loop_phase_eighths / 8.0
                 - (adc_edge_time[ring(cap_start_adc)] - dac_origin) / (dac_period / 8.0);
      ok = 1;
    endtask

    function int capture_scaled(input int index);
      return int'(saturate((longint'(cap_sample[index]) * config_gain + 128) >>> 8, 10));
    endfunction

    function int coef_view(input longint weight);
      return int'(saturate((weight + 512) >>> 10, 12));
    endfunction

    function void reference_train(input int start_coef [MAX_TAPS]);
      int     scaled [SAMPLES];
      int     aligned [SAMPLES];
      longint correlation [16];
      longint best;
      int     best_index;
      int     delay;
      longint num;
      longint den;
      longint magnitude;
      int     f8;
      int     neighbour;
      longint weight [MAX_TAPS];
      longint history [8][MAX_TAPS];
      int     coef [MAX_TAPS];
      longint sum;
      longint y;
      longint e;
      longint energy;
      longint round_bias;
      for (int m = 0; m < SAMPLES; m++) scaled[m] = capture_scaled(m);

      // LAG SEARCH
      for (int j = 0; j < 16; j++) begin
        correlation[j] = 0;
        for (int n = 0; n < 1024; n++)
          correlation[j] += longint'(ref_sample[n]) * scaled[n + config_loop_delay - 8 + j];
      end
      best = correlation[0];
      best_index = 0;
      for (int j = 1; j < 16; j++) begin
        if (correlation[j] > best) begin
          best = correlation[j];
          best_index = j;
        end
      end
      delay = config_loop_delay - 8 + best_index;
      f8 = 0;
      expect_edge_flag = 0;
      if (best_index == 0 || best_index == 15) begin
        expect_edge_flag = 1;
      end else if (correlation[best_index - 1] == best && correlation[best_index + 1] == best) begin
        expect_edge_flag = 1;
      end else begin
        num = correlation[best_index + 1] - correlation[best_index - 1];
        den = 2 * (2 * best - correlation[best_index - 1] - correlation[best_index + 1]);
        magnitude = (num < 0) ? -num : num;
        for (int q = 1; q <= 4; q++) if (16 * magnitude >= (2 * q - 1) * den) f8++;
        if (num < 0) f8 = -f8;
      end
      expect_lag = delay;
      expect_f8 = f8;

      // FRACTIONAL ALIGNMENT
      for (int n = 1; n < SAMPLES - 1; n++) begin
        neighbour = (f8 >= 0) ? ref_sample[n - 1] : ref_sample[n + 1];
        aligned[n] = ref_sample[n] + int'(((longint'((f8 < 0) ? -f8 : f8) * (neighbour - ref_sample[n])) + 4) >>> 3);
      end

      // LMS
      for (int k = 0; k < MAX_TAPS; k++) weight[k] = (k < ntaps) ? 1024 * longint'(start_coef[k]) : 0;
      round_bias = (config_shift == 0) ? 0 : (longint'(1) <<< (config_shift - 1));
      for (int p = 0; p < 8; p++) expect_energy[p] = 0;
      for (int p = 0; p <= config_passes; p++) begin
        for (int slot = 0; slot < 8; slot++) history[slot] = weight;
        energy = 0;
        for (int n = 8; n <= 3591; n++) begin
          for (int k = 0; k < ntaps; k++) coef[k] = coef_view(history[(n - 6) & 7][k]);
          sum = 0;
          for (int k = 0; k < ntaps; k++) sum += longint'(coef[k]) * scaled[n + delay - k];
          y = saturate((sum + 512) >>> 10, 11);
          e = aligned[n] - y;
          energy += e * e;
          for (int k = 0; k < ntaps; k++)
            weight[k] = saturate(weight[k] + ((longint'(config_mu) * e * scaled[n + delay - k] + round_bias) >>> config_shift), 24);
          history[n & 7] = weight;
        end
        expect_energy[p] = (energy > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : energy;
      end
      for (int k = 0; k < MAX_TAPS; k++) expect_trained[k] = (k < ntaps) ? coef_view(weight[k]) : 0;
    endfunction

    function void reference_monitor();
      longint s0;
      longint s1;
      longint s2;
      longint t;
      longint power;
      for (int b = 0; b < 4; b++) begin
        s1 = 0;
        s2 = 0;
        for (int m = 0; m < SAMPLES; m++) begin
          s0 = wrap24(cap_sample[m] + ((longint'(bin_coef[b]) * s1 + 8192) >>> 14) - s2);
          s2 = s1;
          s1 = s0;
        end
        t = (longint'(bin_coef[b]) * s1 + 8192) >>> 14;
        power = s1 * s1 + s2 * s2 - t * s2;
        if (power < 0) power = 0;
        power = power >>> 16;
        if (power > 64'hFFFF_FFFF) power = 64'hFFFF_FFFF;
        expect_power[b] = power[31:0];
        expect_flags[b] = (power[31:0] > bin_limit[b]);
      end
    endfunction

    task check_training(input string when);
      logic [31:0] lag;
      logic [31:0] value;
      read_reg(LAG, lag);
      check(lag[7:0] == expect_lag[7:0] && $signed(lag[11:8]) == expect_f8 && lag[12] == expect_edge_flag
            && lag[31:13] == 0,
            $sformatf("%s LAG: expected d %0d f8 %0d edge %0d, got %h", when, expect_lag, expect_f8, expect_edge_flag, lag));
      for (int p = 0; p < 8; p++) begin
        read_reg(ERR_ENERGY + 16'(4 * p), value);
        check(value == expect_energy[p][31:0], $sformatf("%s ERR_ENERGY[%0d]: expected %0d, got %0d", when, p,
                                                         expect_energy[p], value));
      end
      for (int k = 0; k < MAX_TAPS; k++) begin
        read_reg(COEF_TRAINED + 16'(4 * k), value);
        check(value == coef_word(expect_trained[k]), $sformatf("%s COEF_TRAINED[%0d]: expected %0d, got %0d", when, k,
                                                               expect_trained[k], $signed(value)));
      end
      note($sformatf("%s trained d %0d f8 %0d edge %0d (loop lag %.2f), set %0d %0d %0d %0d %0d, energies %0d %0d",
                     when, expect_lag, expect_f8, expect_edge_flag, lag_true, expect_trained[0], expect_trained[1],
                     expect_trained[2], expect_trained[3], expect_trained[4], expect_energy[0], expect_energy[1]));
    endtask

    task check_monitor(input string when);
      logic [31:0] value;
      for (int b = 0; b < 4; b++) begin
        read_reg(POWER + 16'(4 * b), value);
        check(value === expect_power[b], $sformatf("%s POWER[%0d]: expected %0d, got %0d", when, b, expect_power[b], value));
      end
      read_reg(MASK_FLAGS, value);
      check(value === {28'b0, expect_flags}, $sformatf("%s MASK_FLAGS: expected %h, got %h", when, expect_flags, value));
    endtask

    // TRAIN, with the trained set open as a possible pending set until TRAIN_VALID is seen.
    task train_and_check(input string when, input bit traffic);
      logic [31:0] status;
      reference_train(coef_active);
      command(CMD_TRAIN, 0, {when, " TRAIN"});
      if (traffic) open_event(expect_trained);
      wait_status(TRAIN_VALID, 1, 400, {when, " training"}, status);
      check(status[TRAINING] === 1'b0, $sformatf("%s: TRAINING still set with TRAIN_VALID, STATUS %h", when, status));
      if (traffic) begin
        confirm_event();
        first_packet_after_confirm = packet_count + 1;
      end else begin
        pend_valid = 1;
        pend_coef = expect_trained;
      end
      check_training(when);
    endtask

    task monitor_and_check(input string when);
      logic [31:0] status;
      reference_monitor();
      command(CMD_MONITOR, 0, {when, " MONITOR"});
      wait_status(MON_VALID, 1, 400, {when, " monitor"}, status);
      check(status[MONITORING] === 1'b0, $sformatf("%s: MONITORING still set with MON_VALID", when));
      check_monitor(when);
    endtask

    // RUNS
    task print_figures();
      $display("FIGURE tx_chips_per_cycle %.3f", (chip_offered_cycles == 0) ? 0.0 : real'(chips_accepted) / real'(chip_offered_cycles));
      $display("FIGURE tx_latency_cycles %0d", (latency_count == 0) ? 99 : latency_max);
      $display("FIGURE tx_latency_spread_cycles %0d", (latency_count == 0) ? 99 : latency_max - latency_min);
    endtask

    task check_latency(input int minimum_packets);
      check(latency_count >= minimum_packets, $sformatf("latency measured on %0d packets, fewer than %0d", latency_count, minimum_packets));
      check(latency_max == 8 && latency_min == 8,
            $sformatf("latency: %0d to %0d cycles over %0d packets, the interface gives 8 for every beat",
                      latency_min, latency_max, latency_count));
    endtask

    task packet_stream(input int min_beats, input int max_beats, input int density);
      while (stream_on) begin
        if (beat_queue.size() < 48) queue_packet(min_beats + ($urandom % (max_beats - min_beats + 1)), $urandom % 2, 0, density);
        @(posedge dac_clk);
      end
    endtask

    task run_workload();
      bit ok;
      logic [31:0] status;
      basic_setup(420);
      measure_latency = 1;
      start_transmit();
      count_throughput = 1;
      stream_on = 1;
      fork
        packet_stream(12, 40, 45);
      join_none

      // A preamble that is not armed records nothing.
      wait (beat_queue.size() > 0);
      dac_cycles(200);
      stream_on = 0;
      wait_queue_empty(2000);
      queue_packet(30, 0, 1, 45);
      stream_on = 1;
      fork
        packet_stream(12, 40, 45);
      join_none
      dac_cycles(100);
      read_status(status);
      check(status[ARMED] === 0 && status[RECORDING] === 0 && status[REC_VALID] === 0,
            $sformatf("a preamble without ARM must not record, STATUS %h", status));

      // RECORD WHILE PACKETS FLOW
      stream_on = 0;
      wait_queue_empty(2000);
      stream_on = 1;
      arm_record(ok);
      queue_packet(80, 0, 1, 50);
      fork
        packet_stream(12, 40, 45);
      join_none
      wait_status(REC_VALID, 1, 30, "workload record", status);
      fetch_record(1, ok);
      config_loop_delay = int'($floor(lag_true + 0.5));
      write_reg(LOOP_DELAY, config_loop_delay);

      // TRAIN, SWAP AT THE NEXT PACKET, MONITOR
      swap_check_on = 1;
      if (ok) train_and_check("workload", 1);
      dac_cycles(300);
      stream_on = 0;
      wait_queue_empty(3000);
      dac_cycles(20);
      check(!event_open && !pend_valid, "workload: the trained set was not swapped in at the next packet");
      expect_active_set(expect_trained, "workload after swap");
      stream_on = 1;
      fork
        packet_stream(12, 40, 45);
      join_none
      if (ok) monitor_and_check("workload");
      dac_cycles(400);
      stream_on = 0;
      wait_queue_empty(3000);
      count_throughput = 0;
      dac_cycles(20);
      stop_transmit();
      dac_cycles(40);
      print_figures();
      check(chips_accepted > 20000, $sformatf("workload: only %0d chips accepted", chips_accepted));
      check(real'(chips_accepted) >= 4.0 * chip_offered_cycles, "workload: throughput below four chips per offered cycle");
      check_latency(40);
    endtask

    function void finish_run();
      $display("FIGURE cycles %0d", dac_edge);
      $display("%t run %s: %0d checks, %0d failed, %0d DAC words checked, %0d DAC mismatches",
               $realtime, test_name, checks, failures, words_checked, dac_mismatches);
      if (failures == 0 && checks > 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("run %s failed %0d checks", test_name, failures);
      end
      $finish;
    endfunction

    // RESET HELPERS
    task pulse_dac_reset();
      @(posedge dac_clk);
      #2;
      dac_rst_n = 0;
      #160.0;
      dac_rst_n = 1;
    endtask

    task pulse_adc_reset();
      @(posedge adc_clk);
      #2;
      adc_rst_n = 0;
      #160.0;
      adc_rst_n = 1;
    endtask

    // hresetn is released by the fabric just after an hclk edge, as AHB expects.
    task assert_hreset();
      @(posedge hclk);
      #2;
      hresetn = 0;
      repeat (4) @(posedge hclk);
    endtask

    task pulse_hreset();
      assert_hreset();
      #2;
      hresetn = 1;
    endtask

    task pulse_all_resets();
      fork
        begin
          dac_rst_n = 0;
          adc_rst_n = 0;
          #160.0;
          dac_rst_n = 1;
          adc_rst_n = 1;
        end
        begin
          hresetn = 0;
          repeat (4) @(posedge hclk);
          #2;
          hresetn = 1;
        end
      join
    endtask

    // After a dac_clk reset the bench drops its own view of transmit.
    task after_dac_reset();
      tx_enabled = 0;
      beat_queue.delete();
      stream_on = 0;
    endtask

    function logic [19:0] test_word(input int index);
      return {10'(index * 37 + 5), 10'(index * 11 + 300)};
    endfunction

    task check_template_kept(input string when);
      logic [31:0] value;
      int window;
      for (int i = 0; i < 4; i++) begin
        window = (i * 131 + 17) % 512;
        for (int bank = 0; bank < 4; bank++) begin
          read_reg(TEMPLATE + 16'(bank << 11) + 16'(4 * window), value);
          check(value[19:0] === template_shadow[window], $sformatf("%s: template %0d bank %0d expected %h, got %h",
                                                                   when, window, bank, template_shadow[window], value));
        end
      end
    endtask

    task run_resets();
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] unused;
      int outcome;
      int window;
      logic [19:0] old_word;
      logic [19:0] new_word;
      bit ok;
      basic_setup(420);

      // ALL RESETS TOGETHER AT EACH CYCLE OF A CROSSING TRANSFER
      for (int offset = 0; offset < 16; offset++) begin
        fork
          ahb_transfer(1, LOOP_DELAY, 32'(100 + offset), 3'b010, unused, outcome);
          begin
            @(posedge hclk);
            #2;
            repeat (offset) @(posedge dac_clk);
            #2;
            pulse_all_resets();
          end
        join
        after_dac_reset();
        ahb_transfer(0, LINK, 0, 3'b010, value, outcome);
        check(outcome == OKAY && ahb_waits == 0,
              $sformatf("all resets at offset %0d: LINK read in the first cycle after: %s with %0d wait states",
                        offset, outcome_name(outcome), ahb_waits));
        wait_link_clear();
        expect_reg(LOOP_DELAY, 16, $sformatf("all resets at offset %0d: LOOP_DELAY", offset));
        expect_reg(STATUS, 32'h2, $sformatf("all resets at offset %0d: STATUS", offset));
      end
      expect_reset_registers("after all resets together");
      write_config();

      // DAC_RST_N ALONE AT EACH CYCLE OF A CROSSING TRANSFER
      for (int offset = 0; offset < 16; offset++) begin
        fork
          ahb_transfer(1, LOOP_DELAY, 32'(100 + offset), 3'b010, unused, outcome);
          begin
            @(posedge hclk);
            #2;
            repeat (offset) @(posedge dac_clk);
            #2;
            dac_rst_n = 0;
            #160.0;
            dac_rst_n = 1;
          end
        join
        after_dac_reset();
        check(outcome == OKAY || outcome == ERROR, $sformatf("dac_rst_n at offset %0d: the access ended %s", offset, outcome_name(outcome)));

        // The first access after the reset still finds the domain in reset.
        write_reg(LOOP_DELAY, 77, ERROR);
        wait_link_clear();
        expect_reg(LOOP_DELAY, 16, $sformatf("dac_rst_n at offset %0d: LOOP_DELAY", offset));
      end
      write_config();

      // HRESETN ALONE AT EACH CYCLE OF A CROSSING TRANSFER
      for (int offset = 0; offset < 16; offset++) begin
        fork
          ahb_transfer(1, LOOP_DELAY, 32'(100 + offset), 3'b010, unused, outcome);
          begin
            @(posedge hclk);
            #2;
            repeat (offset) @(posedge dac_clk);
            assert_hreset();
          end
        join
        ahb_transfer(0, LOOP_DELAY, 0, 3'b010, value, outcome, 1);
        check(outcome == OKAY, $sformatf("hresetn at offset %0d: read in the first cycle after the reset ended %s", offset, outcome_name(outcome)));
        check(value == config_loop_delay || value == 100 + offset,
              $sformatf("hresetn at offset %0d: LOOP_DELAY %0d is neither the old nor the written value", offset, value));
        write_reg(LOOP_DELAY, config_loop_delay);
        expect_reg(LOOP_DELAY, config_loop_delay, "LOOP_DELAY after hresetn");
      end

      // DR13: DAC_RST_N AT EACH CYCLE OF A TEMPLATE WRITE
      for (int offset = 0; offset < 20; offset++) begin
        window = 300 + offset;
        old_word = template_shadow[window];
        new_word = ~old_word;
        fork
          ahb_transfer(1, TEMPLATE + 16'(4 * window), {12'b0, new_word}, 3'b010, unused, outcome);
          begin
            @(posedge hclk);
            #2;
            repeat (offset) @(posedge dac_clk);
            #2;
            dac_rst_n = 0;
            #160.0;
            dac_rst_n = 1;
          end
        join
        after_dac_reset();
        wait_link_clear();
        for (int bank = 0; bank < 4; bank++) begin
          read_reg(TEMPLATE + 16'(bank << 11) + 16'(4 * window), value);
          check(value[19:0] === old_word || value[19:0] === new_word,
                $sformatf("template write cut at offset %0d: bank %0d holds %h, neither %h nor %h", offset, bank, value, old_word, new_word));
        end
        write_reg(TEMPLATE + 16'(4 * window), {12'b0, old_word});
      end
      check_template_kept("after the template write resets");
      write_config();

      // DAC_RST_N ALONE IN MID-TRAFFIC WITH AN OPEN ACCESS
      start_transmit();
      stream_on = 1;
      fork
        packet_stream(12, 40, 45);
      join_none
      dac_cycles(200);
      fork
        begin
          ahb_transfer(0, STATUS, 0, 3'b010, value, outcome);
          check(outcome == ERROR, $sformatf("dac_rst_n during a STATUS read: expected ERROR, got %s", outcome_name(outcome)));
        end
        begin
          wait (ahb_data_phase);
          @(posedge hclk);
          pulse_dac_reset();
        end
      join
      after_dac_reset();
      write_reg(LOOP_DELAY, 77, ERROR);
      wait_link_clear();
      expect_reset_registers("after dac_rst_n in traffic");
      check_template_kept("after dac_rst_n in traffic");
      write_config();

      // HRESETN ALONE IN MID-TRAFFIC: TRANSMIT AND SETTINGS KEPT
      start_transmit();
      stream_on = 1;
      fork
        packet_stream(12, 40, 45);
      join_none
      dac_cycles(200);
      fork
        begin
          ahb_transfer(0, GAIN, 0, 3'b010, value, outcome);
          check(outcome == ABANDONED || outcome == OKAY, $sformatf("hresetn during a read: ended %s", outcome_name(outcome)));
        end
        begin
          wait (ahb_data_phase);
          @(posedge hclk);
          assert_hreset();
        end
      join

      // DR2: REGISTER ACCESS IN THE FIRST CYCLE AFTER HRESETN RISES
      ahb_transfer(1, LOOP_DELAY, 61, 3'b010, unused, outcome, 1);
      check(outcome == OKAY, $sformatf("write in the first cycle after hresetn: %s", outcome_name(outcome)));
      expect_reg(LOOP_DELAY, 61, "LOOP_DELAY written in the first cycle after hresetn");
      write_reg(LOOP_DELAY, config_loop_delay);
      expect_config("after hresetn in traffic");
      read_status(status);
      check(status[TX_ACTIVE] === 1'b1, $sformatf("hresetn must not stop transmit, STATUS %h", status));
      dac_cycles(200);

      // ADC_RST_N ALONE IN MID-TRAFFIC DURING TRAINING
      stream_on = 0;
      wait_queue_empty(3000);
      record_once(560, 50, 0, ok);
      fetch_record(0, ok);
      config_loop_delay = int'($floor(lag_true + 0.5));
      write_reg(LOOP_DELAY, config_loop_delay);
      stream_on = 1;
      fork
        packet_stream(12, 40, 45);
      join_none
      fork
        if (ok) train_and_check("adc_rst_n during training", 1);
        begin
          dac_cycles(600);
          pulse_adc_reset();
          read_reg(STATUS, status);
          check(status[CAP_FAILED] === 1'b0 && status[REC_VALID] === 1'b1,
                $sformatf("adc_rst_n outside a capture must not change the record, STATUS %h", status));
        end
      join
      stream_on = 0;
      wait_queue_empty(3000);
      dac_cycles(20);
      expect_active_set(coef_active, "after training with adc_rst_n");

      // DR2: TEMPLATE ACCESS IN THE FIRST CYCLE AFTER HRESETN RISES
      stop_transmit();
      assert_hreset();
      window = 200;
      new_word = test_word(7);
      ahb_transfer(1, TEMPLATE + 16'(4 * window), {12'b0, new_word}, 3'b010, unused, outcome, 1);
      check(outcome == OKAY, $sformatf("template write in the first cycle after hresetn: %s", outcome_name(outcome)));
      template_shadow[window] = new_word;
      check_template_kept("after the template write behind hresetn");
      for (int bank = 0; bank < 4; bank++)
        expect_reg(TEMPLATE + 16'(bank << 11) + 16'(4 * window), {12'b0, new_word}, $sformatf("template %0d bank %0d", window, bank));

      // ADC_RST_N ALONE, THEN A RECORD RIGHT AFTER IT
      start_transmit();
      pulse_adc_reset();
      ahb_transfer(0, STATUS, 0, 3'b010, value, outcome);
      check(outcome == OKAY, $sformatf("STATUS read in the first cycle after adc_rst_n: %s", outcome_name(outcome)));
      record_once(80, 50, 1, ok);
      fetch_record(0, ok);
      stream_on = 0;
      stop_transmit();
      check(ok, "no valid record for the monitor runs cut by resets");
      if (ok) monitor_resets();
    endtask

    // MASK_FAIL set before each reset is asserted in a monitor run. The flags of the last
    // run are still up when the run is cut.
    task monitor_resets();
      logic [31:0] status;
      logic [31:0] value;
      int outcome;
      for (int b = 0; b < 4; b++) begin
        bin_limit[b] = 0;
        write_reg(LIMIT + 16'(4 * b), 0);
      end
      reference_monitor();
      check(expect_flags != 0, "monitor resets: the record gives no flag with limits of 0");
      monitor_and_check("before hresetn in a monitor run");
      read_status(status);
      check(status[MASK_FAIL] === 1'b1, $sformatf("a flagged monitor run must set MASK_FAIL, STATUS %h", status));

      // HRESETN: RUN ABORTED, MASK_FAIL KEPT
      command(CMD_MONITOR, 0, "MONITOR before hresetn");
      dac_cycles(2000);
      assert_hreset();
      ahb_transfer(0, STATUS, 0, 3'b010, status, outcome, 1);
      check(outcome == OKAY && status[ABORTED] === 1'b1 && status[MONITORING] === 1'b0 && status[MON_VALID] === 1'b0
            && status[MASK_FAIL] === 1'b1,
            $sformatf("hresetn in a monitor run: STATUS read in the first cycle after gave %s, %h; expected ABORTED and MASK_FAIL without MONITORING or MON_VALID",
                      outcome_name(outcome), status));

      // An aborted run sets nothing.
      write_reg(STATUS, (32'h1 << ABORTED) | (32'h1 << MASK_FAIL));
      command(CMD_MONITOR, 0, "MONITOR with MASK_FAIL clear before hresetn");
      dac_cycles(2000);
      pulse_hreset();
      read_status(status);
      check(status[ABORTED] === 1'b1 && status[MASK_FAIL] === 1'b0,
            $sformatf("hresetn in a monitor run with MASK_FAIL clear: expected ABORTED without MASK_FAIL, STATUS %h", status));
      check_monitor("after the aborted monitor runs");

      // DAC_RST_N: MASK_FAIL BACK TO ITS RESET VALUE
      monitor_and_check("before dac_rst_n in a monitor run");
      read_status(status);
      check(status[MASK_FAIL] === 1'b1, $sformatf("a flagged monitor run must set MASK_FAIL, STATUS %h", status));
      command(CMD_MONITOR, 0, "MONITOR before dac_rst_n");
      dac_cycles(2000);
      pulse_dac_reset();
      after_dac_reset();
      ahb_transfer(0, STATUS, 0, 3'b010, value, outcome);
      check(outcome == ERROR, $sformatf("dac_rst_n in a monitor run: STATUS read in the first cycle after gave %s, expected ERROR",
                                        outcome_name(outcome)));
      wait_link_clear();
      read_status(status);
      check(status === 32'h2, $sformatf("dac_rst_n in a monitor run: STATUS must return to 2 with MASK_FAIL clear, got %h", status));
    endtask

    // DR1: each reset alone, stepped across the capture handshake, and a new record after dac_rst_n.
    task record_with_reset(input int kind, input int offset, input string name);
      logic [31:0] status;
      logic [31:0] after;
      real deadline;
      bit ok;
      logic [63:0] word;
      arm_record(ok);
      read_status(status);
      check(status[ARMED] === 1'b1 && status[REC_VALID] === 1'b0 && status[CAP_FAILED] === 1'b0,
            $sformatf("%s: ARM must set ARMED and clear REC_VALID and CAP_FAILED, STATUS %h", name, status));
      queue_packet(560, 0, 1, 60);
      deadline = $realtime + 5000.0;
      while (record_start_edge < 0 && $realtime < deadline) @(posedge dac_clk);
      check(record_start_edge >= 0, $sformatf("%s: the record did not start", name));
      while (dac_edge < record_start_edge + offset) @(posedge dac_clk);
      case (kind)
        0: begin
          #2;
          adc_rst_n = 0;
          #160.0;
          adc_rst_n = 1;
        end
        1: begin
          #2;
          dac_rst_n = 0;
          #160.0;
          dac_rst_n = 1;
          after_dac_reset();
        end
        default: pulse_hreset();
      endcase
      if (kind == 1) begin
        wait_link_clear();
        read_status(status);
        check(status === 32'h2, $sformatf("%s: STATUS after dac_rst_n must be the reset value, got %h", name, status));
        #5000.0;
        read_status(after);
        check(after === 32'h2, $sformatf("%s: spurious change after dac_rst_n, STATUS %h", name, after));
        start_transmit();
        return;
      end
      deadline = $realtime + 10000.0;
      do read_status(status);
      while ((status[ARMED] === 1'b1 || status[RECORDING] === 1'b1) && $realtime < deadline);
      check(status[ARMED] === 1'b0 && status[RECORDING] === 1'b0, $sformatf("%s: the record does not end, STATUS %h", name, status));
      if (kind == 0) begin
        check(status[REC_VALID] !== status[CAP_FAILED],
              $sformatf("%s: exactly one of REC_VALID and CAP_FAILED must be set, STATUS %h", name, status));
        if (offset > 40 && offset < 500)
          check(status[CAP_FAILED] === 1'b1, $sformatf("%s: adc_rst_n in mid-capture must fail the capture, STATUS %h", name, status));
      end else begin
        check(status[REC_VALID] === 1'b1 && status[CAP_FAILED] === 1'b0 && status[ABORTED] === 1'b0,
              $sformatf("%s: hresetn must not touch the record, STATUS %h", name, status));
      end
      if (status[REC_VALID] === 1'b1) fetch_record(0, ok);
      #3000.0;
      read_status(after);
      check(after[12:0] === status[12:0], $sformatf("%s: spurious change after the record, STATUS %h then %h", name, status, after));
    endtask

    // A record that starts lead dac_clk edges after adc_rst_n rises. The rise is placed half a
    // cycle before adc_clk edge 0, the first edge that samples it high, and adc_index returns
    // the last adc_clk edge before the record's start edge, counted from edge 0.
    task record_after_adc_release(input int lead, output bit valid, output longint adc_index);
      logic [31:0] status;
      longint first_adc;
      longint release_edge;
      real start_time;
      real deadline;
      bit ok;
      wait_queue_empty(2000);
      arm_record(ok);
      @(posedge adc_clk);
      #2;
      adc_rst_n = 0;
      #160.0;
      @(posedge adc_clk);
      #(adc_period / 2.0);
      adc_rst_n = 1;
      first_adc = adc_edge + 1;

      // The preamble beat is offered just after edge release_edge + lead - 1.
      @(posedge dac_clk);
      release_edge = dac_edge;
      while (dac_edge < release_edge + lead - 1) @(posedge dac_clk);
      queue_packet(560, 0, 1, 60);
      deadline = $realtime + 1000.0;
      while (record_start_edge < 0 && $realtime < deadline) @(posedge dac_clk);
      check(record_start_edge == release_edge + lead,
            $sformatf("adc_rst_n release, lead %0d: the record started at edge %0d, expected %0d", lead,
                      record_start_edge, release_edge + lead));
      start_time = dac_origin + record_start_edge * dac_period;
      adc_index = adc_edge;
      while (adc_index >= first_adc && adc_edge_time[ring(adc_index)] >= start_time) adc_index--;
      adc_index -= first_adc;

      deadline = $realtime + 10000.0;
      do read_status(status);
      while ((status[ARMED] === 1'b1 || status[RECORDING] === 1'b1) && $realtime < deadline);
      check(status[ARMED] === 1'b0 && status[RECORDING] === 1'b0,
            $sformatf("adc_rst_n release, lead %0d: the record does not end, STATUS %h", lead, status));
      check(status[REC_VALID] !== status[CAP_FAILED],
            $sformatf("adc_rst_n release, lead %0d: exactly one of REC_VALID and CAP_FAILED must be set, STATUS %h",
                      lead, status));
      valid = (status[REC_VALID] === 1'b1);
    endtask

    // The record control checks the synchronized in-reset flag of adc_clk from the second
    // edge after the start edge on, and that copy clears one dac_clk edge after it first
    // samples the flag low. A record is therefore complete exactly when the flag fell before
    // its start edge, and the last adc_clk edge before the first complete record's start edge
    // is the edge at which the released domain first took part.
    task adc_release_sweep();
      bit valid [5];
      longint adc_index [5];
      int first_valid;
      bit ok;
      string outcomes;
      first_valid = -1;
      outcomes = "";
      for (int i = 0; i < 5; i++) begin
        record_after_adc_release(i + 1, valid[i], adc_index[i]);
        outcomes = {outcomes, valid[i] ? " complete" : " cut"};
        if (valid[i] && first_valid < 0) begin
          first_valid = i;
          fetch_record(0, ok);
        end
      end
      check(first_valid >= 0, $sformatf("adc_rst_n release: records at leads 1 to 5 were%s", outcomes));
      if (first_valid < 0) return;
      check(first_valid > 0, $sformatf("adc_rst_n release: the record at lead 1 was complete, so the sweep starts too late (%s)",
                                       outcomes.substr(1, outcomes.len() - 1)));
      for (int i = first_valid; i < 5; i++)
        check(valid[i], $sformatf("adc_rst_n release: a record at lead %0d was cut after one at lead %0d was complete",
                                  i + 1, first_valid + 1));
      check(adc_index[first_valid] == ADC_RELEASE_EDGE,
            $sformatf("adc_rst_n release: the adc_clk domain took part from its edge %0d, expected edge %0d",
                      adc_index[first_valid], ADC_RELEASE_EDGE));
      note($sformatf("adc_rst_n release: records at leads 1 to 5 were%s, so the adc_clk domain took part from its edge %0d",
                     outcomes, adc_index[first_valid]));
    endtask

    task run_record_resets();
      bit ok;
      logic [31:0] status;
      int offsets [$];
      basic_setup(420);
      start_transmit();
      record_once(40, 60, 0, ok);
      fetch_record(1, ok);
      for (int offset = -1; offset <= 10; offset++) offsets.push_back(offset);
      for (int offset = 506; offset <= 533; offset++) offsets.push_back(offset);
      foreach (offsets[i]) record_with_reset(0, offsets[i], $sformatf("adc_rst_n at record edge %0d", offsets[i]));
      foreach (offsets[i]) record_with_reset(1, offsets[i], $sformatf("dac_rst_n at record edge %0d", offsets[i]));
      for (int offset = 0; offset < 520; offset += 100) record_with_reset(2, offset, $sformatf("hresetn at record edge %0d", offset));

      // DAC_RST_N IN MID-CAPTURE, THEN AN IMMEDIATE NEW RECORD
      record_with_reset(0, 256, "adc_rst_n in mid-capture");
      record_with_reset(1, 256, "dac_rst_n in mid-capture");
      record_once(40, 60, 1, ok);
      fetch_record(1, ok);
      read_status(status);
      check(status[REC_VALID] === 1'b1 && status[CAP_FAILED] === 1'b0, $sformatf("new record after dac_rst_n: STATUS %h", status));

      // RECORDS STARTED RIGHT AFTER ADC_RST_N RISES
      adc_release_sweep();
      stop_transmit();
    endtask

    // DR3: linear loops of gain 0.3 to 1.0 with full-scale templates.
    task run_loop_gain();
      bit ok;
      int gains [4][2] = '{'{3, 10}, '{1, 2}, '{7, 10}, '{1, 1}};
      bit saturated;
      logic [31:0] status;
      config_passes = 1;
      basic_setup(500);
      start_transmit();
      for (int g = 0; g < 4; g++) begin
        loop_gain_num = gains[g][0];
        loop_gain_den = gains[g][1];
        config_gain = (1024 * loop_gain_den + loop_gain_num / 2) / loop_gain_num;
        write_reg(GAIN, config_gain);
        dac_cycles(40);
        record_once(560, 55, 0, ok);
        fetch_record(g == 0, ok);
        config_loop_delay = int'($floor(lag_true + 0.5));
        write_reg(LOOP_DELAY, config_loop_delay);
        if (!ok) continue;
        train_and_check($sformatf("gain %0d/%0d", loop_gain_num, loop_gain_den), 0);
        check(expect_trained[0] > 1024 - 64 && expect_trained[0] < 1024 + 64,
              $sformatf("gain %0d/%0d: trained c0 %0d is not near 1024", loop_gain_num, loop_gain_den, expect_trained[0]));
        for (int k = 1; k < ntaps; k++)
          check(expect_trained[k] > -64 && expect_trained[k] < 64,
                $sformatf("gain %0d/%0d: trained c%0d %0d is not near 0", loop_gain_num, loop_gain_den, k, expect_trained[k]));
        for (int k = 0; k < ntaps; k++)
          check(expect_trained[k] > -2048 && expect_trained[k] < 2047,
                $sformatf("gain %0d/%0d: trained c%0d %0d saturated", loop_gain_num, loop_gain_den, k, expect_trained[k]));

        // Full-scale packets with the trained set must not clamp at the FIR output.
        words_clamped = 0;
        queue_packet(20, 0, 0, 60);
        wait_queue_empty(500);
        dac_cycles(16);
        watch_clamping = 1;
        queue_packet(60, 0, 0, 60);
        queue_packet(60, 1, 0, 60);
        wait_queue_empty(500);
        dac_cycles(16);
        watch_clamping = 0;
        check(words_clamped == 0, $sformatf("gain %0d/%0d: %0d FIR outputs clamped with the trained set", loop_gain_num, loop_gain_den, words_clamped));
        if (g == 3) monitor_and_check("gain 1");
      end

      // OVERSIZED STEP
      // The weights run into the rails of their 24-bit range, so the coefficient view
      // saturates at both ends during the passes and in the trained set.
      config_mu = 200;
      config_shift = 2;
      write_reg(STEP, {19'b0, 5'(config_shift), 8'(config_mu)});
      train_and_check("oversized step", 0);
      saturated = 0;
      for (int k = 0; k < ntaps; k++) if (expect_trained[k] == -2048) saturated = 1;
      check(saturated, "oversized step: no trained coefficient at -2048");
      stop_transmit();
    endtask

    // DR4: the adc_clk phase stepped over one period with LOOP_DELAY fixed. The trained
    // set's DC group delay must stay within 0.15 sample of its value at phase 0.
    task run_adc_phase();
      bit ok;
      real delay_zero;
      real delay_now;
      longint weighted;
      longint total;
      int identity_set [MAX_TAPS];
      config_passes = 0;
      adc_ppm = 2.0;
      adc_period = dac_period * (1.0 + adc_ppm * 1.0e-6);
      basic_setup(420);
      start_transmit();
      identity(identity_set);
      for (int step = 0; step < 16; step++) begin
        if (step > 0) adc_shift_ns = dac_period / 16.0;
        dac_cycles(4);
        record_once(560, 55, 0, ok);
        fetch_record(step == 0, ok);
        if (step == 0) begin
          config_loop_delay = int'($floor(lag_true + 0.5));
          write_reg(LOOP_DELAY, config_loop_delay);
        end
        if (!ok) continue;
        train_and_check($sformatf("adc phase step %0d", step), 0);
        weighted = 0;
        total = 0;
        for (int k = 0; k < ntaps; k++) begin
          weighted += k * expect_trained[k];
          total += expect_trained[k];
        end
        delay_now = real'(weighted) / real'(total);
        if (step == 0) delay_zero = delay_now;
        check(!expect_edge_flag, $sformatf("adc phase step %0d: the lag search hit its edge (loop lag %.2f, LOOP_DELAY %0d)",
                                           step, lag_true, config_loop_delay));
        check(delay_now - delay_zero <= 0.15 && delay_zero - delay_now <= 0.15,
              $sformatf("adc phase step %0d: trained group delay %.3f differs from %.3f at phase 0 by more than 0.15 sample",
                        step, delay_now, delay_zero));

        // Start every step from the identity set.
        for (int k = 0; k < MAX_TAPS; k++) write_reg(COEF_SW + 16'(4 * k), coef_word(identity_set[k]));
        command(CMD_APPLY, 0, "APPLY identity");
        pend_valid = 1;
        pend_coef = identity_set;
      end
      stop_transmit();
    endtask

    // DR6: transmit cleared 0 to 9 cycles after the last accepted beat, with template
    // writes issued right behind the CTRL write.
    task run_drain();
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] unused;
      int outcome;
      bit covered [10];
      int write_to_ready;
      int gap;
      int target;
      int attempts;
      int lead;
      int correction;
      int drain_errors;
      longint issue_edge;
      int errors;
      int window;
      basic_setup(420);
      write_to_ready = -1;
      correction = 0;
      drain_errors = 0;
      attempts = 0;
      target = 0;
      while (target < 10 && attempts < 40) begin
        if (covered[target]) begin
          target++;
          continue;
        end
        attempts++;
        start_transmit();
        for (int i = 0; i < 200; i++) beat_queue.push_back(make_beat(random_chips(60) | 8'h01, 1'($urandom), 0, 0));
        dac_cycles(30);

        // Stop offering beats so that the last one is accepted target cycles before chip_ready falls.
        lead = (write_to_ready < 0) ? 0 : write_to_ready - target - 1 + correction;
        issue_edge = dac_edge;
        fork
          begin
            tx_enabled = 0;
            write_reg(CTRL, 0);
            errors = 0;
            for (int i = 0; i < 20; i++) begin
              window = 100 + 20 * (attempts % 8) + i;
              ahb_transfer(1, TEMPLATE + 16'(4 * window), {12'b0, test_word(window)}, 3'b010, unused, outcome);
              if (outcome == OKAY) begin
                template_shadow[window] = test_word(window);
                break;
              end
              check(outcome == ERROR, $sformatf("template write during the drain: %s", outcome_name(outcome)));
              errors++;
            end
            drain_errors += errors;
          end
          begin
            if (write_to_ready >= 0) begin
              while (dac_edge < issue_edge + lead) @(posedge dac_clk);
              #2;
              beat_queue.delete();
            end
          end
        join
        read_status(status);
        check(status[TX_DRAINED] === 1'b1 && status[TX_ACTIVE] === 1'b0, $sformatf("after the drain: STATUS %h", status));
        beat_queue.delete();
        gap = int'(last_ready_edge - last_accept_edge);
        if (write_to_ready < 0) write_to_ready = int'(last_ready_edge - issue_edge);
        if (gap >= 0 && gap < 10) covered[gap] = 1;
        if (attempts > 1) correction += gap - target;
        note($sformatf("drain: last beat %0d cycles before chip_ready fell", gap));
        check_template_kept("after the drain");
      end
      for (int g = 0; g < 10; g++) check(covered[g], $sformatf("DR6: no drain with the last beat %0d cycles before chip_ready fell", g));

      // The first template access after the CTRL write can only start once that write has
      // come back over both crossings, which may be after the drain has ended.
      note($sformatf("drain: CTRL write to chip_ready low in %0d cycles, %0d template writes got ERROR in %0d drains",
                     write_to_ready, drain_errors, attempts));

      // An enable during the drain ends the drain.
      start_transmit();
      queue_packet(30, 0, 0, 60);
      wait_queue_empty(200);
      tx_enabled = 0;
      write_reg(CTRL, 0);
      start_transmit();
      queue_packet(30, 1, 0, 60);
      wait_queue_empty(200);
      dac_cycles(20);
      stop_transmit();
    endtask

    // DR10, DR12, and set 1 across gaps and packet ends.
    task random_set(output int coef [MAX_TAPS]);
      coef[0] = 700 + $urandom % 400;
      for (int k = 1; k < MAX_TAPS; k++) coef[k] = int'($urandom % 401) - 200;
      for (int k = ntaps; k < MAX_TAPS; k++) coef[k] = 0;
    endtask

    task write_software_set(input int coef [MAX_TAPS]);
      for (int k = 0; k < MAX_TAPS; k++) write_reg(COEF_SW + 16'(4 * k), coef_word(coef[k]) & 32'hFFF);
    endtask

    task run_coef_swap();
      int set_a [MAX_TAPS];
      int set_b [MAX_TAPS];
      int set_c [MAX_TAPS];
      logic [31:0] status;
      longint packet_q;
      basic_setup(420);

      // DR10: APPLY after reset, then one packet
      random_set(set_a);
      write_software_set(set_a);
      command(CMD_APPLY, 0, "APPLY after reset");
      pend_valid = 1;
      pend_coef = set_a;
      read_status(status);
      check(status[PENDING] === 1'b1, $sformatf("APPLY must make the set pending, STATUS %h", status));
      expect_active_set(coef_active, "before the first packet");
      start_transmit();
      queue_packet(24, 0, 0, 60);
      wait_queue_empty(300);
      dac_cycles(12);
      expect_active_set(set_a, "DR10 after the first packet");
      read_status(status);
      check(status[PENDING] === 1'b0, $sformatf("the swap must clear PENDING, STATUS %h", status));

      // DR12: APPLY landing in each cycle around a swap
      for (int offset = 0; offset < 22; offset++) begin
        random_set(set_b);
        random_set(set_c);
        write_software_set(set_b);
        command(CMD_APPLY, 0, "APPLY B");
        pend_valid = 1;
        pend_coef = set_b;
        write_software_set(set_c);
        packet_q = packet_count + 1;
        queue_packet(30, offset % 2, 0, 60);
        queue_packet(20, (offset / 2) % 2, 0, 60);
        while (packet_count < packet_q) @(posedge dac_clk);
        dac_cycles(30 - 14 + offset);
        open_event(set_c);
        write_reg(CMD, CMD_APPLY);
        confirm_event();
        first_packet_after_confirm = packet_count + 1;
        wait_queue_empty(300);
        dac_cycles(12);
        queue_packet(16, 0, 0, 60);
        wait_queue_empty(300);
        dac_cycles(12);
        check(!event_open && !pend_valid, $sformatf("DR12 offset %0d: set C did not reach the FIR", offset));
        expect_active_set(set_c, $sformatf("DR12 offset %0d", offset));
      end

      // GAPS AND PACKET ENDS WITH SET 1 WHILE CHIP_SET TOGGLES
      for (int i = 0; i < 12; i++) begin
        queue_packet(10 + $urandom % 10, 1, 0, 70);
        queue_gap(1 + $urandom % 6, 1);
        for (int m = 0; m < 6; m++) beat_queue.push_back(make_beat(random_chips(70), 1, 0, m == 5));
        queue_gap($urandom % 3, 1);
        for (int m = 0; m < 8; m++) begin
          beat_queue.push_back(make_beat(random_chips(70), 1, 0, 0));
          if (m % 3 == 1) queue_gap(1 + $urandom % 2, 1);
        end
        beat_queue.push_back(make_beat(random_chips(70), 1, 0, 1));
        queue_gap(2 + $urandom % 5, 1);
      end
      wait_queue_empty(2000);
      dac_cycles(20);
      stop_transmit();
    endtask

    // Refused commands, runs aborted by hresetn and the ERROR cases of the interface.
    task run_commands();
      bit ok;
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] unused;
      logic [31:0] saved [8];
      int outcome;
      int previous_trained [MAX_TAPS];
      logic [15:0] read_only [$];
      basic_setup(420);

      // SIZE, ALIGNMENT AND MAPPING
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        ahb_transfer(1, LOOP_DELAY, 99, 3'(size), unused, outcome);
        check(outcome == ERROR, $sformatf("write with hsize %0d: expected ERROR, got %s", size, outcome_name(outcome)));
        ahb_transfer(0, LOOP_DELAY, 0, 3'(size), value, outcome);
        check(outcome == ERROR, $sformatf("read with hsize %0d: expected ERROR, got %s", size, outcome_name(outcome)));
      end
      for (int offset = 1; offset < 4; offset++) begin
        ahb_transfer(1, LOOP_DELAY + 16'(offset), 98, 3'b010, unused, outcome);
        check(outcome == ERROR, $sformatf("write at %h: expected ERROR, got %s", LOOP_DELAY + offset, outcome_name(outcome)));
        ahb_transfer(0, TEMPLATE + 16'(offset), 0, 3'b010, value, outcome);
        check(outcome == ERROR, $sformatf("read at %h: expected ERROR, got %s", TEMPLATE + offset, outcome_name(outcome)));
      end
      expect_reg(LOOP_DELAY, config_loop_delay, "LOOP_DELAY after refused sizes and alignments");
      read_only = '{LINK, COEF_ACTIVE, COEF_TRAINED + 4, LAG, ERR_ENERGY, POWER + 8, MASK_FLAGS, REF0, REF1 + 4, REF2, CAP0 + 8, CAP1};
      foreach (read_only[i]) begin
        ahb_transfer(1, read_only[i], 32'h0000_0155, 3'b010, unused, outcome);
        check(outcome == ERROR, $sformatf("write to read-only %h: expected ERROR, got %s", read_only[i], outcome_name(outcome)));
      end
      expect_reg(COEF_ACTIVE, 1024, "COEF_ACTIVE[0] after a refused write");
      expect_reg(LAG, 0, "LAG after a refused write");
      expect_reg(MASK_FLAGS, 0, "MASK_FLAGS after a refused write");
      expect_reg(CMD, 0, "CMD reads as 0");
      ahb_transfer(0, LINK, 0, 3'b010, value, outcome);
      check(outcome == OKAY && ahb_waits == 0, $sformatf("LINK read: %s with %0d wait states", outcome_name(outcome), ahb_waits));

      // IDLE and BUSY transfers get a zero-wait OKAY.
      @(posedge hclk);
      #2;
      hsel = 1;
      for (int i = 0; i < 4; i++) begin
        htrans = (i % 2) ? 2'b01 : 2'b00;
        haddr = CTRL;
        hwrite = 1;
        @(negedge hclk);
        check(hreadyout === 1'b1 && hresp === 1'b0, "IDLE or BUSY transfer: expected a zero-wait OKAY");
        @(posedge hclk);
        #2;
      end
      ahb_idle();
      expect_reg(CTRL, 0, "CTRL after IDLE and BUSY transfers");

      // COMMANDS THAT DO NOT FIT
      command(0, 1, "CMD with no bit");
      command(CMD_ARM | CMD_TRAIN, 1, "CMD with two bits");
      command(CMD_TRAIN, 1, "TRAIN without a record");
      command(CMD_MONITOR, 1, "MONITOR without a record");
      read_status(status);
      write_reg(STATUS, 32'h1000);
      read_status(value);
      check(value[REFUSED] === 1'b0, "writing 1 to REFUSED must clear it");
      start_transmit();
      ahb_transfer(1, TEMPLATE, 0, 3'b010, unused, outcome);
      check(outcome == ERROR, $sformatf("template write while transmitting: expected ERROR, got %s", outcome_name(outcome)));
      ahb_transfer(0, TEMPLATE, 0, 3'b010, value, outcome);
      check(outcome == ERROR, $sformatf("template read while transmitting: expected ERROR, got %s", outcome_name(outcome)));
      arm_record(ok);
      command(CMD_ARM, 1, "ARM while armed");
      ahb_transfer(0, REF0, 0, 3'b010, value, outcome);
      check(outcome == ERROR, $sformatf("record buffer read while ARMED: expected ERROR, got %s", outcome_name(outcome)));
      command(CMD_TRAIN, 1, "TRAIN while armed");
      queue_packet(560, 0, 1, 55);
      wait_status(REC_VALID, 1, 30, "record", status);
      fetch_record(0, ok);
      config_loop_delay = int'($floor(lag_true + 0.5));
      write_reg(LOOP_DELAY, 7);
      command(CMD_TRAIN, 1, "TRAIN with LOOP_DELAY 7");
      write_reg(LOOP_DELAY, 241);
      command(CMD_TRAIN, 1, "TRAIN with LOOP_DELAY 241");
      write_reg(LOOP_DELAY, config_loop_delay);

      // COMMANDS DURING TRAINING
      reference_train(coef_active);
      command(CMD_TRAIN, 0, "TRAIN");
      read_status(status);
      check(status[TRAINING] === 1'b1 && status[TRAIN_VALID] === 1'b0, $sformatf("TRAIN: STATUS %h", status));
      read_reg(ERR_ENERGY, value);
      check(value === 0, $sformatf("ERR_ENERGY[0] of an unfinished pass must read 0, got %h", value));
      command(CMD_ARM, 1, "ARM during training");
      command(CMD_MONITOR, 1, "MONITOR during training");
      command(CMD_TRAIN, 1, "TRAIN during training");
      command(CMD_APPLY, 1, "APPLY during training");
      write_reg(LOOP_DELAY, 99, ERROR);
      write_reg(STEP, 32'h0301, ERROR);
      write_reg(PASSES, 5, ERROR);
      write_reg(GAIN, 2000, ERROR);
      ahb_transfer(0, CAP1, 0, 3'b010, value, outcome);
      check(outcome == ERROR, $sformatf("record buffer read while TRAINING: expected ERROR, got %s", outcome_name(outcome)));
      wait_status(TRAIN_VALID, 1, 400, "training", status);
      pend_valid = 1;
      pend_coef = expect_trained;
      check_training("after refused commands");
      expect_config("after training");
      fetch_record(0, ok);
      for (int k = 0; k < MAX_TAPS; k++) previous_trained[k] = expect_trained[k];

      // MONITOR, WITH COMMANDS AND WRITES THAT MUST BE REFUSED
      reference_monitor();
      command(CMD_MONITOR, 0, "MONITOR");
      command(CMD_TRAIN, 1, "TRAIN during the monitor");
      command(CMD_ARM, 1, "ARM during the monitor");
      write_reg(BIN_COEF, 32'h1234, ERROR);
      write_reg(LIMIT + 4, 32'h55, ERROR);
      ahb_transfer(0, REF2, 0, 3'b010, value, outcome);
      check(outcome == ERROR, $sformatf("record buffer read while MONITORING: expected ERROR, got %s", outcome_name(outcome)));
      expect_reg(POWER, 0, "POWER[0] during the first monitor run");
      wait_status(MON_VALID, 1, 400, "monitor", status);
      check_monitor("monitor");
      expect_config("after the monitor");

      // Swap the trained set in, so that a later pending set can only come from a new run.
      queue_packet(20, 0, 0, 60);
      wait_queue_empty(300);
      dac_cycles(12);
      read_status(status);
      check(status[PENDING] === 1'b0, $sformatf("the trained set must be swapped in at the next packet, STATUS %h", status));

      // HRESETN DURING TRAINING AND DURING THE MONITOR
      clear_sticky();
      command(CMD_TRAIN, 0, "TRAIN before hresetn");
      dac_cycles(1500);
      pulse_hreset();
      read_status(status);
      check(status[ABORTED] === 1'b1 && status[TRAINING] === 1'b0 && status[TRAIN_VALID] === 1'b0 && status[PENDING] === 1'b0,
            $sformatf("hresetn during training: expected ABORTED without TRAINING, TRAIN_VALID or PENDING, STATUS %h", status));
      for (int k = 0; k < MAX_TAPS; k++)
        expect_reg(COEF_TRAINED + 16'(4 * k), coef_word(previous_trained[k]), $sformatf("COEF_TRAINED[%0d] after the aborted run", k));
      expect_config("after the aborted training");
      queue_packet(20, 1, 0, 60);
      wait_queue_empty(300);
      dac_cycles(12);
      expect_active_set(coef_active, "after the aborted training");
      clear_sticky();
      command(CMD_MONITOR, 0, "MONITOR before hresetn");
      dac_cycles(2000);
      pulse_hreset();
      read_status(status);
      check(status[ABORTED] === 1'b1 && status[MONITORING] === 1'b0 && status[MON_VALID] === 1'b0,
            $sformatf("hresetn during the monitor: expected ABORTED without MONITORING or MON_VALID, STATUS %h", status));
      check_monitor("after the aborted monitor");
      write_reg(STATUS, 32'h0800);
      read_status(status);
      check(status[ABORTED] === 1'b0, "writing 1 to ABORTED must clear it");
      stop_transmit();

      // dac_rst_n returns the results of both runs to their reset values.
      pulse_dac_reset();
      after_dac_reset();
      wait_link_clear();
      expect_reset_registers("after dac_rst_n behind training and monitor results");
    endtask

    // CLOCK CONTROLLERS AT THE PORTS
    // Both start just after a falling edge of scan_clk.
    task check_capture_pulses(input string when);
      int changes_before;
      #2;
      scan_en = 0;
      changes_before = dac_changes;
      repeat (3) begin
        @(negedge scan_clk_free);
        check(scan_out === '0, $sformatf("%s: scan_out must be 0 in capture, got %h", when, scan_out));
      end
      check(dac_changes - changes_before == 2, $sformatf("%s: dac_data changed %0d times, the controller gives two pulses",
                                                 when, dac_changes - changes_before));
    endtask

    // Shift with scan_clk stopped: a netlist with chains would load them from scan_in,
    // so the run only checks that nothing moves without a clock pulse.
    task check_quiet_shift(input string when);
      int changes_before;
      #2;
      scan_en = 1;
      changes_before = dac_changes;
      repeat (2) @(negedge scan_clk_free);
      check(dac_changes == changes_before, $sformatf("%s: dac_data changed %0d times with scan_clk stopped", when,
                                                     dac_changes - changes_before));
    endtask

    // While alternating beats fill the pipeline, dac_data changes at every dac_clk domain step.
    // A capture that runs through the test sequence stores one word per adc_clk domain step,
    // so the words taken while adc_data holds a marker count those steps.
    task run_test_modes();
      logic [31:0] status;
      logic [63:0] marker;
      logic [63:0] word;
      real deadline;
      bit ok;
      int first_marker;
      int markers;
      int expected_steps;
      basic_setup(420);
      start_transmit();

      // ALTERNATING BEATS WITH A RECORD RUNNING
      arm_record(ok);
      for (int m = 0; m < 400; m++) beat_queue.push_back(make_beat((m % 2) ? 8'hFF : 8'h55, 0, m == 0, 0));
      deadline = $realtime + 5000.0;
      while (record_start_edge < 0 && $realtime < deadline) @(posedge dac_clk);
      check(record_start_edge >= 0, "test modes: the record did not start");
      dac_cycles(100);
      for (int e = 1; e <= 8; e++)
        check(dac_history[ring(dac_edge - e)] !== dac_history[ring(dac_edge - e - 1)],
              $sformatf("test modes: dac_data did not change at edge %0d before the shift", dac_edge - e));

      // SHIFT AND CAPTURE
      // scan_clk is stopped through the whole sequence, so each domain moves only on its
      // controller's capture pulses: two a capture, four in all. Every mode change is made
      // just after a dac_clk edge, which is also 0.2 ns after an adc_clk edge, so the
      // marker covers exactly the capture steps.
      marker = 64'h5AA5_5AA5_5AA5_5AA5;
      model_on = 0;
      @(negedge scan_clk_free);
      scan_hold = 1;
      @(posedge dac_clk);
      #1.5;
      beat_queue.delete();
      chip_valid = 0;
      adc_hold = 1;
      adc_data = marker;
      dac_changes = 0;
      scan_steps = 0;
      count_steps = 1;
      test_mode = 1;
      scan_en = 1;
      repeat (2) @(negedge scan_clk_free);
      check(dac_changes == 0, $sformatf("first shift: dac_data changed %0d times with scan_clk stopped", dac_changes));
      check_capture_pulses("first capture");
      check_quiet_shift("second shift");
      check_capture_pulses("second capture");
      expected_steps = 4;
      @(posedge dac_clk);
      #1.5;
      test_mode = 0;
      adc_hold = 0;
      count_steps = 0;
      @(negedge scan_clk_free);
      scan_hold = 0;
      check(dac_changes == expected_steps, $sformatf("test modes: dac_data changed %0d times in test mode, expected %0d",
                                                     dac_changes, expected_steps));

      // WORDS CAPTURED IN TEST MODE
      wait_status(REC_VALID, 1, 30, "record through the test modes", status);
      check(status[CAP_FAILED] === 1'b0, $sformatf("record through the test modes: CAP_FAILED set, STATUS %h", status));
      first_marker = -1;
      markers = 0;
      for (int w = 0; w < 512; w++) begin
        read_cap_word(w, word);
        if (word === marker) begin
          if (first_marker < 0) first_marker = w;
          check(w == first_marker + markers, $sformatf("capture word %0d holds the marker apart from the others", w));
          markers++;
        end
      end
      check(markers == expected_steps, $sformatf("the capture took %0d adc_clk domain steps in test mode, expected %0d",
                                                 markers, expected_steps));
      note($sformatf("test modes: %0d steps per domain, marker in capture words %0d to %0d", expected_steps, first_marker,
                     first_marker + markers - 1));
      stop_transmit();
    endtask

    // ACCESS TIMING
    function real dac_edge_time(input longint index);
      return dac_origin + real'(index) * dac_period;
    endfunction

    // The dac_clk edge that carries out an access whose first data-phase cycle ends at the
    // hclk edge at data_edge, or -1 where a dac_clk edge lies within the margin of that edge.
    function longint access_edge(input real data_edge);
      longint last_edge;
      last_edge = longint'($floor((data_edge - dac_origin) / dac_period));
      if (data_edge - dac_edge_time(last_edge) < EDGE_MARGIN_NS || dac_edge_time(last_edge + 1) - data_edge < EDGE_MARGIN_NS)
        return -1;
      return last_edge + ACCESS_EDGE;
    endfunction

    function bit inside_phase(input real data_edge, input real low, input real high);
      real phase;
      phase = dac_edge_time(access_edge(data_edge) - ACCESS_EDGE + 1) - data_edge;
      return phase >= low && phase < high;
    endfunction

    function real hclk_edge_from(input real base, input real time_ns);
      return base + $ceil((time_ns - base) / HCLK_PERIOD) * HCLK_PERIOD;
    endfunction

    // The master drives the address just after the first hclk edge that follows the
    // request, so the request goes out three periods before the planned edge.
    task timed_transfer(input bit write, input logic [15:0] address, input logic [31:0] data, input real data_edge,
                        output logic [31:0] read_data, output int outcome);
      real start;
      start = data_edge - 3.0 * HCLK_PERIOD;
      if (start - $realtime > 100.0) #(start - 100.0 - $realtime);
      while ($realtime < start - 0.5) @(posedge hclk);
      #1;
      ahb_transfer(write, address, data, 3'b010, read_data, outcome);
      check(ahb_data_edge > data_edge - 0.01 && ahb_data_edge < data_edge + 0.01,
            $sformatf("timed access to %h: first data-phase cycle ended at %t, planned at %t", address, ahb_data_edge, data_edge));
    endtask

    // Each CTRL write is carried out at the edge that the access rule gives, so chip_ready
    // follows at the next edge. The writes fall at different dac_clk phases, and every
    // second one follows the write before it with the single idle hclk cycle of the master.
    task check_access_edge();
      real base;
      real data_edge;
      longint planned;
      longint seen;
      logic [31:0] unused;
      int outcome;
      bit level;
      real previous_end;
      @(posedge hclk);
      base = $realtime;
      previous_end = 0.0;
      for (int i = 0; i < 8; i++) begin
        level = (i % 2 == 0);
        if (level) begin
          data_edge = hclk_edge_from(base, $realtime) + 6.0 * HCLK_PERIOD;
          while (access_edge(data_edge) < 0 || !inside_phase(data_edge, 1.0 + 0.75 * i, 2.5 + 0.75 * i))
            data_edge += HCLK_PERIOD;
        end else begin
          data_edge = hclk_edge_from(base, $realtime) + 2.0 * HCLK_PERIOD;
          while (access_edge(data_edge) < 0) data_edge += HCLK_PERIOD;
        end
        planned = access_edge(data_edge);
        fork
          timed_transfer(1, CTRL, 32'(level), data_edge, unused, outcome);
          begin
            @(negedge dac_clk);
            while (chip_ready !== level && dac_edge < planned + 12) @(negedge dac_clk);
            seen = dac_edge;
          end
        join
        tx_enabled = level;
        check(outcome == OKAY, $sformatf("timed CTRL write: %s", outcome_name(outcome)));
        check(seen == planned + 1,
              $sformatf("CTRL.TX_EN %0d carried out at edge %0d by the access rule, but chip_ready changed at edge %0d",
                        level, planned, seen));
        note($sformatf("CTRL.TX_EN %0d: first dac_clk edge %.3f ns after the data-phase edge, %.0f ns after the transfer before, chip_ready changed at edge %0d",
                       level, dac_edge_time(planned - ACCESS_EDGE + 1) - data_edge, data_edge - previous_end, seen));
        previous_end = $realtime - 2.0;
      end
    endtask

    // Hclk edges for a MONITOR write and for an access carried out offset dac_clk edges
    // after the edge that sets MON_VALID. Both accesses start on hclk edges, so the dac_clk
    // edges between them depend on how far apart in time they are. A step of the hclk phase
    // between them (shift) is what reaches every offset.
    task plan_monitor(input int offset, output real command_edge, output real access_time, output real shift);
      real base;
      longint command_at;
      longint target;
      @(posedge hclk);
      base = $realtime;
      for (int n = 6; n < 200; n++) begin
        command_edge = base + n * HCLK_PERIOD;
        command_at = access_edge(command_edge);
        if (command_at < 0) continue;
        target = command_at + MONITOR_CYCLES + offset;
        for (int step = 0; step < 4; step++) begin
          shift = 5.0 * step;
          access_time = hclk_edge_from(base + shift, dac_edge_time(target - ACCESS_EDGE) + EDGE_MARGIN_NS);
          if (access_edge(access_time) == target) return;
        end
      end
      fail($sformatf("no pair of hclk edges places an access %0d edges from the end of a monitor run", offset));
      command_edge = -1.0;
    endtask

    // MONITOR, then one access offset edges after the edge that sets MON_VALID: a write of
    // 1 to MASK_FAIL, or a STATUS read. The run is waited for and its STATUS returned.
    task timed_monitor(input int offset, input bit clear, input string what, output logic [31:0] read_value,
                       output logic [31:0] status);
      real command_edge;
      real access_time;
      real shift;
      int outcome;
      logic [31:0] unused;
      read_value = 'x;
      status = 'x;
      plan_monitor(offset, command_edge, access_time, shift);
      if (command_edge < 0.0) return;
      timed_transfer(1, CMD, CMD_MONITOR, command_edge, unused, outcome);
      check(outcome == OKAY, $sformatf("%s: MONITOR write %s", what, outcome_name(outcome)));
      hclk_shift_ns = shift;
      @(posedge hclk);
      note($sformatf("%s: MONITOR at edge %0d, STATUS access at edge %0d after an hclk phase step of %.0f ns", what,
                     access_edge(command_edge), access_edge(access_time), shift));
      timed_transfer(clear, STATUS, clear ? (32'h1 << MASK_FAIL) : 32'h0, access_time, read_value, outcome);
      check(outcome == OKAY, $sformatf("%s: STATUS access %s", what, outcome_name(outcome)));
      wait_status(MON_VALID, 1, 400, what, status);
      check(status[REFUSED] === 1'b0 && status[MONITORING] === 1'b0,
            $sformatf("%s: the monitor run was refused or did not end, STATUS %h", what, status));
    endtask

    // A monitor run with every limit at its maximum, which leaves MASK_FAIL as it was.
    task unflagged_monitor(input bit mask_fail_before);
      logic [31:0] status;
      for (int b = 0; b < 4; b++) write_reg(LIMIT + 16'(4 * b), 32'hFFFF_FFFF);
      command(CMD_MONITOR, 0, "MONITOR without a flag");
      wait_status(MON_VALID, 1, 400, "monitor run without a flag", status);
      expect_reg(MASK_FLAGS, 0, "MASK_FLAGS of the run without a flag");
      if (mask_fail_before)
        check(status[MASK_FAIL] === 1'b1, $sformatf("an unflagged monitor run cleared MASK_FAIL, STATUS %h", status));
      else
        check(status[MASK_FAIL] === 1'b0, $sformatf("an unflagged monitor run set MASK_FAIL, STATUS %h", status));
      for (int b = 0; b < 4; b++) write_reg(LIMIT + 16'(4 * b), bin_limit[b]);
    endtask

    // RELEASE 1.1: STATUS.MASK_FAIL
    task run_mask_fail();
      bit ok;
      bit cleared [7];
      string outcomes;
      logic [31:0] status;
      logic [31:0] value;
      basic_setup(420);

      // ACCESS RULE SEEN AT CHIP_READY
      check_access_edge();

      // ONE RECORD FOR EVERY MONITOR RUN
      start_transmit();
      record_once(560, 55, 0, ok);
      fetch_record(0, ok);
      stop_transmit();
      for (int b = 0; b < 4; b++) begin
        bin_limit[b] = 0;
        write_reg(LIMIT + 16'(4 * b), 0);
      end
      reference_monitor();
      note($sformatf("mask_fail: powers %0d %0d %0d %0d against limits of 0, flags %b", expect_power[0], expect_power[1],
                     expect_power[2], expect_power[3], expect_flags));
      check(expect_flags != 0, "mask_fail: the record gives no flag with limits of 0");

      // SET AT THE EDGE THAT SETS MON_VALID
      timed_monitor(0, 0, "flagged run, STATUS read at the set's edge", value, status);
      check(value[MONITORING] === 1'b1 && value[MON_VALID] === 1'b0 && value[MASK_FAIL] === 1'b0,
            $sformatf("STATUS read at the edge that sets MON_VALID must show the edge before it (MONITORING only), got %h", value));
      check(status[MASK_FAIL] === 1'b1, $sformatf("a flagged monitor run did not set MASK_FAIL, STATUS %h", status));
      check_monitor("flagged run");

      // WRITES THAT KEEP IT, AND THE CLEAR
      write_reg(STATUS, 0);
      read_status(status);
      check(status[MASK_FAIL] === 1'b1, $sformatf("a STATUS write of 0 cleared MASK_FAIL, STATUS %h", status));
      write_reg(STATUS, (32'h1 << ABORTED) | (32'h1 << REFUSED));
      read_status(status);
      check(status[MASK_FAIL] === 1'b1, $sformatf("writing 1 to ABORTED and REFUSED cleared MASK_FAIL, STATUS %h", status));
      write_reg(CMD, 0);
      write_reg(STATUS, 32'h1 << MASK_FAIL);
      read_status(status);
      check(status[MASK_FAIL] === 1'b0 && status[REFUSED] === 1'b1,
            $sformatf("writing 1 to MASK_FAIL must clear it and keep REFUSED, STATUS %h", status));
      write_reg(STATUS, 32'h1 << REFUSED);

      // A RUN WITHOUT A FLAG DOES NOT SET IT
      unflagged_monitor(0);

      // SET AGAIN, SEEN FROM THE EDGE AFTER
      timed_monitor(1, 0, "flagged run, STATUS read at the edge after the set", value, status);
      check(value[MONITORING] === 1'b0 && value[MON_VALID] === 1'b1 && value[MASK_FAIL] === 1'b1,
            $sformatf("STATUS read at the edge after the one that sets MON_VALID must show MON_VALID and MASK_FAIL, got %h", value));
      check(status[MASK_FAIL] === 1'b1, $sformatf("a flagged monitor run did not set MASK_FAIL, STATUS %h", status));

      // A RUN WITHOUT A FLAG KEEPS IT
      unflagged_monitor(1);

      // CLEAR SWEPT ACROSS THE SET'S EDGE
      // The runs go from the earliest clear on, so the bit is set before each clear that
      // comes before the set's edge.
      outcomes = "";
      for (int offset = -3; offset <= 3; offset++) begin
        timed_monitor(offset, 1, $sformatf("clear at %0d", offset), value, status);
        cleared[offset + 3] = (status[MASK_FAIL] === 1'b0);
        outcomes = {outcomes, cleared[offset + 3] ? " clear" : " set"};
        if (offset < 0)
          check(!cleared[offset + 3], $sformatf("a clear %0d edges before the set's edge was not overridden, STATUS %h", -offset, status));
        else if (offset == 0)
          check(!cleared[offset + 3], $sformatf("a clear at the set's edge won, STATUS %h", status));
        else
          check(cleared[offset + 3], $sformatf("a clear %0d edges after the set's edge did not clear MASK_FAIL, STATUS %h", offset, status));
      end
      check(!cleared[3] && cleared[4],
            $sformatf("MASK_FAIL must survive a clear at the set's edge and not one an edge later; after clears at -3 to 3 it was%s",
                      outcomes));
      note($sformatf("mask_fail: after clears at -3 to 3 MASK_FAIL was%s", outcomes));
    endtask

    // RELEASE 2.1: UNMAPPED ADDRESSES
    function logic [31:0] unmapped_data(input logic [15:0] address);
      return {16'hA5C3, address};
    endfunction

    // Every named word below 0x0100, and in each buffer the words that the unmapped writes
    // of the run name in haddr[10:2] (0 to 128, 256, 510 and 511), so that a decode that
    // aliases an unmapped write shows.
    function void list_image();
      int words [$];
      logic [15:0] offset;
      image_listed.delete();
      for (int address = 0; address < 'h100; address += 4)
        if (!unmapped(16'(address))) image_listed[16'(address)] = 1;
      for (int w = 0; w <= 128; w++) words.push_back(w);
      words.push_back(256);
      words.push_back(510);
      words.push_back(511);
      foreach (words[i]) begin
        offset = 16'(4 * words[i]);
        for (int bank = 0; bank < 4; bank++) image_listed[TEMPLATE + 16'(bank << 11) + offset] = 1;
        image_listed[REF0 + offset] = 1;
        image_listed[REF1 + offset] = 1;
        image_listed[REF2 + offset] = 1;
        image_listed[CAP0 + offset] = 1;
        image_listed[CAP1 + offset] = 1;
      end
    endfunction

    task read_image(input bit compare, input string when);
      bus_step_t  steps [$];
      bus_reply_t replies [$];
      logic [15:0] address;
      foreach (image_listed[listed]) steps.push_back(bus_step(0, listed));
      ahb_pipeline(steps, replies);
      foreach (steps[i]) begin
        address = steps[i].address;
        check(replies[i].outcome == OKAY && !$isunknown(replies[i].data),
              $sformatf("image %s: read of %h gave %s and %h, expected OKAY", when, address, outcome_name(replies[i].outcome),
                        replies[i].data));
        if (!compare) image_value[address] = replies[i].data;
        else check(replies[i].data === image_value[address],
                   $sformatf("image %s: %h reads %h, before them %h", when, address, replies[i].data, image_value[address]));
      end
    endtask

    // IDLE and BUSY get a zero-wait OKAY wherever they point. Otherwise an unmapped word
    // answers with the two-cycle ERROR, and a named one with OKAY and, for a read of a word
    // in the image, its value.
    function void expect_reply(input bus_reply_t reply, input bus_step_t step, input string what);
      string access;
      access = $sformatf("%s, %s %h", what, step.write ? "write to" : "read of", step.address);
      if (step.trans[1] == 1'b0)
        check(reply.outcome == OKAY && reply.waits == 0,
              $sformatf("%s: %s, expected a zero-wait OKAY, got %s after %0d wait states", access,
                        step.trans[0] ? "BUSY" : "IDLE", outcome_name(reply.outcome), reply.waits));
      else if (unmapped(step.address))
        check(reply.outcome == ERROR && reply.waits == 1,
              $sformatf("%s: unmapped, expected the two-cycle ERROR, got %s after %0d wait states", access,
                        outcome_name(reply.outcome), reply.waits));
      else if (step.write || !image_value.exists(step.address))
        check(reply.outcome == OKAY, $sformatf("%s: expected OKAY, got %s", access, outcome_name(reply.outcome)));
      else
        check(reply.outcome == OKAY && reply.data === image_value[step.address],
              $sformatf("%s: expected OKAY and %h, got %s and %h", access, image_value[step.address],
                        outcome_name(reply.outcome), reply.data));
    endfunction

    function void expect_pair(input bus_step_t first_step, input bus_step_t second_step, input bus_reply_t first_reply,
                              input bus_reply_t second_reply, input string what);
      expect_reply(first_reply, first_step, what);
      expect_reply(second_reply, second_step, $sformatf("%s, next in the pipeline", what));
    endfunction

    // SEQ for the next word of an incrementing burst, NONSEQ where it would cross 1 KB
    function logic [1:0] burst_trans(input logic [15:0] address);
      return (address[9:0] == 10'd0) ? 2'b10 : 2'b11;
    endfunction

    // Both edges of a hole, read and written, each in a pipeline with the word beside it. The
    // word after the last hole is CTRL, because the address wraps.
    task check_hole(input int h);
      bus_step_t   below;
      bus_step_t   above;
      bus_step_t   first_read;
      bus_step_t   last_read;
      bus_step_t   after_last;
      bus_step_t   first_write;
      bus_step_t   last_write;
      bus_reply_t  reply [2];
      string       what;
      what = $sformatf("hole %h-%h", HOLE_FIRST[h], HOLE_LAST[h] + 16'd3);
      below = bus_step(0, HOLE_FIRST[h] - 16'd4);
      above = bus_step(0, HOLE_LAST[h] + 16'd4);
      first_read = bus_step(0, HOLE_FIRST[h], 0, burst_trans(HOLE_FIRST[h]));
      last_read = bus_step(0, HOLE_LAST[h]);
      after_last = bus_step(0, above.address, 0, burst_trans(above.address));
      first_write = bus_step(1, HOLE_FIRST[h], unmapped_data(HOLE_FIRST[h]));
      last_write = bus_step(1, HOLE_LAST[h], unmapped_data(HOLE_LAST[h]));

      // READS ACROSS BOTH EDGES
      ahb_pair(below, first_read, reply[0], reply[1]);
      expect_pair(below, first_read, reply[0], reply[1], what);
      ahb_pair(last_read, after_last, reply[0], reply[1]);
      expect_pair(last_read, after_last, reply[0], reply[1], what);

      // WRITES, EACH FOLLOWED BY A READ OF THE WORD BESIDE IT
      ahb_pair(first_write, below, reply[0], reply[1]);
      expect_pair(first_write, below, reply[0], reply[1], what);
      ahb_pair(last_write, above, reply[0], reply[1]);
      expect_pair(last_write, above, reply[0], reply[1], what);

      // TWO ERRORS IN A ROW
      ahb_pair(last_read, first_write, reply[0], reply[1]);
      expect_pair(last_read, first_write, reply[0], reply[1], what);
    endtask

    task run_unmapped();
      bit ok;
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] unused;
      int outcome;
      bus_step_t  steps [$];
      bus_reply_t replies [$];
      logic [15:0] probes [$];
      logic [15:0] previous;
      real reset_start;
      longint errors_before;
      basic_setup(420);

      // QUIET STATE WITH A RECORD IN THE BUFFERS
      start_transmit();
      record_once(560, 55, 0, ok);
      stop_transmit();
      read_status(status);
      check(status[TX_ACTIVE] === 1'b0 && status[TX_DRAINED] === 1'b1 && status[ARMED] === 1'b0 && status[RECORDING] === 1'b0
            && status[TRAINING] === 1'b0 && status[MONITORING] === 1'b0 && status[REC_VALID] === 1'b1,
            $sformatf("unmapped: the block must be quiet with a record in its buffers, STATUS %h", status));
      list_image();
      read_image(0, "before the unmapped accesses");
      errors_before = ahb_errors_seen;

      // EDGES OF EVERY HOLE
      for (int h = 0; h < HOLES; h++) check_hole(h);

      // READ-WRITE NEIGHBOURS
      // COEF_SW[4] reads as zero below five taps, and BIN_COEF[0] takes the write that
      // follows an ERROR.
      steps.delete();
      steps.push_back(bus_step(1, COEF_SW + 16'd16, 32'h0000_0123));
      steps.push_back(bus_step(1, HOLE_FIRST[0], unmapped_data(HOLE_FIRST[0]), 2'b11));
      steps.push_back(bus_step(1, HOLE_LAST[0], unmapped_data(HOLE_LAST[0])));
      steps.push_back(bus_step(1, BIN_COEF, 32'h0000_1357, 2'b11));
      ahb_pipeline(steps, replies);
      foreach (steps[i]) expect_reply(replies[i], steps[i], "read-write neighbours");
      expect_reg(COEF_SW + 16'd16, (ntaps == 5) ? 32'h0000_0123 : 32'h0, "COEF_SW[4] written before an unmapped write");
      expect_reg(BIN_COEF, 32'h0000_1357, "BIN_COEF[0] written after an unmapped write");
      write_reg(COEF_SW + 16'd16, image_value[COEF_SW + 16'd16]);
      write_reg(BIN_COEF, image_value[BIN_COEF]);

      // EVERY WORD BELOW 0x0200
      steps.delete();
      for (int address = 0; address < 'h200; address += 4)
        steps.push_back(bus_step(0, 16'(address), 0, burst_trans(16'(address))));
      ahb_pipeline(steps, replies);
      foreach (steps[i]) expect_reply(replies[i], steps[i], "read sweep");
      steps.delete();
      previous = 16'hFFFF;
      for (int address = 0; address < 'h200; address += 4) begin
        if (!unmapped(16'(address))) continue;
        steps.push_back(bus_step(1, 16'(address), unmapped_data(16'(address)), (16'(address) == previous + 16'd4) ? 2'b11 : 2'b10));
        previous = 16'(address);
      end
      ahb_pipeline(steps, replies);
      foreach (steps[i]) expect_reply(replies[i], steps[i], "write sweep");

      // ONE ADDRESS BIT AT A TIME, AND BUFFER WORDS WITH THE LOW BITS OF A HOLE
      probes = '{16'h0200, 16'h0400, 16'h0800, 16'h1000, 16'h2000, 16'h4000, 16'h7FF8, 16'hCFFC, 16'hD000, 16'hE000,
                 16'h8034, 16'h98F4, 16'hA0BC, 16'hB03C, 16'hC0FC, 16'hC7FC};
      steps.delete();
      foreach (probes[i]) begin
        steps.push_back(bus_step(0, probes[i]));
        if (unmapped(probes[i])) steps.push_back(bus_step(1, probes[i], unmapped_data(probes[i])));
      end
      ahb_pipeline(steps, replies);
      foreach (steps[i]) expect_reply(replies[i], steps[i], "address probes");

      // NAMED SLOTS THAT READ AS ZERO
      for (int k = ntaps; k < MAX_TAPS; k++) begin
        expect_reg(COEF_SW + 16'(4 * k), 0, $sformatf("COEF_SW[%0d] at or above the tap count", k));
        expect_reg(COEF_ACTIVE + 16'(4 * k), 0, $sformatf("COEF_ACTIVE[%0d] at or above the tap count", k));
        expect_reg(COEF_TRAINED + 16'(4 * k), 0, $sformatf("COEF_TRAINED[%0d] at or above the tap count", k));
      end

      // IDLE AND BUSY AT BOTH EDGES, THEN BADLY FORMED TRANSFERS
      steps.delete();
      for (int h = 0; h < HOLES; h++) begin
        steps.push_back(bus_step(h % 2, HOLE_FIRST[h], unmapped_data(HOLE_FIRST[h]), 2'b00));
        steps.push_back(bus_step(h % 2, HOLE_LAST[h], unmapped_data(HOLE_LAST[h]), 2'b01));
      end
      steps.push_back(bus_step(0, HOLE_FIRST[0] + 16'd1));
      steps.push_back(bus_step(1, HOLE_LAST[6], 32'hFF, 2'b10, 3'b000));
      ahb_pipeline(steps, replies);
      foreach (steps[i]) expect_reply(replies[i], steps[i], "IDLE, BUSY and badly formed");

      // NOTHING CHANGED
      read_image(1, "after the unmapped accesses");
      note($sformatf("unmapped: %0d ERROR responses, %0d words read back, STATUS %h before them", ahb_errors_seen - errors_before,
                     image_value.num(), image_value[STATUS]));

      // FIRST CYCLE AFTER HRESETN
      assert_hreset();
      ahb_transfer(0, LINK, 0, 3'b010, value, outcome, 1);
      check(outcome == OKAY && ahb_waits == 0 && value[31:1] === 31'd0,
            $sformatf("LINK read in the first cycle after hresetn: %s after %0d wait states, value %h", outcome_name(outcome),
                      ahb_waits, value));
      assert_hreset();
      ahb_transfer(0, HOLE_FIRST[4], 0, 3'b010, value, outcome, 1);
      check(outcome == ERROR && ahb_waits == 1,
            $sformatf("unmapped read of %h in the first cycle after hresetn: %s after %0d wait states, expected the two-cycle ERROR",
                      HOLE_FIRST[4], outcome_name(outcome), ahb_waits));
      assert_hreset();
      ahb_transfer(1, HOLE_LAST[5], unmapped_data(HOLE_LAST[5]), 3'b010, unused, outcome, 1);
      check(outcome == ERROR && ahb_waits == 1,
            $sformatf("unmapped write to %h in the first cycle after hresetn: %s after %0d wait states, expected the two-cycle ERROR",
                      HOLE_LAST[5], outcome_name(outcome), ahb_waits));
      expect_config("after the unmapped accesses behind hresetn");

      // DAC_CLK DOMAIN IN RESET
      @(posedge dac_clk);
      #2;
      dac_rst_n = 0;
      reset_start = $realtime;
      after_dac_reset();
      hclk_cycles(4);
      steps.delete();
      steps.push_back(bus_step(0, HOLE_FIRST[2]));
      steps.push_back(bus_step(0, LINK));
      steps.push_back(bus_step(1, HOLE_LAST[3], unmapped_data(HOLE_LAST[3])));
      steps.push_back(bus_step(1, HOLE_FIRST[6], unmapped_data(HOLE_FIRST[6])));
      ahb_pipeline(steps, replies);
      expect_reply(replies[0], steps[0], "dac_rst_n low");
      check(replies[1].outcome == OKAY && replies[1].waits == 0 && replies[1].data === 32'h1,
            $sformatf("dac_rst_n low: LINK read after an ERROR gave %s after %0d wait states and %h, expected a zero-wait 1",
                      outcome_name(replies[1].outcome), replies[1].waits, replies[1].data));
      expect_reply(replies[2], steps[2], "dac_rst_n low");
      expect_reply(replies[3], steps[3], "dac_rst_n low");
      ahb_transfer(0, STATUS, 0, 3'b010, value, outcome);
      check(outcome == ERROR, $sformatf("dac_rst_n low: STATUS read gave %s, expected ERROR", outcome_name(outcome)));
      if ($realtime < reset_start + 160.0) #(reset_start + 160.0 - $realtime);
      dac_rst_n = 1;
      wait_link_clear();
      ahb_transfer(0, HOLE_LAST[1], 0, 3'b010, value, outcome);
      check(outcome == ERROR && ahb_waits == 1,
            $sformatf("unmapped read of %h after dac_rst_n: %s after %0d wait states, expected the two-cycle ERROR", HOLE_LAST[1],
                      outcome_name(outcome), ahb_waits));
      expect_reg(STATUS, 32'h2, "STATUS after dac_rst_n");
    endtask

  endclass

  bench_procedures bench = new;

  initial begin : adc_driver
    adc_data = '0;
    forever begin
      @(negedge adc_clk);
      if (!adc_hold) adc_data = loop_enable ? bench.loopback_word(adc_next_edge) : 64'h0;
    end
  end

  always @(posedge adc_clk) adc_history[ring(adc_edge)] = adc_data;

  always @(dac_data) if (count_steps) dac_changes++;

  always @(posedge scan_clk) if (count_steps && test_mode === 1'b1 && scan_en === 1'b1) scan_steps++;

  // The tester's scan clock, stopped while scan_hold is set; the hold changes only while it is low.
  always @(scan_clk_free or scan_hold) scan_clk = scan_clk_free & ~scan_hold;

  initial begin : chip_driver
    beat_t head;
    chip_valid = 0;
    chip_data = '0;
    chip_set = 0;
    chip_pre = 0;
    chip_last = 0;
    forever begin
      @(posedge dac_clk);
      if (chip_valid === 1'b1 && ready_at_edge === 1'b1 && beat_queue.size() > 0) void'(beat_queue.pop_front());
      if (count_throughput && chip_valid === 1'b1 && tx_enabled) chip_offered_cycles++;
      if (count_throughput && chip_valid === 1'b1 && ready_at_edge === 1'b1) chips_accepted += 4;
      #1;
      if (beat_queue.size() == 0) begin
        chip_valid = 0;
        chip_data = 8'($urandom);
        chip_pre = 1'($urandom);
        chip_last = 1'($urandom);
      end else begin
        head = beat_queue[0];
        chip_valid = head.valid;
        chip_data = head.data;
        chip_set = head.set;
        chip_pre = head.pre;
        chip_last = head.last;
        // An idle entry lasts one cycle and may carry a set change.
        if (!head.valid) void'(beat_queue.pop_front());
      end
    end
  end

  always @(negedge dac_clk) ready_at_edge = chip_ready;

  initial begin : scoreboard
    beat_t  beat;
    bit     ready;
    bit     accepted;
    bit     enter;
    longint next_edge;
    forever begin
      @(negedge dac_clk);
      dac_history[ring(dac_edge)] = dac_data;
      if (!model_on) continue;
      bench.check(scan_out === '0, "scan_out must be 0 in functional mode");

      // OUTPUT OF THE LAST EDGE
      if (dac_rst_n !== 1'b1) begin
        bench.check(dac_data === '0, $sformatf("dac_data must be zero in dac_clk reset, got %h", dac_data));
        bench.check(chip_ready === 1'b0, "chip_ready must be low in dac_clk reset");
      end else begin
        bench.model_output(dac_edge, dac_data);
        bench.latency_observe(dac_edge, dac_data);
      end

      // INPUT OF THE NEXT EDGE
      next_edge = dac_edge + 1;
      if (dac_rst_n !== 1'b1) begin
        bench.model_reset();
        continue;
      end
      ready = (chip_ready === 1'b1);
      accepted = ready && (chip_valid === 1'b1);
      beat.valid = chip_valid;
      beat.set = chip_set;
      beat.pre = chip_pre;
      beat.last = chip_last;
      beat.data = chip_data;
      if (ready) last_ready_edge = next_edge;
      enter = ready || (next_edge <= last_ready_edge + 2);
      if (accepted && measure_latency && model_first && beat.data[1:0] inside {2'b01, 2'b11} && latency_start < 0)
        latency_start = next_edge;
      if (accepted) last_accept_edge = next_edge;
      if (accepted && beat.pre && record_arm_seen) begin
        record_start_edge = next_edge;
        record_arm_seen = 0;
      end
      bench.model_enter(next_edge, enter, accepted, beat);
    end
  end

  // The bus itself is driven by one process, so that the transfer code exists once.
  initial begin : ahb_master
    logic ready_sample;
    logic resp_sample;
    logic [31:0] data_sample;
    bit   taken;
    bit   error_first;
    bus_step_t  step;
    bus_step_t  next_step;
    bus_reply_t reply;
    request_valid = 0;
    request_done = 0;
    forever begin
      wait (request_valid);
      request_valid = 0;
      reply_steps.delete();
      @(posedge hclk);
      #2;
      if (request_release) hresetn = 1;
      step = request_steps[0];
      hsel = 1;
      haddr = step.address;
      htrans = step.trans;
      hwrite = step.write;
      hsize = step.size;

      // ADDRESS PHASE
      taken = 0;
      for (int cycle = 0; cycle < 64 && !taken; cycle++) begin
        @(negedge hclk);
        ready_sample = hreadyout;
        @(posedge hclk);
        if (ready_sample === 1'b1 && hresetn === 1'b1) taken = 1;
      end

      // DATA PHASES
      foreach (request_steps[i]) begin
        step = request_steps[i];
        #2;
        if (taken && i + 1 < request_steps.size()) begin
          next_step = request_steps[i + 1];
          hsel = 1;
          haddr = next_step.address;
          htrans = next_step.trans;
          hwrite = next_step.write;
          hsize = next_step.size;
        end else begin
          bench.ahb_idle();
        end
        hwdata = step.write ? step.data : 32'($urandom);
        reply.outcome = TIMEOUT;
        reply.waits = 0;
        reply.data = 'x;
        if (taken) begin
          ahb_data_phase = 1;
          ahb_waits = 0;
          error_first = 0;
          for (int cycle = 0; cycle < 200; cycle++) begin
            @(negedge hclk);
            ready_sample = hreadyout;
            resp_sample = hresp;
            data_sample = hrdata;
            if (hresetn !== 1'b1) begin
              reply.outcome = ABANDONED;
              break;
            end
            if (error_first) bench.check(resp_sample === 1'b1 && ready_sample === 1'b1,
                                   $sformatf("AHB ERROR at %h: second cycle must have hresp and hreadyout high", step.address));
            if (resp_sample === 1'b1 && ready_sample === 1'b1 && !error_first)
              bench.fail($sformatf("AHB ERROR at %h: one-cycle ERROR response", step.address));
            bench.check(!$isunknown({ready_sample, resp_sample}), $sformatf("AHB %h: hreadyout or hresp unknown", step.address));
            @(posedge hclk);
            if (i == 0 && cycle == 0) ahb_data_edge = $realtime;
            if (ready_sample === 1'b1) begin
              reply.outcome = (resp_sample === 1'b1) ? ERROR : OKAY;
              reply.data = data_sample;
              break;
            end
            error_first = (resp_sample === 1'b1);
            ahb_waits++;
          end
          reply.waits = ahb_waits;
        end
        if (reply.outcome == ERROR) ahb_errors_seen++;
        reply_steps.push_back(reply);

        // The next address phase is taken at the edge that ends this data phase.
        taken = (reply.outcome == OKAY || reply.outcome == ERROR);
      end
      if (ahb_data_phase) begin
        #2;
        ahb_data_phase = 0;
      end
      request_done = 1;
    end
  end

  // RUN ENTRY
  initial begin : main
    $timeformat(-9, 3, " ns", 12);
    failures = 0;
    checks = 0;
    printed_failures = 0;
    ntaps = 4;
    dac_period = 8.0128;
    void'($value$plusargs("period_ns=%f", dac_period));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    dac_origin = 3.0;
    dac_edge = -1;
    adc_edge = 0;
    adc_ppm = 0.0;
    adc_period = dac_period;
    adc_shift_ns = 0.0;
    hclk_origin = 1.7;
    hclk_shift_ns = 0.0;
    dac_clk = 0;
    adc_clk = 0;
    hclk = 0;
    scan_clk = 0;
    scan_clk_free = 0;
    scan_hold = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    hwdata = '0;
    ahb_busy = 0;
    ahb_data_phase = 0;
    bench.ahb_idle();
    loop_enable = 1;
    adc_hold = 0;
    count_steps = 0;
    dac_changes = 0;
    scan_steps = 0;
    loop_delay_samples = 20;
    loop_phase_eighths = 3;
    loop_gain_num = 7;
    loop_gain_den = 8;
    config_loop_delay = 48;
    config_mu = 48;
    config_shift = 7;
    config_passes = 1;
    config_gain = 1170;
    bin_coef = '{16'sd31000, 16'sd23170, 16'sd0, -16'sd23170};
    bin_limit = '{32'd1000, 32'hFFFF_FFFF, 32'd0, 32'd5000};
    bench.set_pulse_shapes();
    model_on = 0;
    bench.model_reset();
    packet_count = 0;
    dac_mismatches = 0;
    words_checked = 0;
    words_clamped = 0;
    watch_clamping = 0;
    latency_max = 0;
    latency_min = 1000;
    latency_count = 0;
    chips_accepted = 0;
    chip_offered_cycles = 0;
    count_throughput = 0;
    tx_enabled = 0;
    swap_check_on = 0;
    measure_latency = 0;
    last_accept_edge = -1;
    first_packet_after_confirm = 1 << 30;
    stream_on = 0;
    dac_rst_n = 0;
    adc_rst_n = 0;
    hresetn = 0;
    watchdog_us = 4000.0;
    fork
      run_dac_clock();
      run_adc_clock();
      run_hclk();
      run_clock(scan_clk_free, 40.0, 0.9);
      forever begin
        @(posedge scan_clk);
        scan_in = $urandom;
      end
      forever begin
        @(negedge hclk);
        if (hresetn === 1'b0 && model_on) bench.check(hreadyout === 1'b1, "hreadyout must be high while hresetn is low");
        if (hsel === 1'b0 && model_on && hresetn === 1'b1 && !ahb_data_phase)
          bench.check(hresp === 1'b0, "hresp must be low outside a transfer");
      end
      begin
        #(watchdog_us * 1000.0);
        bench.fail($sformatf("watchdog: run %s did not finish within %.0f us", test_name, watchdog_us));
        bench.finish_run();
      end
    join_none

    // Resets start high and fall after time zero, so that every asynchronous
    // reset sees an edge even where a two-state start has put it low already.
    dac_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    hresetn = 1'b1;
    #1;
    bench.reset_all();
    bench.note($sformatf("run %s, seed %0d, dac_clk period %.4f ns", test_name, seed, dac_period));
    case (test_name)
      "workload":      bench.run_workload();
      "resets":        bench.run_resets();
      "record_resets": bench.run_record_resets();
      "loop_gain":     bench.run_loop_gain();
      "adc_phase":     bench.run_adc_phase();
      "drain":         bench.run_drain();
      "coef_swap":     bench.run_coef_swap();
      "commands":      bench.run_commands();
      "test_modes":    bench.run_test_modes();
      "mask_fail":     bench.run_mask_fail();
      "unmapped":      bench.run_unmapped();
      default:         bench.fail($sformatf("unknown run %s", test_name));
    endcase
    bench.finish_run();
  end

endmodule

// Self-checking unit testbench of the lag search and LMS trainer.
`timescale 1ns/1ps

module dpd_lms_tb;

  localparam int NTAPS = 3;
  localparam int WORDS = 512;
  localparam int CFG_WORDS = 36;
  localparam logic [31:0] CFG_TRAILER = 32'h600D_CA5E;   // last configuration word
  localparam logic [79:0] UNLOADED = {5{16'hDEAD}};
  localparam int MARKS = 8;
  localparam int RUN_LIMIT = 200000;        // cycles from start to done
  localparam int LATENCY_LIMIT = 8;
  localparam real HALF_PERIOD = 4.0064;

  // CONFIGURATION WORD INDICES (model/gen_cases.py)
  localparam int CFG_LOOP_DELAY = 0;
  localparam int CFG_GAIN = 1;
  localparam int CFG_MU = 2;
  localparam int CFG_SHIFT = 3;
  localparam int CFG_PASSES = 4;
  localparam int CFG_COEF_INIT = 5;
  localparam int CFG_LAG = 10;
  localparam int CFG_FRAC = 11;
  localparam int CFG_EDGE = 12;
  localparam int CFG_ENERGY = 13;
  localparam int CFG_COEF_TRAINED = 21;
  localparam int CFG_MARK_COUNT = 26;
  localparam int CFG_MARKS = 27;
  localparam int CFG_END = 35;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic abort = 1'b0;
  logic [7:0] loop_delay = '0;
  logic [7:0] mu = '0;
  logic [4:0] shift = '0;
  logic [2:0] passes = '0;
  logic [11:0] gain = '0;
  logic [12*NTAPS-1:0] coef_init = '0;

  logic busy;
  logic done;
  logic [7:0] lag;
  logic [3:0] frac;
  logic lag_edge;
  logic [8*32-1:0] energy;
  logic [12*NTAPS-1:0] coef_trained;
  logic [12*NTAPS-1:0] weights_view;
  logic ref_rd_en;
  logic [8:0] ref_rd_addr;
  logic [79:0] ref_rd_data;
  logic cap_rd_en;
  logic [8:0] cap_rd_addr;
  logic [63:0] cap_rd_data;

  always #(HALF_PERIOD) clk = ~clk;

  dpd_lms #(.NTAPS(NTAPS)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .abort        (abort),
    .loop_delay   (loop_delay),
    .mu           (mu),
    .shift        (shift),
    .passes       (passes),
    .gain         (gain),
    .coef_init    (coef_init),
    .busy         (busy),
    .done         (done),
    .lag          (lag),
    .frac         (frac),
    .lag_edge     (lag_edge),
    .energy       (energy),
    .coef_trained (coef_trained),
    .weights_view (weights_view),
    .ref_rd_en    (ref_rd_en),
    .ref_rd_addr  (ref_rd_addr),
    .ref_rd_data  (ref_rd_data),
    .cap_rd_en    (cap_rd_en),
    .cap_rd_addr  (cap_rd_addr),
    .cap_rd_data  (cap_rd_data)
  );

  // BUFFERS
  logic [79:0] ref_mem [WORDS];
  logic [63:0] cap_mem [WORDS];
  logic [31:0] cfg [CFG_WORDS];

  // READ PORTS
  // A request seen at edge E is held in the owner's address register from E,
  // the SRAM samples it at E+1 and the owner's output register takes the word
  // at E+2, so rd_data is valid in the cycle after E+2.
  logic ref_addr_en = 1'b0;
  logic [8:0] ref_addr_q = '0;
  logic [79:0] ref_sram_q = '0;
  logic [79:0] ref_data_q = '0;
  logic cap_addr_en = 1'b0;
  logic [8:0] cap_addr_q = '0;
  logic [63:0] cap_sram_q = '0;
  logic [63:0] cap_data_q = '0;
  logic cap_sampled = 1'b0;                 // SRAM took cap_sampled_addr at the last edge
  logic [8:0] cap_sampled_addr = '0;

  always @(posedge clk) begin
    ref_addr_en <= ref_rd_en;
    ref_addr_q <= ref_rd_addr;
    if (ref_addr_en) begin
      ref_sram_q <= ref_mem[ref_addr_q];
    end
    ref_data_q <= ref_sram_q;

    cap_addr_en <= cap_rd_en;
    cap_addr_q <= cap_rd_addr;
    if (cap_addr_en) begin
      cap_sram_q <= cap_mem[cap_addr_q];
    end
    cap_sampled <= cap_addr_en;
    cap_sampled_addr <= cap_addr_q;
    cap_data_q <= cap_sram_q;
  end

  assign ref_rd_data = ref_data_q;
  assign cap_rd_data = cap_data_q;

  // CYCLE COUNT AND MISSES
  int cycle = 0;
  int misses = 0;
  int latency_max = -1;
  int latency_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void miss(string case_name, string field, longint expected, longint got);
    $display("MISMATCH case=%s field=%s expected=%0d got=%0d", case_name, field, expected, got);
    misses++;
  endfunction

  function automatic longint signed12(logic [11:0] value);
    return longint'($signed(value));
  endfunction

  // LATENCY MARKS
  // train_latency_cycles is counted from the edge at which the capture SRAM
  // samples the word address of a marked sample (one edge after the trainer's
  // request is registered) to the first edge after which weights_view differs
  // from its value before that edge. The read of marked sample m is the
  // (m mod 8)-th port B read of word m/8 in the run, counted from 0, or the
  // last read of that word before the change if the trainer reads it fewer
  // times. Every other capture sample is zero, so only a mark moves the view.
  bit measuring = 1'b0;
  int mark_count = 0;
  int mark_sample [MARKS];
  int mark_reads [MARKS];
  int mark_read_edge [MARKS][16];
  bit mark_done [MARKS];
  int mark_latency [MARKS];
  logic [12*NTAPS-1:0] view_before = '0;

  always @(negedge clk) begin
    if (measuring) begin
      if (cap_sampled) begin
        for (int p = 0; p < mark_count; p++) begin
          if (!mark_done[p] && cap_sampled_addr == 9'(mark_sample[p] / 8) && mark_reads[p] < 16) begin
            mark_read_edge[p][mark_reads[p]] = cycle;
            mark_reads[p]++;
          end
        end
      end
      if (weights_view !== view_before) begin
        for (int p = 0; p < mark_count; p++) begin
          if (!mark_done[p] && mark_reads[p] > 0) begin
            int index;
            index = (mark_sample[p] % 8 < mark_reads[p]) ? mark_sample[p] % 8 : mark_reads[p] - 1;
            mark_latency[p] = cycle - mark_read_edge[p][index];
            mark_done[p] = 1'b1;
            break;
          end
        end
      end
    end
    view_before = weights_view;
  end

  // ONE RUN
  // Files are checked for presence and length before use, so that a missing
  // or short vector file fails the case instead of running on stale data.
  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_case(string dir, string name, string data);
    string cfg_path;
    string ref_path;
    string cap_path;
    bit loaded;
    cfg_path = {dir, "/lms_", name, "_cfg.hex"};
    ref_path = {dir, "/lms_", data, "_ref.hex"};
    cap_path = {dir, "/lms_", data, "_cap.hex"};
    loaded = file_present(cfg_path) && file_present(ref_path) && file_present(cap_path);
    if (loaded) begin
      cfg[CFG_END] = '0;
      ref_mem[WORDS-1] = UNLOADED;
      cap_mem[WORDS-1] = UNLOADED[63:0];
      $readmemh(cfg_path, cfg);
      $readmemh(ref_path, ref_mem);
      $readmemh(cap_path, cap_mem);
      loaded = cfg[CFG_END] == CFG_TRAILER && ref_mem[WORDS-1] !== UNLOADED && cap_mem[WORDS-1] !== UNLOADED[63:0];
    end
    if (!loaded) begin
      $display("MISMATCH case=%s field=vectors expected=loaded got=missing or short in %s", name, dir);
      misses++;
    end
    return loaded;
  endfunction

  task automatic drive_config();
    loop_delay = cfg[CFG_LOOP_DELAY][7:0];
    gain = cfg[CFG_GAIN][11:0];
    mu = cfg[CFG_MU][7:0];
    shift = cfg[CFG_SHIFT][4:0];
    passes = cfg[CFG_PASSES][2:0];
    for (int k = 0; k < NTAPS; k++) begin
      coef_init[12*k +: 12] = cfg[CFG_COEF_INIT + k][11:0];
    end
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic check_results(string name);
    if (lag !== cfg[CFG_LAG][7:0]) miss(name, "lag", cfg[CFG_LAG], lag);
    if (frac !== cfg[CFG_FRAC][3:0]) miss(name, "frac", longint'($signed(cfg[CFG_FRAC][3:0])), longint'($signed(frac)));
    if (lag_edge !== cfg[CFG_EDGE][0]) miss(name, "lag_edge", cfg[CFG_EDGE], lag_edge);
    for (int p = 0; p < 8; p++) begin
      if (energy[32*p +: 32] !== cfg[CFG_ENERGY + p]) begin
        miss(name, $sformatf("energy[%0d]", p), cfg[CFG_ENERGY + p], energy[32*p +: 32]);
      end
    end
    for (int k = 0; k < NTAPS; k++) begin
      if (coef_trained[12*k +: 12] !== cfg[CFG_COEF_TRAINED + k][11:0]) begin
        miss(name, $sformatf("coef_trained[%0d]", k), signed12(cfg[CFG_COEF_TRAINED + k][11:0]),
             signed12(coef_trained[12*k +: 12]));
      end
    end
  endtask

  task automatic run_case(string dir, string name, string data, bit measure);
    logic [7:0] lag_before;
    logic [3:0] frac_before;
    logic edge_before;
    logic [12*NTAPS-1:0] coef_before;
    logic [8*32-1:0] energy_done;
    int started;
    int done_cycles;
    bit finished;

    if (!load_case(dir, name, data)) begin
      return;
    end
    drive_config();
    lag_before = lag;
    frac_before = frac;
    edge_before = lag_edge;
    coef_before = coef_trained;

    mark_count = measure ? int'(cfg[CFG_MARK_COUNT]) : 0;
    for (int p = 0; p < MARKS; p++) begin
      mark_sample[p] = int'(cfg[CFG_MARKS + p]);
      mark_reads[p] = 0;
      mark_done[p] = 1'b0;
      mark_latency[p] = -1;
    end
    measuring = measure;

    if (busy !== 1'b0) miss(name, "busy before start", 0, busy);
    pulse_start();
    started = cycle;
    @(negedge clk);
    if (busy !== 1'b1) miss(name, "busy after start", 1, busy);
    if (energy !== '0) miss(name, "energy cleared at start", 0, 1);

    finished = 1'b0;
    done_cycles = 0;
    while (!finished && cycle - started < RUN_LIMIT) begin
      if (done === 1'b1) begin
        finished = 1'b1;
      end else begin
        if (lag !== lag_before || frac !== frac_before || lag_edge !== edge_before) begin
          miss(name, "lag written before completion", 0, 1);
          lag_before = lag;
          frac_before = frac;
          edge_before = lag_edge;
        end
        if (coef_trained !== coef_before) begin
          miss(name, "coef_trained written before completion", 0, 1);
          coef_before = coef_trained;
        end
        for (int p = int'(passes) + 1; p < 8; p++) begin
          if (energy[32*p +: 32] !== '0) miss(name, $sformatf("energy[%0d] of an unused pass", p), 0, energy[32*p +: 32]);
        end
        @(negedge clk);
      end
    end
    if (!finished) begin
      $display("BENCH FAIL: case %s hung, no done within %0d cycles", name, RUN_LIMIT);
      $fatal(1, "watchdog");
    end
    $display("case %s done after %0d cycles", name, cycle - started);
    check_results(name);
    lag_before = lag;
    frac_before = frac;
    edge_before = lag_edge;
    coef_before = coef_trained;
    energy_done = energy;
    @(negedge clk);
    if (done !== 1'b0) miss(name, "done width", 1, 2);
    if (busy !== 1'b0) miss(name, "busy after done", 0, busy);
    if (lag !== lag_before || frac !== frac_before || lag_edge !== edge_before) miss(name, "lag held after done", 0, 1);
    if (coef_trained !== coef_before) miss(name, "coef_trained held after done", 0, 1);
    if (energy !== energy_done) miss(name, "energy held after done", 0, 1);
    measuring = 1'b0;

    if (measure) begin
      if (mark_count != MARKS) miss(name, "mark count", MARKS, mark_count);
      for (int p = 0; p < mark_count; p++) begin
        if (!mark_done[p]) begin
          $display("MISMATCH case=%s field=latency mark %0d (sample %0d) expected=a view change got=none after %0d reads",
                   name, p, mark_sample[p], mark_reads[p]);
          misses++;
        end else begin
          $display("latency case=%s sample=%0d position=%0d lag_mod8=%0d cycles=%0d",
                   name, mark_sample[p], mark_sample[p] % 8, int'(lag) % 8, mark_latency[p]);
          latency_count++;
          if (mark_latency[p] > latency_max) latency_max = mark_latency[p];
        end
      end
    end
  endtask

  // ABORT
  task automatic run_abort(string dir);
    logic [12*NTAPS-1:0] coef_before;
    logic [7:0] lag_before;
    bit done_seen = 1'b0;

    if (!load_case(dir, "nominal", "nominal")) begin
      return;
    end
    drive_config();
    coef_before = coef_trained;
    lag_before = lag;
    pulse_start();
    repeat (3000) begin
      @(negedge clk);
      if (done === 1'b1) done_seen = 1'b1;
    end
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    repeat (20) begin
      @(negedge clk);
      if (done === 1'b1) done_seen = 1'b1;
    end
    if (done_seen) miss("abort", "done", 0, 1);
    if (busy !== 1'b0) miss("abort", "busy 20 cycles after abort", 0, busy);
    if (coef_trained !== coef_before) miss("abort", "coef_trained kept", 0, 1);
    if (lag !== lag_before) miss("abort", "lag kept", lag_before, lag);
  endtask

  // SEQUENCE
  initial begin
    string dir;
    if (!$value$plusargs("cases=%s", dir)) begin
      dir = "tests/cases";
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (busy !== 1'b0 || done !== 1'b0) miss("reset", "busy/done", 0, 1);
    if (coef_trained !== '0) miss("reset", "coef_trained", 0, 1);

    run_case(dir, "nominal", "nominal", 1'b0);
    run_case(dir, "frac", "frac", 1'b0);
    run_case(dir, "edge", "edge", 1'b0);
    run_case(dir, "stress", "stress", 1'b0);
    run_case(dir, "clamp", "clamp", 1'b0);
    run_abort(dir);
    run_case(dir, "nominal", "nominal", 1'b0);
    for (int lag_low = 0; lag_low < 8; lag_low++) begin
      run_case(dir, $sformatf("mark%0d", lag_low), "mark", 1'b1);
    end

    if (latency_count != MARKS * 8) begin
      $display("MISMATCH case=marks field=latency samples expected=%0d got=%0d", MARKS * 8, latency_count);
      misses++;
    end
    $display("FIGURE train_latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT || latency_max < 0) begin
      $display("train_latency_cycles %0d is over the limit of %0d", latency_max, LATENCY_LIMIT);
      misses++;
    end
    if (misses == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d mismatches", misses);
      $fatal(1, "mismatches");
    end
  end

  // WATCHDOG
  initial begin
    #(2.0 * HALF_PERIOD * 3000000);
    $display("BENCH FAIL: watchdog, the bench did not finish");
    $fatal(1, "watchdog");
  end

endmodule

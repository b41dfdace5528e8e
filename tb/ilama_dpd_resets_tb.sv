// Testbench of the register access and the run abort under a lone reset, at the block's ports.
`timescale 1ns/1ps

module ilama_dpd_resets_tb;

  import ilama_dpd_tb_pkg::*;

  localparam real DAC_PERIOD = 8.0128;
  localparam real DAC_ORIGIN = 3.0;
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_ORIGIN = 1.7;
  localparam real ADC_ORIGIN = 4.3;

  // PORTS
  logic        dac_clk = 0;
  logic        adc_clk = 0;
  logic        hclk = 0;
  logic        scan_clk = 0;
  logic        dac_rst_n = 1;
  logic        adc_rst_n = 1;
  logic        hresetn = 1;
  logic        chip_valid = 0;
  logic        chip_ready;
  logic [7:0]  chip_data = '0;
  logic        chip_set = 0;
  logic        chip_pre = 0;
  logic        chip_last = 0;
  logic [79:0] dac_data;
  logic [63:0] adc_data = '0;
  logic        hsel = 0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  assign hready = hreadyout;

  ilama_dpd dut (.*);

  int  failures = 0;
  int  checks = 0;
  int  train_cycles;          // TRAIN to the end of TRAINING with PASSES 0
  longint dac_edge = -1;

  // CLOCKS
  // Each edge is placed from its index, so that the rounding of the time unit does not
  // build up over a run.
  initial begin
    #(DAC_ORIGIN);
    forever begin
      dac_edge++;
      dac_clk = 1;
      #(DAC_ORIGIN + (real'(dac_edge) + 0.5) * DAC_PERIOD - $realtime);
      dac_clk = 0;
      #(DAC_ORIGIN + real'(dac_edge + 1) * DAC_PERIOD - $realtime);
    end
  end

  initial begin
    longint index;
    index = 0;
    #(ADC_ORIGIN);
    forever begin
      adc_clk = 1;
      #(ADC_ORIGIN + (real'(index) + 0.5) * DAC_PERIOD - $realtime);
      adc_clk = 0;
      index++;
      #(ADC_ORIGIN + real'(index) * DAC_PERIOD - $realtime);
    end
  end

  initial begin
    #(HCLK_ORIGIN);
    forever begin
      hclk = 1;
      #(HCLK_PERIOD / 2.0);
      hclk = 0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // LOOPBACK
  // The ADC returns the upper eight bits of each DAC lane, one adc_clk edge late.
  always @(posedge adc_clk) begin
    for (int lane = 0; lane < 8; lane++) adc_data[8 * lane +: 8] <= dac_data[10 * lane + 2 +: 8];
  end

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t CHECK FAILED: %s", $realtime, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("%t %s", $realtime, message);
  endfunction

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OKAY:    return "OKAY";
      ERROR:   return "ERROR";
      default: return "ABANDONED";
    endcase
  endfunction

  // ACCESS TIMING
  function automatic real dac_edge_time(input longint index);
    return DAC_ORIGIN + real'(index) * DAC_PERIOD;
  endfunction

  // The dac_clk edge that carries out an access whose first data-phase cycle ends at the
  // hclk edge at data_edge, or -1 where a dac_clk edge lies within the margin of that edge.
  function automatic longint access_edge(input real data_edge);
    longint last_edge;
    last_edge = longint'($floor((data_edge - DAC_ORIGIN) / DAC_PERIOD));
    if (data_edge - dac_edge_time(last_edge) < EDGE_MARGIN_NS || dac_edge_time(last_edge + 1) - data_edge < EDGE_MARGIN_NS)
      return -1;
    return last_edge + ACCESS_EDGE;
  endfunction

  // A data-phase edge at least six hclk periods ahead whose access has a known dac_clk edge
  task automatic plan_access(output real data_edge, output longint carried);
    @(posedge hclk);
    data_edge = $realtime + 6.0 * HCLK_PERIOD;
    while (access_edge(data_edge) < 0) data_edge += HCLK_PERIOD;
    carried = access_edge(data_edge);
  endtask

  // AHB MASTER
  // One transfer with an idle bus before it. The address phase is driven just after the
  // hclk edge two periods before data_edge, or after the next edge where data_edge is 0.
  // The transfer is abandoned when hresetn falls.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data, input real data_edge,
                          output logic [31:0] read_data, output int outcome);
    @(posedge hclk);
    while (data_edge > 0.0 && $realtime < data_edge - 2.0 * HCLK_PERIOD - 0.5) @(posedge hclk);
    #1;
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = data;
    read_data = 'x;
    outcome = ABANDONED;
    forever begin
      @(negedge hclk);
      if (hresetn !== 1'b1) break;
      if (hreadyout === 1'b1) begin
        outcome = (hresp === 1'b1) ? ERROR : OKAY;
        read_data = hrdata;
        break;
      end
    end
    @(posedge hclk);
    if (data_edge > 0.0 && outcome != ABANDONED)
      check($realtime > data_edge - 0.01, $sformatf("transfer to %h ended before its planned data-phase edge", address));
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value, input int expected = OKAY);
    logic [31:0] unused;
    int outcome;
    transfer(1, address, value, 0.0, unused, outcome);
    check(outcome == expected, $sformatf("write of %h to %h: %s, expected %s", value, address, outcome_name(outcome),
                                         outcome_name(expected)));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    int outcome;
    transfer(0, address, 0, 0.0, value, outcome);
    check(outcome == OKAY && !$isunknown(value), $sformatf("read of %h: %s with %h", address, outcome_name(outcome), value));
  endtask

  task automatic wait_link_clear();
    logic [31:0] link;
    int reads;
    reads = 0;
    do begin
      read_reg(LINK, link);
      reads++;
    end while (link[0] !== 1'b0 && reads < 40);
    check(link[0] === 1'b0, "LINK.DAC_IN_RESET does not clear");
  endtask

  task automatic wait_status(input int bit_index, input bit level, input int limit_us, input string what,
                             output logic [31:0] status);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    do read_reg(STATUS, status);
    while (status[bit_index] !== level && $realtime < deadline);
    check(status[bit_index] === level, $sformatf("%s: STATUS bit %0d did not become %0d within %0d us (STATUS %h)", what,
                                                 bit_index, level, limit_us, status));
  endtask

  // hresetn low for four hclk cycles from the given time, released just after an hclk edge
  task automatic hreset_at(input real when);
    if (when > $realtime) #(when - $realtime);
    hresetn = 0;
    repeat (4) @(posedge hclk);
    #2;
    hresetn = 1;
    repeat (2) @(posedge hclk);
  endtask

  // SET-UP
  // The design's tap count is the number of COEF_SW words that keep a write.
  task automatic count_taps(output int taps);
    logic [31:0] value;
    taps = 0;
    for (int k = 0; k < MAX_TAPS; k++) write_reg(COEF_SW + 16'(4 * k), 32'(100 + k));
    for (int k = 0; k < MAX_TAPS; k++) begin
      read_reg(COEF_SW + 16'(4 * k), value);
      if (value == 32'(100 + k)) taps++;
    end
    for (int k = 0; k < MAX_TAPS; k++) write_reg(COEF_SW + 16'(4 * k), (k == 0) ? 32'd1024 : 32'd0);
  endtask

  // Every template word is written, so that the record holds known words.
  task automatic load_templates();
    for (int word = 0; word < 512; word++)
      write_reg(TEMPLATE + 16'(4 * word), {12'd0, 10'(word * 37 + 5), 10'(word * 11 + 300)});
  endtask

  // ARM, then one packet of preamble beats, and REC_VALID
  task automatic record(output bit ok);
    logic [31:0] status;
    int beats;
    write_reg(CTRL, 1);
    write_reg(CMD, CMD_ARM);
    @(posedge dac_clk);
    #1;
    chip_valid = 1;
    chip_pre = 1;
    beats = 0;
    while (beats < 600) begin
      chip_data = 8'($urandom);
      chip_last = (beats == 599);
      @(posedge dac_clk);
      if (chip_ready === 1'b1) beats++;
      #1;
    end
    chip_valid = 0;
    chip_pre = 0;
    chip_last = 0;
    wait_status(REC_VALID, 1, 30, "record", status);
    write_reg(CTRL, 0);
    wait_status(TX_DRAINED, 1, 5, "drain after the record", status);
    ok = (status[REC_VALID] === 1'b1);
  endtask

  // DAC_RST_N AGAINST A READ THAT THE DAC_CLK DOMAIN HAS ANSWERED
  // dac_rst_n is asserted offset ns after the edge that carries out a read. The read ends
  // with ERROR, or with OKAY and the value read, never with OKAY and another value.
  task automatic read_raced_by_dac_reset(input logic [15:0] address, input real offset, output bit good);
    real data_edge;
    longint carried;
    logic [31:0] expected;
    logic [31:0] value;
    int outcome;
    write_reg(CTRL, 1);
    write_reg(COEF_SW + 16'h4, 32'h123);
    read_reg(address, expected);
    plan_access(data_edge, carried);
    fork
      transfer(0, address, 0, data_edge, value, outcome);
      begin
        #(dac_edge_time(carried) + offset - $realtime);
        dac_rst_n = 0;
        #160.0;
        dac_rst_n = 1;
      end
    join
    good = (outcome == ERROR) || (outcome == OKAY && value === expected);
    check(good, $sformatf("read of %h with dac_rst_n %.0f ns after its edge: %s with %h, expected ERROR or OKAY with %h",
                          address, offset, outcome_name(outcome), value, expected));
    wait_link_clear();
  endtask

  // HRESETN SEEN IN THE CYCLE OF A TRAIN OR MONITOR
  // hresetn falls between the third and second dac_clk edge before the edge that carries
  // out the command, so the abort comes in the cycle of the command. The command is
  // refused or its run is aborted; either way the owner state returns to idle.
  task automatic command_raced_by_hreset(input logic [31:0] bits, input real lead, output bit good);
    real data_edge;
    longint carried;
    logic [31:0] unused;
    logic [31:0] status;
    int outcome;
    int busy_bit;
    string what;
    busy_bit = (bits == CMD_TRAIN) ? TRAINING : MONITORING;
    what = $sformatf("%s with hresetn %.0f ns before its edge", bits == CMD_TRAIN ? "TRAIN" : "MONITOR", lead);
    write_reg(STATUS, 32'h1800);
    plan_access(data_edge, carried);
    fork
      transfer(1, CMD, bits, data_edge, unused, outcome);
      hreset_at(dac_edge_time(carried) - lead);
    join
    wait_status(busy_bit, 0, bits == CMD_TRAIN ? 80 : 150, what, status);
    good = (status[busy_bit] === 1'b0);
    if (!good) begin
      hreset_at($realtime);
      wait_status(busy_bit, 0, 1, {what, ", after a second hresetn"}, status);
    end
    note($sformatf("%s: STATUS %h", what, status));
  endtask

  // HRESETN SEEN AT THE END OF A RUN
  // hresetn falls lead ns before the edge at which a run ends, where its done may meet the
  // abort. The run is reported completed (its valid bit, no ABORTED) or aborted (ABORTED,
  // no valid bit and no MASK_FAIL from it), never both.
  task automatic run_end_raced_by_hreset(input logic [31:0] bits, input real lead, output bit good);
    real data_edge;
    longint carried;
    logic [31:0] unused;
    logic [31:0] status;
    int outcome;
    int busy_bit;
    int valid_bit;
    int run_cycles;
    bit completed;
    string what;
    busy_bit = (bits == CMD_TRAIN) ? TRAINING : MONITORING;
    valid_bit = (bits == CMD_TRAIN) ? TRAIN_VALID : MON_VALID;
    run_cycles = (bits == CMD_TRAIN) ? train_cycles : MONITOR_CYCLES;
    what = $sformatf("%s with hresetn %.0f ns before its end", bits == CMD_TRAIN ? "TRAIN" : "MONITOR", lead);
    write_reg(STATUS, 32'h3800);
    plan_access(data_edge, carried);
    transfer(1, CMD, bits, data_edge, unused, outcome);
    check(outcome == OKAY, $sformatf("%s: command write %s", what, outcome_name(outcome)));
    hreset_at(dac_edge_time(carried + run_cycles) - lead);
    wait_status(busy_bit, 0, 5, what, status);
    completed = status[valid_bit];
    good = (status[valid_bit] !== status[ABORTED]) && (status[REFUSED] === 1'b0);
    if (bits == CMD_MONITOR) good &= (status[MASK_FAIL] === status[MON_VALID]);
    check(good, $sformatf("%s: STATUS %h, expected %s or ABORTED alone", what, status,
                          bits == CMD_TRAIN ? "TRAIN_VALID" : "MON_VALID with MASK_FAIL"));
    note($sformatf("%s: %s, STATUS %h", what, completed ? "completed" : "aborted", status));
  endtask

  // RUN
  initial begin
    bit ok;
    bit good;
    int misses;
    int taps;
    $timeformat(-9, 3, " ns", 12);
    #1;
    dac_rst_n = 0;
    adc_rst_n = 0;
    hresetn = 0;
    #160.0;
    dac_rst_n = 1;
    adc_rst_n = 1;
    @(posedge hclk);
    #2;
    hresetn = 1;
    wait_link_clear();
    count_taps(taps);
    check(taps >= 3 && taps <= 5, $sformatf("%0d taps found", taps));
    train_cycles = 4155 + 3593 + taps;
    note($sformatf("design has %0d taps", taps));
    load_templates();

    misses = 0;
    for (int offset = 0; offset <= 80; offset += 2) begin
      read_raced_by_dac_reset(STATUS, offset, good);
      misses += int'(!good);
      read_raced_by_dac_reset(COEF_SW + 16'h4, offset, good);
      misses += int'(!good);
    end
    note($sformatf("reads raced by dac_rst_n: %0d of 82 ended with OKAY and another value", misses));

    record(ok);
    check(ok, "no valid record for the runs");
    write_reg(PASSES, 0);
    for (int b = 0; b < 4; b++) write_reg(LIMIT + 16'(4 * b), 0);
    if (ok) begin
      for (int step = 0; step < 3; step++) begin
        command_raced_by_hreset(CMD_TRAIN, 23.0 - 3.0 * step, good);
        command_raced_by_hreset(CMD_MONITOR, 23.0 - 3.0 * step, good);
      end
      for (int step = 0; step < 7; step++) run_end_raced_by_hreset(CMD_TRAIN, 27.0 - 4.0 * step, good);
      for (int step = 0; step < 4; step++) run_end_raced_by_hreset(CMD_MONITOR, 26.0 - 4.0 * step, good);
    end

    $display("lone resets: %0d checks, %0d failed", checks, failures);
    if (failures == 0) $display("BENCH PASS");
    else $error("BENCH FAIL");
    $finish;
  end

  initial begin
    #3ms;
    $error("lone resets: the bench did not finish within 3 ms");
    $finish;
  end

endmodule

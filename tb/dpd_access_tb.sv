// Unit testbench of the register access crossing under a lone hresetn, with skewed field wires.
`timescale 1ns/1ps

module dpd_access_tb;

  localparam int  NTAPS = 3;
  localparam real DAC_PERIOD = 8.0128;
  localparam real HCLK_PERIOD = 20.0;
  localparam real FIELD_SKEW = 1.0;        // write and data wires lag the address wires

  localparam logic [15:0] CTRL   = 16'h0000;
  localparam logic [15:0] CMD    = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;

  logic dac_clk = 0;
  logic hclk = 0;
  logic dac_rst_n = 0;
  logic hresetn = 0;
  real  last_dac_edge = 0.0;

  // AHB
  logic        hsel = 0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // CROSSING WIRES
  logic        access_req;
  logic [15:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_write_late;
  logic [31:0] access_wdata_late;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        dac_in_reset;
  logic        h_in_reset;

  assign #(FIELD_SKEW) access_write_late = access_write;
  assign #(FIELD_SKEW) access_wdata_late = access_wdata;

  logic tx_en;
  logic cmd_arm;

  int failures = 0;
  int checks = 0;

  always #(DAC_PERIOD / 2.0) dac_clk = ~dac_clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  always @(posedge dac_clk) last_dac_edge = $realtime;

  dpd_ahb u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (3'b010),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .access_req   (access_req),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_ack   (access_ack),
    .access_rdata (access_rdata),
    .access_error (access_error),
    .dac_in_reset (dac_in_reset),
    .h_in_reset   (h_in_reset)
  );

  dpd_regs #(.NTAPS(NTAPS)) u_regs (
    .clk             (dac_clk),
    .rst_n           (dac_rst_n),
    .scan_en         (1'b0),
    .access_req      (access_req),
    .access_addr     (access_addr),
    .access_write    (access_write_late),
    .access_wdata    (access_wdata_late),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .h_in_reset      (h_in_reset),
    .dac_in_reset    (dac_in_reset),
    .tx_en           (tx_en),
    .tx_active       (tx_en),
    .tx_drained      (!tx_en),
    .coef_load       (),
    .coef_new        (),
    .coef_load_ready (1'b0),
    .coef_pending    (1'b0),
    .coef_active     ('0),
    .tmpl_req        (),
    .tmpl_write      (),
    .tmpl_bank       (),
    .tmpl_addr       (),
    .tmpl_wdata      (),
    .tmpl_done       (1'b0),
    .tmpl_rdata      ('0),
    .cmd_arm         (cmd_arm),
    .cmd_train       (),
    .cmd_monitor     (),
    .run_abort       (),
    .rec_armed       (1'b0),
    .rec_recording   (1'b0),
    .rec_training    (1'b0),
    .rec_monitoring  (1'b0),
    .rec_valid       (1'b0),
    .cap_failed      (1'b0),
    .loop_delay      (),
    .mu              (),
    .shift           (),
    .passes          (),
    .gain            (),
    .lms_done        (1'b0),
    .lag             ('0),
    .frac            ('0),
    .lag_edge        (1'b0),
    .energy          ('0),
    .coef_trained    ('0),
    .bin_coef        (),
    .limit           (),
    .mask_done       (1'b0),
    .power           ('0),
    .flags           ('0),
    .reg_ref_rd_en   (),
    .reg_ref_rd_addr (),
    .reg_cap_rd_en   (),
    .reg_cap_rd_addr (),
    .ref_rd_data     ('0),
    .cap_rd_data     ('0)
  );

  function void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t CHECK FAILED: %s", $realtime, message);
    end
  endfunction

  // One write, driven just after hclk edges. It ends when hreadyout is seen high in the
  // data phase, or when hresetn falls.
  task ahb_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = data;
    while (hresetn) begin
      @(posedge hclk);
      if (hreadyout || !hresetn) break;
    end
    #1;
  endtask

  task release_hreset();
    repeat (4) @(posedge hclk);
    #2;
    hresetn = 1;
    repeat (4) @(posedge hclk);
  endtask

  // hresetn falls lead ns before the dac_clk edge at which the dac_clk side loads the
  // fields (the edge after the one that raises request_take), so the clears of the address
  // and of the write and data wires can fall on either side of that edge.
  task raced_write(input logic [15:0] address, input logic [31:0] data, input real lead, input bit tx_before);
    real fall;
    fork
      ahb_write(address, data);
      begin
        @(posedge u_regs.request_take);
        fall = last_dac_edge + DAC_PERIOD - lead;
        #(fall - $realtime);
        hresetn = 0;
        @(posedge dac_clk);
        #0.1;
        check(u_regs.addr_q == address && u_regs.write_q == 1'b1 && u_regs.wdata_q == data,
              $sformatf("write of %h to %h, hresetn %.2f ns before the take: the dac_clk side took address %h, write %0d, data %h",
                        data, address, lead, u_regs.addr_q, u_regs.write_q, u_regs.wdata_q));
      end
    join
    release_hreset();
    repeat (4) @(posedge dac_clk);
    check(tx_en == tx_before, $sformatf("write of %h to %h, hresetn %.2f ns before the take: TX_EN went from %0d to %0d",
                                        data, address, lead, tx_before, tx_en));
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    #3;
    dac_rst_n = 1;
    hresetn = 1;
    #1;
    dac_rst_n = 0;
    hresetn = 0;
    #200;
    dac_rst_n = 1;
    release_hreset();
    repeat (4) @(posedge dac_clk);

    // ARM WITH TRANSMIT OFF
    for (real lead = -2.0; lead <= 3.0; lead += 0.25) begin
      raced_write(CMD, 32'h1, lead, 1'b0);
      if (tx_en) begin
        ahb_write(CTRL, 32'h0);
        repeat (8) @(posedge dac_clk);
      end
    end

    // STATUS CLEAR WITH TRANSMIT ON
    ahb_write(CTRL, 32'h1);
    repeat (8) @(posedge dac_clk);
    check(tx_en == 1'b1, "CTRL write of 1 did not set TX_EN");
    for (real lead = -2.0; lead <= 3.0; lead += 0.25) begin
      raced_write(STATUS, 32'h800, lead, 1'b1);
      if (!tx_en) begin
        ahb_write(CTRL, 32'h1);
        repeat (8) @(posedge dac_clk);
      end
    end

    $display("access bench: %0d checks, %0d failed", checks, failures);
    if (failures == 0) $display("BENCH PASS");
    else $error("BENCH FAIL");
    $finish;
  end

endmodule

// Transmit subsystem from the chip port to the DAC register.
module dpd_tx #(
  parameter int NTAPS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // CHIP PORT
  input  logic                chip_valid,
  input  logic [7:0]          chip_data,
  input  logic                chip_set,
  input  logic                chip_pre,
  input  logic                chip_last,
  output logic                chip_ready,

  // DAC
  output logic [79:0]         dac_data,

  // TRANSMIT CONTROL
  input  logic                tx_en,
  output logic                tx_active,
  output logic                tx_drained,

  // RECORD
  input  logic                rec_armed,
  output logic                rec_start,
  output logic                ref_start,
  output logic [79:0]         dac_next,

  // COEFFICIENTS
  input  logic                coef_load,
  input  logic [12*NTAPS-1:0] coef_new,
  output logic                coef_load_ready,
  output logic                coef_pending,
  output logic [12*NTAPS-1:0] coef_active,

  // TEMPLATE ACCESS
  input  logic                tmpl_req,
  input  logic                tmpl_write,
  input  logic [1:0]          tmpl_bank,
  input  logic [8:0]          tmpl_addr,
  input  logic [31:0]         tmpl_wdata,
  output logic                tmpl_done,
  output logic [31:0]         tmpl_rdata
);

  logic        pipe_enable;
  logic        pipe_gate_enable;
  logic        pipe_clk;
  logic        dac_out_clk;
  logic        bank_load;
  logic        bank_clk;
  logic        bank_gate_enable;
  logic        wdata_clk;
  logic        dac_zero;

  logic [7:0]  beat_chips;
  logic        beat_set;
  logic [5:0]  beat_history;
  logic        packet_start;

  logic [35:0] bank_addr;
  logic        bank_write;
  logic [19:0] bank_wdata;
  logic [79:0] bank_words;

  logic [79:0] result;

  assign tx_active = chip_ready;

  // CLOCK GATES
  // The banks have their own gate because template access runs while the
  // pipeline clock is stopped. Both gates are open during reset, so that the
  // SRAM pin registers take their synchronous reset and every gated flop sees
  // the reset at a clock edge as well.
  assign pipe_gate_enable = pipe_enable | ~rst_n;
  assign bank_gate_enable = bank_load | ~rst_n;

  dpd_clkgate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // The DAC output row has a gate of its own with the pipeline's enable, so
  // that its branch of the tree is short enough for the DAC port budget.
  dpd_clkgate u_dac_gate (
    .clk         (clk),
    .enable      (pipe_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (dac_out_clk)
  );

  dpd_clkgate u_bank_gate (
    .clk         (clk),
    .enable      (bank_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // The write data registers of all four banks load only on a template write.
  dpd_clkgate u_wdata_gate (
    .clk         (clk),
    .enable      (bank_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  // EDGE 0
  dpd_chip_if u_chip_if (
    .clk          (clk),
    .pipe_clk     (pipe_clk),
    .rst_n        (rst_n),
    .chip_valid   (chip_valid),
    .chip_data    (chip_data),
    .chip_set     (chip_set),
    .chip_pre     (chip_pre),
    .chip_last    (chip_last),
    .chip_ready   (chip_ready),
    .tx_en        (tx_en),
    .tx_drained   (tx_drained),
    .pipe_enable  (pipe_enable),
    .dac_zero     (dac_zero),
    .rec_armed    (rec_armed),
    .rec_start    (rec_start),
    .beat_chips   (beat_chips),
    .beat_set     (beat_set),
    .beat_history (beat_history),
    .packet_start (packet_start)
  );

  dpd_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_chips      (beat_chips),
    .beat_set        (beat_set),
    .beat_history    (beat_history),
    .pipe_enable     (pipe_enable),
    .bank_addr       (bank_addr),
    .bank_load       (bank_load),
    .bank_write      (bank_write),
    .bank_wdata      (bank_wdata),
    .bank_words      (bank_words),
    .tmpl_req        (tmpl_req),
    .tmpl_write      (tmpl_write),
    .tmpl_bank       (tmpl_bank),
    .tmpl_addr       (tmpl_addr),
    .tmpl_wdata      (tmpl_wdata),
    .tmpl_done       (tmpl_done),
    .tmpl_rdata      (tmpl_rdata)
  );

  // EDGES 1 AND 2
  for (genvar k = 0; k < 4; k++) begin : g_bank
    dpd_tmpl_bank u_bank (
      .bank_clk   (bank_clk),
      .wdata_clk  (wdata_clk),
      .rst_n      (rst_n),
      .addr       (bank_addr[9*k +: 9]),
      .write      (bank_write),
      .wdata      (bank_wdata),
      .word       (bank_words[20*k +: 20])
    );
  end

  // EDGES 3 TO 7
  dpd_fir #(
    .NTAPS (NTAPS)
  ) u_fir (
    .clk             (clk),
    .pipe_clk        (pipe_clk),
    .pipe_enable     (pipe_enable),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .packet_start    (packet_start),
    .beat_start      (rec_start),
    .samples         (bank_words),
    .coef_load       (coef_load),
    .coef_new        (coef_new),
    .coef_load_ready (coef_load_ready),
    .coef_pending    (coef_pending),
    .coef_active     (coef_active),
    .result          (result),
    .result_start    (ref_start)
  );

  // EDGE 8
  dpd_dac_out u_dac_out (
    .pipe_clk (dac_out_clk),
    .rst_n    (rst_n),
    .result   (result),
    .zero     (dac_zero),
    .dac_next (dac_next),
    .dac_data (dac_data)
  );

endmodule

// Predistorting UWB pulse synthesizer, top level.
module ilama_dpd #(
  parameter int NTAPS = 3
) (
  // CLOCKS AND RESETS
  input  logic        dac_clk,
  input  logic        adc_clk,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        dac_rst_n,
  input  logic        adc_rst_n,
  input  logic        hresetn,

  // CHIP PORT
  input  logic        chip_valid,
  output logic        chip_ready,
  input  logic [7:0]  chip_data,
  input  logic        chip_set,
  input  logic        chip_pre,
  input  logic        chip_last,

  // DAC AND ADC
  output logic [79:0] dac_data,
  input  logic [63:0] adc_data,

  // AHB-LITE SLAVE
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // CLOCKS
  logic dac_clk_ctl;
  logic adc_clk_ctl;
  logic hclk_ctl;

  dpd_occ u_dac_occ (
    .func_clk  (dac_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (dac_clk_ctl)
  );

  dpd_occ u_adc_occ (
    .func_clk  (adc_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (adc_clk_ctl)
  );

  dpd_clk_mux u_hclk_mux (
    .hclk      (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_ctl)
  );

  // RESETS
  // hresetn is released on hclk by the fabric and resets the AHB slave directly.
  logic dac_rst_n_sync;
  logic adc_rst_n_sync;

  dpd_rst_sync u_dac_rst_sync (
    .clk       (dac_clk_ctl),
    .rst_n_in  (dac_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dac_rst_n_sync)
  );

  dpd_rst_sync u_adc_rst_sync (
    .clk       (adc_clk_ctl),
    .rst_n_in  (adc_rst_n),
    .test_mode (test_mode),
    .rst_n_out (adc_rst_n_sync)
  );

  // IN-RESET FLAGS
  logic dac_in_reset;
  logic adc_in_reset;
  logic h_in_reset;

  // AHB SLAVE
  logic        access_req;
  logic [15:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        access_error;

  dpd_ahb u_ahb (
    .hclk         (hclk_ctl),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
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

  // REGISTERS
  logic                tx_en;
  logic                tx_active;
  logic                tx_drained;
  logic                coef_load;
  logic [12*NTAPS-1:0] coef_new;
  logic                coef_load_ready;
  logic                coef_pending;
  logic [12*NTAPS-1:0] coef_active;
  logic                tmpl_req;
  logic                tmpl_write;
  logic [1:0]          tmpl_bank;
  logic [8:0]          tmpl_addr;
  logic [31:0]         tmpl_wdata;
  logic                tmpl_done;
  logic [31:0]         tmpl_rdata;
  logic                cmd_arm;
  logic                cmd_train;
  logic                cmd_monitor;
  logic                run_abort;
  logic                rec_armed;
  logic                rec_recording;
  logic                rec_training;
  logic                rec_monitoring;
  logic                rec_valid;
  logic                cap_failed;
  logic [7:0]          loop_delay;
  logic [7:0]          mu;
  logic [4:0]          shift;
  logic [2:0]          passes;
  logic [11:0]         gain;
  logic                lms_done;
  logic [7:0]          lag;
  logic [3:0]          frac;
  logic                lag_edge;
  logic [8*32-1:0]     energy;
  logic [12*NTAPS-1:0] coef_trained;
  logic [4*16-1:0]     bin_coef;
  logic [4*32-1:0]     limit;
  logic                mask_done;
  logic [4*32-1:0]     power;
  logic [3:0]          flags;
  logic                reg_ref_rd_en;
  logic [8:0]          reg_ref_rd_addr;
  logic                reg_cap_rd_en;
  logic [8:0]          reg_cap_rd_addr;
  logic [79:0]         ref_rd_data;
  logic [63:0]         cap_rd_data;

  dpd_regs #(.NTAPS(NTAPS)) u_regs (
    .clk             (dac_clk_ctl),
    .rst_n           (dac_rst_n_sync),
    .scan_en         (scan_en),
    .access_req      (access_req),
    .access_addr     (access_addr),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .h_in_reset      (h_in_reset),
    .dac_in_reset    (dac_in_reset),
    .tx_en           (tx_en),
    .tx_active       (tx_active),
    .tx_drained      (tx_drained),
    .coef_load       (coef_load),
    .coef_new        (coef_new),
    .coef_load_ready (coef_load_ready),
    .coef_pending    (coef_pending),
    .coef_active     (coef_active),
    .tmpl_req        (tmpl_req),
    .tmpl_write      (tmpl_write),
    .tmpl_bank       (tmpl_bank),
    .tmpl_addr       (tmpl_addr),
    .tmpl_wdata      (tmpl_wdata),
    .tmpl_done       (tmpl_done),
    .tmpl_rdata      (tmpl_rdata),
    .cmd_arm         (cmd_arm),
    .cmd_train       (cmd_train),
    .cmd_monitor     (cmd_monitor),
    .run_abort       (run_abort),
    .rec_armed       (rec_armed),
    .rec_recording   (rec_recording),
    .rec_training    (rec_training),
    .rec_monitoring  (rec_monitoring),
    .rec_valid       (rec_valid),
    .cap_failed      (cap_failed),
    .loop_delay      (loop_delay),
    .mu              (mu),
    .shift           (shift),
    .passes          (passes),
    .gain            (gain),
    .lms_done        (lms_done),
    .lag             (lag),
    .frac            (frac),
    .lag_edge        (lag_edge),
    .energy          (energy),
    .coef_trained    (coef_trained),
    .bin_coef        (bin_coef),
    .limit           (limit),
    .mask_done       (mask_done),
    .power           (power),
    .flags           (flags),
    .reg_ref_rd_en   (reg_ref_rd_en),
    .reg_ref_rd_addr (reg_ref_rd_addr),
    .reg_cap_rd_en   (reg_cap_rd_en),
    .reg_cap_rd_addr (reg_cap_rd_addr),
    .ref_rd_data     (ref_rd_data),
    .cap_rd_data     (cap_rd_data)
  );

  // RECORD CONTROL
  logic rec_start;
  logic ref_start;
  logic ref_done;
  logic cap_req;
  logic cap_ack;

  dpd_rec u_rec (
    .clk            (dac_clk_ctl),
    .rst_n          (dac_rst_n_sync),
    .cmd_arm        (cmd_arm),
    .cmd_train      (cmd_train),
    .cmd_monitor    (cmd_monitor),
    .run_abort      (run_abort),
    .train_done     (lms_done),
    .monitor_done   (mask_done),
    .rec_start      (rec_start),
    .ref_done       (ref_done),
    .rec_armed      (rec_armed),
    .rec_recording  (rec_recording),
    .rec_training   (rec_training),
    .rec_monitoring (rec_monitoring),
    .rec_valid      (rec_valid),
    .cap_failed     (cap_failed),
    .cap_req        (cap_req),
    .cap_ack        (cap_ack),
    .adc_in_reset   (adc_in_reset)
  );

  // TRANSMIT
  logic [79:0] dac_next;

  dpd_tx #(.NTAPS(NTAPS)) u_tx (
    .clk             (dac_clk_ctl),
    .rst_n           (dac_rst_n_sync),
    .scan_en         (scan_en),
    .chip_valid      (chip_valid),
    .chip_data       (chip_data),
    .chip_set        (chip_set),
    .chip_pre        (chip_pre),
    .chip_last       (chip_last),
    .chip_ready      (chip_ready),
    .dac_data        (dac_data),
    .tx_en           (tx_en),
    .tx_active       (tx_active),
    .tx_drained      (tx_drained),
    .rec_armed       (rec_armed),
    .rec_start       (rec_start),
    .ref_start       (ref_start),
    .dac_next        (dac_next),
    .coef_load       (coef_load),
    .coef_new        (coef_new),
    .coef_load_ready (coef_load_ready),
    .coef_pending    (coef_pending),
    .coef_active     (coef_active),
    .tmpl_req        (tmpl_req),
    .tmpl_write      (tmpl_write),
    .tmpl_bank       (tmpl_bank),
    .tmpl_addr       (tmpl_addr),
    .tmpl_wdata      (tmpl_wdata),
    .tmpl_done       (tmpl_done),
    .tmpl_rdata      (tmpl_rdata)
  );

  // REFERENCE BANKS
  logic       ref_rd_en;
  logic [8:0] ref_rd_addr;

  dpd_ref_buf u_ref_buf (
    .clk       (dac_clk_ctl),
    .rst_n     (dac_rst_n_sync),
    .scan_en   (scan_en),
    .ref_start (ref_start),
    .dac_next  (dac_next),
    .ref_busy  (),
    .ref_done  (ref_done),
    .rd_en     (ref_rd_en),
    .rd_addr   (ref_rd_addr),
    .rd_data   (ref_rd_data)
  );

  // READ SEQUENCER
  logic       lms_ref_rd_en;
  logic [8:0] lms_ref_rd_addr;
  logic       lms_cap_rd_en;
  logic [8:0] lms_cap_rd_addr;
  logic       mask_cap_rd_en;
  logic [8:0] mask_cap_rd_addr;
  logic       cap_rd_en;
  logic [8:0] cap_rd_addr;

  dpd_seq u_seq (
    .clk              (dac_clk_ctl),
    .rst_n            (dac_rst_n_sync),
    .sel_lms          (rec_training),
    .sel_mask         (rec_monitoring),
    .lms_ref_rd_en    (lms_ref_rd_en),
    .lms_ref_rd_addr  (lms_ref_rd_addr),
    .lms_cap_rd_en    (lms_cap_rd_en),
    .lms_cap_rd_addr  (lms_cap_rd_addr),
    .mask_cap_rd_en   (mask_cap_rd_en),
    .mask_cap_rd_addr (mask_cap_rd_addr),
    .reg_ref_rd_en    (reg_ref_rd_en),
    .reg_ref_rd_addr  (reg_ref_rd_addr),
    .reg_cap_rd_en    (reg_cap_rd_en),
    .reg_cap_rd_addr  (reg_cap_rd_addr),
    .ref_rd_en        (ref_rd_en),
    .ref_rd_addr      (ref_rd_addr),
    .cap_rd_en        (cap_rd_en),
    .cap_rd_addr      (cap_rd_addr)
  );

  // TRAINER
  dpd_lms #(.NTAPS(NTAPS)) u_lms (
    .clk          (dac_clk_ctl),
    .rst_n        (dac_rst_n_sync),
    .scan_en      (scan_en),
    .start        (cmd_train),
    .abort        (run_abort),
    .loop_delay   (loop_delay),
    .mu           (mu),
    .shift        (shift),
    .passes       (passes),
    .gain         (gain),
    .coef_init    (coef_active),
    .busy         (),
    .done         (lms_done),
    .lag          (lag),
    .frac         (frac),
    .lag_edge     (lag_edge),
    .energy       (energy),
    .coef_trained (coef_trained),
    .weights_view (),
    .ref_rd_en    (lms_ref_rd_en),
    .ref_rd_addr  (lms_ref_rd_addr),
    .ref_rd_data  (ref_rd_data),
    .cap_rd_en    (lms_cap_rd_en),
    .cap_rd_addr  (lms_cap_rd_addr),
    .cap_rd_data  (cap_rd_data)
  );

  // MONITOR
  dpd_mask u_mask (
    .clk         (dac_clk_ctl),
    .rst_n       (dac_rst_n_sync),
    .scan_en     (scan_en),
    .start       (cmd_monitor),
    .abort       (run_abort),
    .bin_coef    (bin_coef),
    .limit       (limit),
    .busy        (),
    .done        (mask_done),
    .power       (power),
    .flags       (flags),
    .cap_rd_en   (mask_cap_rd_en),
    .cap_rd_addr (mask_cap_rd_addr),
    .cap_rd_data (cap_rd_data)
  );

  // CAPTURE BANKS
  logic        b_enable;
  logic [8:0]  b_addr;
  logic [31:0] c0_rd_data;
  logic [31:0] c1_rd_data;
  logic        c0_wr_en;
  logic [8:0]  c0_wr_addr;
  logic [31:0] c0_wr_data;
  logic [31:0] c1_wr_data;

  dpd_cap_rd u_cap_rd (
    .clk        (dac_clk_ctl),
    .rst_n      (dac_rst_n_sync),
    .scan_en    (scan_en),
    .rd_en      (cap_rd_en),
    .rd_addr    (cap_rd_addr),
    .rd_data    (cap_rd_data),
    .b_enable   (b_enable),
    .b_addr     (b_addr),
    .c0_rd_data (c0_rd_data),
    .c1_rd_data (c1_rd_data)
  );

  dpd_cap_wr u_cap_wr (
    .clk          (adc_clk_ctl),
    .rst_n        (adc_rst_n_sync),
    .scan_en      (scan_en),
    .adc_data     (adc_data),
    .cap_req      (cap_req),
    .cap_ack      (cap_ack),
    .dac_in_reset (dac_in_reset),
    .adc_in_reset (adc_in_reset),
    .c0_wr_en     (c0_wr_en),
    .c0_wr_addr   (c0_wr_addr),
    .c0_wr_data   (c0_wr_data),
    .c1_wr_data   (c1_wr_data)
  );

  dpd_sram_tp u_c0 (
    .wr_clk    (adc_clk_ctl),
    .wr_enable (c0_wr_en),
    .wr_addr   (c0_wr_addr),
    .wr_data   (c0_wr_data),
    .rd_clk    (dac_clk_ctl),
    .rd_enable (b_enable),
    .rd_addr   (b_addr),
    .rd_data   (c0_rd_data)
  );

  dpd_sram_tp u_c1 (
    .wr_clk    (adc_clk_ctl),
    .wr_enable (c0_wr_en),
    .wr_addr   (c0_wr_addr),
    .wr_data   (c1_wr_data),
    .rd_clk    (dac_clk_ctl),
    .rd_enable (b_enable),
    .rd_addr   (b_addr),
    .rd_data   (c1_rd_data)
  );

  // SCAN
  // Chains are stitched in the layout; until then the outputs are tied low.
  assign scan_out = '0;

endmodule

// Register file on dac_clk with the dac side of the register access handshake.
module dpd_regs #(
  parameter int NTAPS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ACCESS HANDSHAKE
  input  logic                   access_req,      // raw, hclk
  input  logic [15:0]            access_addr,     // held by the hclk side while access_req is high
  input  logic                   access_write,
  input  logic [31:0]            access_wdata,
  output logic                   access_ack,
  output logic [31:0]            access_rdata,
  output logic                   access_error,

  // IN-RESET FLAGS
  input  logic                   h_in_reset,      // raw, hclk
  output logic                   dac_in_reset,

  // TRANSMIT
  output logic                   tx_en,
  input  logic                   tx_active,
  input  logic                   tx_drained,
  output logic                   coef_load,
  output logic [12*NTAPS-1:0]    coef_new,
  input  logic                   coef_load_ready,
  input  logic                   coef_pending,
  input  logic [12*NTAPS-1:0]    coef_active,
  output logic                   tmpl_req,
  output logic                   tmpl_write,
  output logic [1:0]             tmpl_bank,
  output logic [8:0]             tmpl_addr,
  output logic [31:0]            tmpl_wdata,
  input  logic                   tmpl_done,
  input  logic [31:0]            tmpl_rdata,

  // RECORD AND OWNER STATE
  output logic                   cmd_arm,
  output logic                   cmd_train,
  output logic                   cmd_monitor,
  output logic                   run_abort,
  input  logic                   rec_armed,
  input  logic                   rec_recording,
  input  logic                   rec_training,
  input  logic                   rec_monitoring,
  input  logic                   rec_valid,
  input  logic                   cap_failed,

  // TRAINER
  output logic [7:0]             loop_delay,
  output logic [7:0]             mu,
  output logic [4:0]             shift,
  output logic [2:0]             passes,
  output logic [11:0]            gain,
  input  logic                   lms_done,
  input  logic [7:0]             lag,
  input  logic [3:0]             frac,
  input  logic                   lag_edge,
  input  logic [8*32-1:0]        energy,
  input  logic [12*NTAPS-1:0]    coef_trained,

  // MONITOR
  output logic [4*16-1:0]        bin_coef,
  output logic [4*32-1:0]        limit,
  input  logic                   mask_done,
  input  logic [4*32-1:0]        power,
  input  logic [3:0]             flags,

  // BUFFER READS
  output logic                   reg_ref_rd_en,
  output logic [8:0]             reg_ref_rd_addr,
  output logic                   reg_cap_rd_en,
  output logic [8:0]             reg_cap_rd_addr,
  input  logic [79:0]            ref_rd_data,
  input  logic [63:0]            cap_rd_data
);

  localparam logic [11:0] IDENTITY = 12'd1024;

  // A buffer request issued in the cycle before edge E returns its word in the
  // cycle after edge E+2, through the sequencer and the buffer's own registers.
  localparam logic [1:0] BUFFER_WAIT = 2'd2;

  // WORD INDEX OF THE LOW PAGE
  localparam logic [5:0] W_CTRL       = 6'd0;
  localparam logic [5:0] W_CMD        = 6'd1;
  localparam logic [5:0] W_STATUS     = 6'd2;
  localparam logic [5:0] W_LOOP_DELAY = 6'd4;
  localparam logic [5:0] W_STEP       = 6'd5;
  localparam logic [5:0] W_PASSES     = 6'd6;
  localparam logic [5:0] W_GAIN       = 6'd7;
  localparam logic [5:0] W_COEF_SW    = 6'd8;
  localparam logic [5:0] W_BIN_COEF   = 6'd16;
  localparam logic [5:0] W_LIMIT      = 6'd20;
  localparam logic [5:0] W_ACTIVE     = 6'd24;
  localparam logic [5:0] W_TRAINED    = 6'd32;
  localparam logic [5:0] W_LAG        = 6'd40;
  localparam logic [5:0] W_ENERGY     = 6'd48;
  localparam logic [5:0] W_POWER      = 6'd56;
  localparam logic [5:0] W_FLAGS      = 6'd60;

  typedef enum logic [2:0] {
    IDLE,
    EXEC,
    TMPL_WAIT,
    BUFFER_READ,
    ACK
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        h_in_reset_sync;
  logic        h_in_reset_seen;
  logic [15:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic [1:0]  wait_count;

  // SYNCHRONIZERS
  dpd_sync #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_req),
    .q     (req_sync)
  );

  dpd_sync #(.RESET_VALUE(1'b1)) u_h_in_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (h_in_reset),
    .q     (h_in_reset_sync)
  );

  // PUBLISHED IN-RESET FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_in_reset <= 1'b1;
    end else begin
      dac_in_reset <= 1'b0;
    end
  end

  // ABORT ON HRESETN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_in_reset_seen <= 1'b1;
    end else begin
      h_in_reset_seen <= h_in_reset_sync;
    end
  end

  assign run_abort = h_in_reset_sync && !h_in_reset_seen;

  // DECODE
  logic [5:0] word;
  logic       low_page;
  logic       is_template;
  logic       is_buffer;
  logic       is_ref;
  logic [2:0] buffer_index;
  logic       is_ctrl;
  logic       is_cmd;
  logic       is_status;
  logic       is_training_config;
  logic       is_monitor_config;
  logic       is_read_only;
  logic [1:0] bin_slot;
  logic [2:0] energy_slot;

  assign word = addr_q[7:2];
  assign low_page = (addr_q[15:8] == 8'd0);
  assign is_template = (addr_q[15:13] == 3'b100);
  assign buffer_index = addr_q[13:11] - 3'd4;
  assign is_buffer = (addr_q[15:11] >= 5'b10100) && (addr_q[15:11] <= 5'b11000);
  assign is_ref = (addr_q[15:11] <= 5'b10110);

  assign is_ctrl = low_page && (word == W_CTRL);
  assign is_cmd = low_page && (word == W_CMD);
  assign is_status = low_page && (word == W_STATUS);
  assign is_training_config = low_page && (word >= W_LOOP_DELAY) && (word <= W_GAIN);
  assign is_monitor_config = low_page && (word >= W_BIN_COEF) && (word <= W_LIMIT + 6'd3);
  assign is_read_only = is_buffer
                     || (low_page && (word >= W_ACTIVE) && (word <= W_ACTIVE + 6'd4))
                     || (low_page && (word >= W_TRAINED) && (word <= W_TRAINED + 6'd4))
                     || (low_page && (word == W_LAG))
                     || (low_page && (word >= W_ENERGY));

  assign bin_slot = word[1:0];
  assign energy_slot = word[2:0];

  // OWNER STATE
  logic owner_idle;
  logic owner_busy;

  assign owner_busy = rec_armed || rec_recording || rec_training || rec_monitoring;
  assign owner_idle = !owner_busy;

  // REFUSALS
  logic exec;
  logic refuse_error;
  logic template_go;
  logic buffer_go;
  logic write_go;

  assign exec = (state == EXEC);
  assign refuse_error = (write_q && is_read_only)
                     || (write_q && is_training_config && rec_training)
                     || (write_q && is_monitor_config && rec_monitoring)
                     || (is_template && !tx_drained)
                     || (is_buffer && owner_busy);
  assign template_go = exec && is_template && !refuse_error;
  assign buffer_go = exec && is_buffer && !refuse_error;
  assign write_go = exec && write_q && !refuse_error;

  // COMMANDS
  logic cmd_write;
  logic one_command;
  logic apply_take;
  logic loop_delay_ok;
  logic command_refused;

  assign cmd_write = write_go && is_cmd;
  assign one_command = (wdata_q[3:0] == 4'b0001)
                    || (wdata_q[3:0] == 4'b0010)
                    || (wdata_q[3:0] == 4'b0100)
                    || (wdata_q[3:0] == 4'b1000);
  assign loop_delay_ok = (loop_delay >= 8'd8) && (loop_delay <= 8'd240);

  assign cmd_arm = cmd_write && one_command && wdata_q[0] && owner_idle;
  // A run is not started in the cycle of an abort, which it would outlive.
  assign cmd_train = cmd_write && one_command && wdata_q[1] && owner_idle && rec_valid && loop_delay_ok && !run_abort;
  assign cmd_monitor = cmd_write && one_command && wdata_q[2] && owner_idle && rec_valid && !run_abort;
  assign apply_take = cmd_write && one_command && wdata_q[3] && !rec_training;
  assign command_refused = cmd_write && !(cmd_arm || cmd_train || cmd_monitor || apply_take);

  // CONFIGURATION BANK
  // The bank is clocked only by a register write, so it is gated off while idle. The gate
  // is also open in reset, so that a two-state simulation applies the reset values.
  logic config_clk;
  logic config_load;

  assign config_load = write_go && low_page;

  dpd_clkgate u_config_gate (
    .clk         (clk),
    .enable      (config_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  logic [11:0] coef_sw [NTAPS];

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_en <= 1'b0;
      loop_delay <= 8'd16;
      mu <= 8'd32;
      shift <= 5'd7;
      passes <= 3'd0;
      gain <= 12'd1024;
      for (int k = 0; k < NTAPS; k++) begin
        coef_sw[k] <= (k == 0) ? IDENTITY : 12'd0;
      end
      bin_coef <= '0;
      limit <= '1;
    end else if (config_load) begin
      if (is_ctrl) begin
        tx_en <= wdata_q[0];
      end
      if (word == W_LOOP_DELAY) begin
        loop_delay <= wdata_q[7:0];
      end
      if (word == W_STEP) begin
        mu <= wdata_q[7:0];
        shift <= wdata_q[12:8];
      end
      if (word == W_PASSES) begin
        passes <= wdata_q[2:0];
      end
      if (word == W_GAIN) begin
        gain <= wdata_q[11:0];
      end
      for (int k = 0; k < NTAPS; k++) begin
        if (word == W_COEF_SW + 6'(k)) begin
          coef_sw[k] <= wdata_q[11:0];
        end
      end
      // Decoded per bin rather than an indexed part-select, which one RTL
      // reader handles wrongly on the left-hand side.
      for (int b = 0; b < 4; b++) begin
        if (low_page && (word[5:2] == W_BIN_COEF[5:2]) && (bin_slot == 2'(b))) begin
          bin_coef[16*b +: 16] <= wdata_q[15:0];
        end
        if (low_page && (word[5:2] == W_LIMIT[5:2]) && (bin_slot == 2'(b))) begin
          limit[32*b +: 32] <= wdata_q;
        end
      end
    end
  end

  // COEFFICIENT LOAD
  logic                 load_wait;
  logic                 trained_copy;
  logic [12*NTAPS-1:0]  pending_set;
  logic [12*NTAPS-1:0]  sw_set;

  always_comb begin
    for (int k = 0; k < NTAPS; k++) begin
      sw_set[12*k +: 12] = coef_sw[k];
    end
  end

  // The trained set is copied one cycle after done. This takes the new set whether the
  // trainer writes its result at the edge of done or at the edge before.
  logic pending_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_wait <= 1'b0;
      trained_copy <= 1'b0;
    end else begin
      trained_copy <= lms_done;
      if (apply_take || trained_copy) begin
        load_wait <= 1'b1;
      end else if (coef_load) begin
        load_wait <= 1'b0;
      end
    end
  end

  dpd_clkgate u_pending_gate (
    .clk         (clk),
    .enable      (apply_take || trained_copy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NTAPS; k++) begin
        pending_set[12*k +: 12] <= (k == 0) ? IDENTITY : 12'd0;
      end
    end else if (apply_take) begin
      pending_set <= sw_set;
    end else begin
      pending_set <= coef_trained;
    end
  end

  assign coef_load = load_wait && coef_load_ready;
  assign coef_new = pending_set;

  // STATUS FLAGS
  logic train_valid;
  logic mon_valid;
  logic aborted;
  logic refused;
  logic mask_fail;
  logic status_clear;

  assign status_clear = write_go && is_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_valid <= 1'b0;
      mon_valid <= 1'b0;
      aborted <= 1'b0;
      refused <= 1'b0;
      mask_fail <= 1'b0;
    end else begin
      if (cmd_train) begin
        train_valid <= 1'b0;
      end else if (lms_done) begin
        train_valid <= 1'b1;
      end

      if (cmd_monitor) begin
        mon_valid <= 1'b0;
      end else if (mask_done) begin
        mon_valid <= 1'b1;
      end

      // A run whose done comes with the abort has finished, so it is not aborted.
      if (run_abort && ((rec_training && !lms_done) || (rec_monitoring && !mask_done))) begin
        aborted <= 1'b1;
      end else if (status_clear && wdata_q[11]) begin
        aborted <= 1'b0;
      end

      if (command_refused) begin
        refused <= 1'b1;
      end else if (status_clear && wdata_q[12]) begin
        refused <= 1'b0;
      end

      // Release 1.1: set where MON_VALID is set and a mask flag is up; a set
      // and a clear at one edge leave it set.
      if (mask_done && (|flags)) begin
        mask_fail <= 1'b1;
      end else if (status_clear && wdata_q[13]) begin
        mask_fail <= 1'b0;
      end
    end
  end

  logic [31:0] status;

  assign status = {18'd0,
                   mask_fail,
                   refused,
                   aborted,
                   load_wait || trained_copy || coef_pending,
                   mon_valid,
                   rec_monitoring,
                   train_valid,
                   rec_training,
                   cap_failed,
                   rec_valid,
                   rec_recording,
                   rec_armed,
                   tx_drained,
                   tx_active};

  // REGISTER READ
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (low_page) begin
      if (word == W_CTRL) begin
        register_value = {31'd0, tx_en};
      end
      if (word == W_STATUS) begin
        register_value = status;
      end
      if (word == W_LOOP_DELAY) begin
        register_value = {24'd0, loop_delay};
      end
      if (word == W_STEP) begin
        register_value = {19'd0, shift, mu};
      end
      if (word == W_PASSES) begin
        register_value = {29'd0, passes};
      end
      if (word == W_GAIN) begin
        register_value = {20'd0, gain};
      end
      if (word[5:2] == W_BIN_COEF[5:2]) begin
        register_value = {16'd0, bin_coef[16*bin_slot +: 16]};
      end
      if (word[5:2] == W_LIMIT[5:2]) begin
        register_value = limit[32*bin_slot +: 32];
      end
      for (int k = 0; k < NTAPS; k++) begin
        if (word == W_COEF_SW + 6'(k)) begin
          register_value = {20'd0, coef_sw[k]};
        end
        if (word == W_ACTIVE + 6'(k)) begin
          register_value = {{20{coef_active[12*k+11]}}, coef_active[12*k +: 12]};
        end
        if (word == W_TRAINED + 6'(k)) begin
          register_value = {{20{coef_trained[12*k+11]}}, coef_trained[12*k +: 12]};
        end
      end
      if (word == W_LAG) begin
        register_value = {19'd0, lag_edge, frac, lag};
      end
      if (word[5:3] == W_ENERGY[5:3]) begin
        register_value = energy[32*energy_slot +: 32];
      end
      if (word[5:2] == W_POWER[5:2]) begin
        register_value = power[32*bin_slot +: 32];
      end
      if (word == W_FLAGS) begin
        register_value = {28'd0, flags};
      end
    end
  end

  // BUFFER WORD
  logic [31:0] buffer_value;

  always_comb begin
    case (buffer_index)
      3'd0:    buffer_value = {2'd0, ref_rd_data[29:0]};
      3'd1:    buffer_value = {2'd0, ref_rd_data[59:30]};
      3'd2:    buffer_value = {12'd0, ref_rd_data[79:60]};
      3'd3:    buffer_value = cap_rd_data[31:0];
      default: buffer_value = cap_rd_data[63:32];
    endcase
  end

  // TEMPLATE AND BUFFER PORTS
  assign tmpl_req = template_go;
  assign tmpl_write = write_q;
  assign tmpl_bank = addr_q[12:11];
  assign tmpl_addr = addr_q[10:2];
  assign tmpl_wdata = wdata_q;

  assign reg_ref_rd_en = buffer_go && is_ref;
  assign reg_ref_rd_addr = addr_q[10:2];
  assign reg_cap_rd_en = buffer_go && !is_ref;
  assign reg_cap_rd_addr = addr_q[10:2];

  // ACCESS STATE
  // The acknowledge is raised only while the request is still up and hclk is out of reset,
  // and it falls as soon as either goes.
  logic answer;
  logic request_take;
  logic template_end;
  logic buffer_end;

  assign answer = req_sync && !h_in_reset_sync;
  assign request_take = (state == IDLE) && answer;
  assign template_end = (state == TMPL_WAIT) && tmpl_done;
  assign buffer_end = (state == BUFFER_READ) && (wait_count == BUFFER_WAIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      access_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (answer) begin
            state <= EXEC;
          end
        end

        EXEC: begin
          if (template_go) begin
            state <= TMPL_WAIT;
          end else if (buffer_go) begin
            state <= BUFFER_READ;
            wait_count <= '0;
          end else if (answer) begin
            state <= ACK;
            access_ack <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end

        TMPL_WAIT: begin
          if (tmpl_done) begin
            if (answer) begin
              state <= ACK;
              access_ack <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end

        BUFFER_READ: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == BUFFER_WAIT) begin
            if (answer) begin
              state <= ACK;
              access_ack <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end

        ACK: begin
          if (!answer) begin
            state <= IDLE;
            access_ack <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          access_ack <= 1'b0;
        end
      endcase
    end
  end

  // ACCESS REGISTERS
  // Address and write data are clocked only when a request is taken, and the read data
  // only in EXEC and at the end of a template or buffer read. The request gate is open
  // in reset. The read data and error have no reset and their gate stays shut in reset,
  // because hclk may still take them on an acknowledge that it saw before the reset.
  logic request_clk;
  logic rdata_clk;

  dpd_clkgate u_request_gate (
    .clk         (clk),
    .enable      (request_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
      write_q <= 1'b0;
      wdata_q <= '0;
    end else begin
      addr_q <= access_addr;
      write_q <= access_write;
      wdata_q <= access_wdata;
    end
  end

  dpd_clkgate u_rdata_gate (
    .clk         (clk),
    .enable      (exec || template_end || buffer_end),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (exec) begin
      access_error <= refuse_error;
      access_rdata <= write_q ? 32'd0 : register_value;
    end else if (template_end) begin
      access_rdata <= write_q ? 32'd0 : tmpl_rdata;
    end else begin
      access_rdata <= buffer_value;
    end
  end

endmodule

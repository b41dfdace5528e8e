// Record control, capture handshake and owner state of the record buffers.
module dpd_rec (
  input  logic clk,
  input  logic rst_n,

  // COMMANDS
  input  logic cmd_arm,
  input  logic cmd_train,
  input  logic cmd_monitor,
  input  logic run_abort,
  input  logic train_done,
  input  logic monitor_done,

  // RECORD
  input  logic rec_start,        // from transmit, first preamble beat while armed
  input  logic ref_done,
  output logic rec_armed,
  output logic rec_recording,
  output logic rec_training,
  output logic rec_monitoring,
  output logic rec_valid,
  output logic cap_failed,

  // CAPTURE HANDSHAKE
  output logic cap_req,
  input  logic cap_ack,          // raw, adc_clk
  input  logic adc_in_reset      // raw, adc_clk
);

  // The capture request goes out this many cycles after the record starts, so that
  // capture word 0 is sampled about two cycles before reference word 0 is launched.
  localparam int CAPTURE_LEAD = 3;

  typedef enum logic [2:0] {
    OWNER_IDLE,
    OWNER_ARMED,
    OWNER_RECORDING,
    OWNER_TRAINING,
    OWNER_MONITORING
  } owner_t;

  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_WAIT,
    CAPTURE_REQUEST,
    CAPTURE_RELEASE
  } capture_t;

  owner_t   owner;
  capture_t capture;
  logic     ack_sync;
  logic     adc_in_reset_sync;
  logic [CAPTURE_LEAD-1:0] lead;
  logic     ref_finished;
  logic     capture_finished;
  logic     capture_cut;
  logic     record_end;

  // SYNCHRONIZERS
  dpd_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cap_ack),
    .q     (ack_sync)
  );

  dpd_sync #(.RESET_VALUE(1'b1)) u_adc_in_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (adc_in_reset),
    .q     (adc_in_reset_sync)
  );

  // OWNER STATE
  assign record_end = (owner == OWNER_RECORDING) && ref_finished && (capture_finished || capture_cut);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= OWNER_IDLE;
      rec_valid <= 1'b0;
      cap_failed <= 1'b0;
    end else begin
      case (owner)
        OWNER_IDLE: begin
          if (cmd_arm) begin
            owner <= OWNER_ARMED;
            rec_valid <= 1'b0;
            cap_failed <= 1'b0;
          end else if (cmd_train) begin
            owner <= OWNER_TRAINING;
          end else if (cmd_monitor) begin
            owner <= OWNER_MONITORING;
          end
        end

        OWNER_ARMED: begin
          if (rec_start) begin
            owner <= OWNER_RECORDING;
          end
        end

        OWNER_RECORDING: begin
          if (record_end) begin
            owner <= OWNER_IDLE;
            rec_valid <= capture_finished && !capture_cut;
            cap_failed <= capture_cut;
          end
        end

        OWNER_TRAINING: begin
          if (train_done || run_abort) begin
            owner <= OWNER_IDLE;
          end
        end

        OWNER_MONITORING: begin
          if (monitor_done || run_abort) begin
            owner <= OWNER_IDLE;
          end
        end

        default: begin
          owner <= OWNER_IDLE;
        end
      endcase
    end
  end

  assign rec_armed = (owner == OWNER_ARMED);
  assign rec_recording = (owner == OWNER_RECORDING);
  assign rec_training = (owner == OWNER_TRAINING);
  assign rec_monitoring = (owner == OWNER_MONITORING);

  // REFERENCE SIDE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_finished <= 1'b0;
    end else if (owner != OWNER_RECORDING) begin
      ref_finished <= 1'b0;
    end else if (ref_done) begin
      ref_finished <= 1'b1;
    end
  end

  // CAPTURE HANDSHAKE
  // The request drops when the completion arrives or when the adc_clk domain is seen
  // in reset. A record that starts before the last acknowledge has fallen (adc_clk
  // stopped) is marked as a failed capture instead of raising a second request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= CAPTURE_IDLE;
      cap_req <= 1'b0;
      lead <= '0;
      capture_finished <= 1'b0;
      capture_cut <= 1'b0;
    end else begin
      lead <= {lead[CAPTURE_LEAD-2:0], 1'b0};
      case (capture)
        CAPTURE_IDLE: begin
          if ((owner == OWNER_ARMED) && rec_start) begin
            capture <= CAPTURE_WAIT;
            lead <= {{(CAPTURE_LEAD-1){1'b0}}, 1'b1};
            capture_finished <= 1'b0;
            capture_cut <= 1'b0;
          end
        end

        CAPTURE_WAIT: begin
          if (adc_in_reset_sync) begin
            capture <= CAPTURE_RELEASE;
            capture_cut <= 1'b1;
          end else if (lead[CAPTURE_LEAD-1]) begin
            capture <= CAPTURE_REQUEST;
            cap_req <= 1'b1;
          end
        end

        CAPTURE_REQUEST: begin
          if (adc_in_reset_sync) begin
            capture <= CAPTURE_RELEASE;
            cap_req <= 1'b0;
            capture_cut <= 1'b1;
          end else if (ack_sync) begin
            capture <= CAPTURE_RELEASE;
            cap_req <= 1'b0;
            capture_finished <= 1'b1;
          end
        end

        CAPTURE_RELEASE: begin
          if ((owner == OWNER_ARMED) && rec_start) begin
            capture_finished <= 1'b0;
            capture_cut <= 1'b1;
          end else if (!ack_sync) begin
            capture <= CAPTURE_IDLE;
          end
        end

        default: begin
          capture <= CAPTURE_IDLE;
          cap_req <= 1'b0;
        end
      endcase
    end
  end

endmodule

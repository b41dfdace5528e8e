// ADC input row and capture writer on adc_clk, port A of the capture banks.
module dpd_cap_wr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] adc_data,

  // CAPTURE HANDSHAKE
  input  logic        cap_req,        // raw, dac_clk
  output logic        cap_ack,
  input  logic        dac_in_reset,   // raw, dac_clk
  output logic        adc_in_reset,

  // PORT A OF C0 AND C1
  output logic        c0_wr_en,
  output logic [8:0]  c0_wr_addr,
  output logic [31:0] c0_wr_data,
  output logic [31:0] c1_wr_data
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    DONE
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        dac_in_reset_sync;
  logic        start;
  logic        stop;
  logic [9:0]  word_count;   // words loaded into the pin registers so far
  logic        row_clk;
  logic [63:0] adc_row;

  // SYNCHRONIZERS
  dpd_sync #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cap_req),
    .q     (req_sync)
  );

  dpd_sync #(.RESET_VALUE(1'b1)) u_dac_in_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dac_in_reset),
    .q     (dac_in_reset_sync)
  );

  // PUBLISHED IN-RESET FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_in_reset <= 1'b1;
    end else begin
      adc_in_reset <= 1'b0;
    end
  end

  // CAPTURE STATE
  // A request that falls before the completion, or a dac_clk reset, ends the capture
  // at once and sends no completion.
  logic write_step;

  assign start = (state == IDLE) && req_sync && !dac_in_reset_sync;
  assign stop = !req_sync || dac_in_reset_sync;
  assign write_step = (state == WRITE) && !stop && !word_count[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cap_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WRITE;
          end
        end

        WRITE: begin
          if (stop) begin
            state <= IDLE;
          end else if (word_count[9]) begin
            state <= DONE;
            cap_ack <= 1'b1;
          end
        end

        DONE: begin
          if (stop) begin
            state <= IDLE;
            cap_ack <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          cap_ack <= 1'b0;
        end
      endcase
    end
  end

  // WORD COUNT
  logic count_clk;

  dpd_clkgate u_count_gate (
    .clk         (clk),
    .enable      (start || write_step || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (start) begin
      word_count <= '0;
    end else begin
      word_count <= word_count + 10'd1;
    end
  end

  // INPUT ROW AND WRITE DATA
  // The gate is also open in reset, so that a two-state simulation clears the row.
  dpd_clkgate u_row_gate (
    .clk         (clk),
    .enable      (start || (state == WRITE) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_row <= '0;
    end else begin
      adc_row <= adc_data;
    end
  end

  always_ff @(posedge row_clk) begin
    c0_wr_data <= adc_row[31:0];
    c1_wr_data <= adc_row[63:32];
  end

  // PORT A PIN REGISTERS
  logic addr_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_wr_en <= 1'b0;
    end else begin
      c0_wr_en <= write_step;
    end
  end

  dpd_clkgate u_addr_gate (
    .clk         (clk),
    .enable      (write_step || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (!rst_n) begin
      c0_wr_addr <= '0;
    end else begin
      c0_wr_addr <= word_count[8:0];
    end
  end

endmodule

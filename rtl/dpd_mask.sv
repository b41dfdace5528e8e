// Goertzel mask monitor: four bins on one pipelined engine over the capture record.
module dpd_mask (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         abort,
  input  logic [63:0]  bin_coef,     // bin b in bits 16b+15:16b
  input  logic [127:0] limit,        // bin b in bits 32b+31:32b
  output logic         busy,
  output logic         done,
  output logic [127:0] power,
  output logic [3:0]   flags,
  output logic         cap_rd_en,
  output logic [8:0]   cap_rd_addr,
  input  logic [63:0]  cap_rd_data
);

  localparam logic [12:0] LAST_SAMPLE = 13'd4095;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    LOAD,
    MULTIPLY,
    STORE
  } phase_t;

  phase_t             phase;
  logic               begin_run;
  logic               run_end;
  logic               ring_advance;
  logic               monitor_clk;
  logic               ring_clk;

  logic [1:0]         slot;          // bin that stage D takes at the next edge
  logic [12:0]        sample_index;
  logic [12:0]        next_sample;
  logic signed [7:0]  sample;
  logic               prime;

  logic [1:0]         coef_index;
  logic signed [15:0] coef_a;
  logic signed [23:0] s1_a;
  logic signed [23:0] s2_a;
  logic signed [27:0] low_product_b;
  logic signed [27:0] high_product_b;
  logic signed [23:0] s1_b;
  logic signed [23:0] s2_b;
  logic signed [39:0] product_sum;
  logic signed [25:0] q_c;           // (K s1 + 8192) >>> 14, full width for t
  logic signed [23:0] s1_c;
  logic signed [23:0] s2_c;
  logic signed [23:0] s_d;
  logic signed [23:0] s1_d;

  logic [1:0]         bin;
  logic [4:0]         bit_index;
  logic               top_bit;
  logic [31:0]        s1_bits;       // padded to the reach of bit_index
  logic [31:0]        s2_bits;
  logic signed [25:0] difference;    // s2 - t
  logic signed [27:0] term_sum;
  logic signed [27:0] partial;       // P >>> 24 once all bits are in
  logic signed [27:0] partial_next;
  logic [7:0]         partial_low;   // bits 23:16 of P
  logic signed [35:0] shifted_power; // P >>> 16
  logic [31:0]        power_value;
  logic               flag_value;
  logic [95:0]        staged_power;
  logic [2:0]         staged_flags;

  // CLOCK GATES
  // Both gates are also open in reset. A two-state simulation that starts with
  // the reset already low gives no reset edge, so the flops behind a closed gate
  // would keep their random start values.
  dpd_clkgate u_monitor_gate (
    .clk         (clk),
    .enable      (start | busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (monitor_clk)
  );

  // The ring only moves while the recurrence runs and once per bin in the final
  // step, so each bin's s1, s2 and t stay put in stage C during its products.
  assign ring_advance = (phase == RUN) || (phase == STORE);

  dpd_clkgate u_ring_gate (
    .clk         (clk),
    .enable      (ring_advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // CONTROL
  assign begin_run = start && (phase == IDLE) && !abort;
  assign run_end = (slot == 2'd3) && sample_index[12];
  assign busy = (phase != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      done <= 1'b0;
    end else begin
      done <= (phase == STORE) && (bin == 2'd3) && !abort;
      if (abort) begin
        phase <= IDLE;
      end else begin
        case (phase)
          IDLE:     if (start) phase <= RUN;
          RUN:      if (run_end) phase <= LOAD;
          LOAD:     phase <= MULTIPLY;
          MULTIPLY: if (top_bit) phase <= STORE;
          STORE:    phase <= (bin == 2'd3) ? IDLE : LOAD;
          default:  phase <= IDLE;
        endcase
      end
    end
  end

  // SAMPLE COUNT AND CAPTURE READS
  // The read of a sample is issued four edges before the sample register takes
  // it, which is the port B read latency, so no read data is buffered.
  assign next_sample = sample_index + 13'd1;

  always_ff @(posedge monitor_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
      sample_index <= 13'd0;
      cap_rd_en <= 1'b0;
      cap_rd_addr <= 9'd0;
      sample <= 8'sd0;
    end else begin
      cap_rd_en <= 1'b0;
      if (begin_run) begin
        slot <= 2'd0;
        sample_index <= 13'd0;
        cap_rd_en <= 1'b1;
        cap_rd_addr <= 9'd0;
      end else if (ring_advance) begin
        slot <= slot + 2'd1;
      end
      if ((phase == RUN) && (slot == 2'd3)) begin
        sample_index <= next_sample;
        sample <= cap_rd_data[8*sample_index[2:0] +: 8];
        if ((sample_index < LAST_SAMPLE) && !abort) begin
          cap_rd_en <= 1'b1;
          cap_rd_addr <= next_sample[11:3];
        end
      end
    end
  end

  // GOERTZEL RING
  // Four register stages form the loop, one bin in each. The first four counts
  // write zeros into stage D, which gives every bin s[-1] = s[-2] = 0.
  assign prime = (phase == RUN) && (sample_index == 13'd0);
  assign coef_index = slot - 2'd1;
  assign product_sum = (40'(high_product_b) <<< 12) + 40'(low_product_b) + 40'sd8192;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a <= 16'sd0;
      s1_a <= 24'sd0;
      s2_a <= 24'sd0;
      low_product_b <= 28'sd0;
      high_product_b <= 28'sd0;
      s1_b <= 24'sd0;
      s2_b <= 24'sd0;
      q_c <= 26'sd0;
      s1_c <= 24'sd0;
      s2_c <= 24'sd0;
      s_d <= 24'sd0;
      s1_d <= 24'sd0;
    end else begin
      // stage A, operands
      coef_a <= bin_coef[16*coef_index +: 16];
      s1_a <= s_d;
      s2_a <= s1_d;

      // stage B, partial products
      low_product_b <= coef_a * $signed({1'b0, s1_a[11:0]});
      high_product_b <= coef_a * $signed(s1_a[23:12]);
      s1_b <= s1_a;
      s2_b <= s2_a;

      // stage C, rounded product
      q_c <= product_sum[39:14];
      s1_c <= s1_b;
      s2_c <= s2_b;

      // stage D, new state
      if (prime) begin
        s_d <= 24'sd0;
        s1_d <= 24'sd0;
      end else begin
        s_d <= {{16{sample[7]}}, sample} + q_c[23:0] - s2_c;
        s1_d <= s1_c;
      end
    end
  end

  // POWER
  // P = s1^2 + s2 (s2 - t) is built LSB first over the bits of s1 and s2, both
  // products in one pass. Bit 23 carries negative weight. Bits 15:0 of P are
  // shifted out and dropped.
  assign top_bit = (bit_index == 5'd23);
  assign s1_bits = {8'd0, s1_c};
  assign s2_bits = {8'd0, s2_c};
  assign term_sum = (s1_bits[bit_index] ? 28'(s1_c) : 28'sd0) + (s2_bits[bit_index] ? 28'(difference) : 28'sd0);
  assign partial_next = top_bit ? partial - term_sum : partial + term_sum;
  assign shifted_power = {partial, partial_low};

  always_comb begin
    if (shifted_power[35]) begin
      power_value = 32'd0;
    end else if (shifted_power[35:32] != 4'd0) begin
      power_value = 32'hFFFF_FFFF;
    end else begin
      power_value = shifted_power[31:0];
    end
  end

  assign flag_value = power_value > limit[32*bin +: 32];

  always_ff @(posedge monitor_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= 2'd0;
      bit_index <= 5'd0;
      difference <= 26'sd0;
      partial <= 28'sd0;
      partial_low <= 8'd0;
      staged_power <= 96'd0;
      staged_flags <= 3'd0;
      power <= 128'd0;
      flags <= 4'd0;
    end else begin
      if (begin_run) begin
        bin <= 2'd0;
      end

      if (phase == LOAD) begin
        difference <= 26'(s2_c) - q_c;
        partial <= 28'sd0;
        bit_index <= 5'd0;
      end

      if (phase == MULTIPLY) begin
        partial <= partial_next >>> 1;
        partial_low <= {partial_next[0], partial_low[7:1]};
        bit_index <= bit_index + 5'd1;
      end

      // results of bins 0 to 2 wait in a shift register until bin 3 is done
      if ((phase == STORE) && !abort) begin
        bin <= bin + 2'd1;
        staged_power <= {power_value, staged_power[95:32]};
        staged_flags <= {flag_value, staged_flags[2:1]};
        if (bin == 2'd3) begin
          power <= {power_value, staged_power};
          flags <= {flag_value, staged_flags};
        end
      end
    end
  end

endmodule

// Lag search, fractional alignment and LMS trainer over the last record.
module dpd_lms #(
  parameter int NTAPS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic                  abort,
  input  logic [7:0]            loop_delay,
  input  logic [7:0]            mu,
  input  logic [4:0]            shift,
  input  logic [2:0]            passes,
  input  logic [11:0]           gain,
  input  logic [12*NTAPS-1:0]   coef_init,
  output logic                  busy,
  output logic                  done,
  output logic [7:0]            lag,
  output logic [3:0]            frac,
  output logic                  lag_edge,
  output logic [8*32-1:0]       energy,
  output logic [12*NTAPS-1:0]   coef_trained,
  output logic [12*NTAPS-1:0]   weights_view,
  output logic                  ref_rd_en,
  output logic [8:0]            ref_rd_addr,
  input  logic [79:0]           ref_rd_data,
  output logic                  cap_rd_en,
  output logic [8:0]            cap_rd_addr,
  input  logic [63:0]           cap_rd_data
);

  localparam int LAGS = 4;                                     // lag correlators per search pass
  localparam int LINE_LENGTH = (LAGS > NTAPS + 3) ? LAGS : NTAPS + 3;
  localparam logic [11:0] LAG_LAST = 12'(1023 + LAGS - 1);
  localparam logic [11:0] LMS_LAST = 12'(3583 + NTAPS - 1);

  typedef enum logic [2:0] {
    IDLE,
    LAG_RUN,
    LAG_SCAN,
    FRAC_A,
    FRAC_B,
    FRAC_C,
    LMS_RUN,
    LMS_END
  } state_t;

  // SATURATION
  function automatic logic signed [9:0] sat10(input logic signed [12:0] value);
    if (value > 13'sd511) begin
      return 10'sd511;
    end
    if (value < -13'sd512) begin
      return -10'sd512;
    end
    return value[9:0];
  endfunction

  function automatic logic signed [10:0] sat11(input logic signed [14:0] value);
    if (value > 15'sd1023) begin
      return 11'sd1023;
    end
    if (value < -15'sd1024) begin
      return -11'sd1024;
    end
    return value[10:0];
  endfunction

  function automatic logic signed [11:0] sat12(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'sd2047;
    end
    if (value < -15'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [33:0] value);
    if (value > 34'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -34'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  // CLOCK GATE
  logic gated_clk;

  // The gate is also open in reset, so that a two-state simulation that starts
  // in reset still clears the flops behind it.
  dpd_clkgate u_gate (
    .clk         (clk),
    .enable      (start | busy | done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CONTROL
  state_t      state;
  logic        streaming;          // read requests still to be issued in this pass
  logic [11:0] step;               // stream position within the pass
  logic [3:0]  lag_base;           // first lag index of the search pass
  logic [3:0]  scan_index;
  logic [2:0]  lms_pass;
  logic [7:0]  lag_found;
  logic        last_at_acc;        // last sample of a search pass reaches the correlators
  logic        last_at_update;     // last sample of a trainer pass reaches the weights

  logic        lag_mode;
  logic [11:0] cap_base;
  logic [11:0] ref_base;
  logic [11:0] step_last;
  logic [11:0] step_prime;
  logic [11:0] cap_index;
  logic [11:0] ref_index;

  assign lag_mode = (state == LAG_RUN);

  always_comb begin
    if (lag_mode) begin
      cap_base = 12'(loop_delay) - 12'd8 + 12'(lag_base);
      ref_base = 12'(4096 - (LAGS - 1));
      step_last = LAG_LAST;
      step_prime = 12'(LAGS - 1);
    end else begin
      cap_base = 12'(lag_found) + 12'(9 - NTAPS);
      ref_base = 12'(10 - NTAPS);
      step_last = LMS_LAST;
      step_prime = 12'(NTAPS - 1);
    end
  end

  assign cap_index = cap_base + step;
  assign ref_index = ref_base + step;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      streaming <= 1'b0;
      step <= '0;
      lag_base <= '0;
      scan_index <= '0;
      lms_pass <= '0;
    end else if (abort) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      streaming <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LAG_RUN;
            busy <= 1'b1;
            streaming <= 1'b1;
            step <= '0;
            lag_base <= '0;
            lms_pass <= '0;
          end
        end
        LAG_RUN: begin
          if (streaming) begin
            step <= step + 12'd1;
            if (step == step_last) begin
              streaming <= 1'b0;
            end
          end
          if (last_at_acc) begin
            state <= LAG_SCAN;
            scan_index <= '0;
          end
        end
        LAG_SCAN: begin
          scan_index <= scan_index + 4'd1;
          if (scan_index == 4'(LAGS - 1)) begin
            if (lag_base == 4'(16 - LAGS)) begin
              state <= FRAC_A;
            end else begin
              state <= LAG_RUN;
              lag_base <= lag_base + 4'(LAGS);
              streaming <= 1'b1;
              step <= '0;
            end
          end
        end
        FRAC_A: begin
          state <= FRAC_B;
          scan_index <= '0;
        end
        FRAC_B: begin
          scan_index <= scan_index + 4'd1;
          if (scan_index == 4'd3) begin
            state <= FRAC_C;
          end
        end
        FRAC_C: begin
          state <= LMS_RUN;
          streaming <= 1'b1;
          step <= '0;
        end
        LMS_RUN: begin
          if (streaming) begin
            step <= step + 12'd1;
            if (step == step_last) begin
              streaming <= 1'b0;
            end
          end
          if (last_at_update) begin
            state <= LMS_END;
          end
        end
        LMS_END: begin
          if (lms_pass == passes) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end else begin
            state <= LMS_RUN;
            lms_pass <= lms_pass + 3'd1;
            streaming <= 1'b1;
            step <= '0;
          end
        end
      endcase
    end
  end

  // READ REQUESTS
  // One word of each buffer is read for every sample, so every sample takes the
  // same path. The lane travels with the request until the word returns.
  logic       issue;
  logic [3:0] tag_valid;
  logic [3:0] tag_last;
  logic [2:0] tag_cap_lane [4];
  logic [2:0] tag_ref_lane [4];

  assign issue = streaming && (state == LAG_RUN || state == LMS_RUN);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_rd_en <= 1'b0;
      cap_rd_addr <= '0;
      ref_rd_en <= 1'b0;
      ref_rd_addr <= '0;
      tag_valid <= '0;
      tag_last <= '0;
      for (int i = 0; i < 4; i++) begin
        tag_cap_lane[i] <= '0;
        tag_ref_lane[i] <= '0;
      end
    end else begin
      cap_rd_en <= issue && !abort;
      ref_rd_en <= issue && !abort;
      if (issue) begin
        cap_rd_addr <= cap_index[11:3];
        ref_rd_addr <= ref_index[11:3];
      end
      tag_valid[0] <= issue && !abort && (step >= step_prime);
      tag_last[0] <= issue && (step == step_last);
      tag_cap_lane[0] <= cap_index[2:0];
      tag_ref_lane[0] <= ref_index[2:0];
      for (int i = 1; i < 4; i++) begin
        tag_valid[i] <= tag_valid[i-1] && !abort;
        tag_last[i] <= tag_last[i-1];
        tag_cap_lane[i] <= tag_cap_lane[i-1];
        tag_ref_lane[i] <= tag_ref_lane[i-1];
      end
    end
  end

  // STAGE 1, LANE SELECT AND CAPTURE SCALING
  logic signed [7:0]  capture_raw;
  logic signed [20:0] scale_product;
  logic signed [12:0] scale_rounded;
  logic signed [9:0]  a_line [LINE_LENGTH];   // a_line[i] holds a[m - i] after the sample a[m]
  logic signed [9:0]  r_line [3];       // r[n+1], r[n], r[n-1] for the trainer
  logic [5:1]         valid;            // sample valid per stage
  logic [5:1]         last;

  assign capture_raw = cap_rd_data[8*tag_cap_lane[3] +: 8];
  assign scale_product = capture_raw * $signed({1'b0, gain});
  assign scale_rounded = 13'((scale_product + 21'sd128) >>> 8);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LINE_LENGTH; i++) begin
        a_line[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        r_line[i] <= '0;
      end
    end else begin
      a_line[0] <= sat10(scale_rounded);
      for (int i = 1; i < LINE_LENGTH; i++) begin
        a_line[i] <= a_line[i-1];
      end
      r_line[0] <= ref_rd_data[10*tag_ref_lane[3] +: 10];
      r_line[1] <= r_line[0];
      r_line[2] <= r_line[1];
    end
  end

  // VALID AND LAST FLAGS
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      last <= '0;
    end else if (abort) begin
      valid <= '0;
      last <= '0;
    end else begin
      valid[1] <= tag_valid[3];
      last[1] <= tag_last[3];
      for (int i = 2; i <= 5; i++) begin
        valid[i] <= valid[i-1];
        last[i] <= last[i-1];
      end
    end
  end

  // STAGE 2, PRODUCTS AND FRACTIONAL ALIGNMENT
  // The search borrows the trainer's multipliers: correlator i < NTAPS uses FIR
  // multiplier i, the next NTAPS use the update multipliers (stage 5), and only
  // the rest have their own. Correlator i holds lag lag_base + LAGS - 1 - i.
  localparam int FIR_LANES = (NTAPS < LAGS) ? NTAPS : LAGS;
  localparam int SHARED = (2 * NTAPS < LAGS) ? 2 * NTAPS : LAGS;

  logic signed [11:0] c_reg [NTAPS];
  logic signed [11:0] fir_operand [NTAPS];
  logic signed [21:0] product [NTAPS];
  logic signed [28:0] update [NTAPS];
  logic signed [28:0] lane_product [LAGS];

  for (genvar k = 0; k < NTAPS; k++) begin : g_fir_operand
    assign fir_operand[k] = lag_mode ? 12'(r_line[0]) : c_reg[k];
  end

  for (genvar i = 0; i < FIR_LANES; i++) begin : g_fir_lane
    assign lane_product[i] = 29'(product[i]);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NTAPS; k++) begin
        product[k] <= '0;
      end
    end else begin
      for (int k = 0; k < NTAPS; k++) begin
        product[k] <= fir_operand[k] * a_line[k];
      end
    end
  end

  for (genvar i = NTAPS; i < SHARED; i++) begin : g_update_lane
    assign lane_product[i] = update[i - NTAPS];
  end

  for (genvar i = SHARED; i < LAGS; i++) begin : g_own_lane
    logic signed [19:0] own_product;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        own_product <= '0;
      end else begin
        own_product <= r_line[0] * a_line[i];
      end
    end

    assign lane_product[i] = 29'(own_product);
  end

  logic signed [3:0]  f8;
  logic [2:0]         f8_magnitude;
  logic signed [10:0] neighbour_diff;
  logic signed [12:0] diff_times_4;
  logic signed [12:0] diff_times_2;
  logic signed [13:0] fraction_product;
  logic signed [10:0] rf_next;
  logic signed [10:0] rf;
  logic signed [10:0] rf_delayed;

  assign f8_magnitude = f8[3] ? 3'(-f8) : f8[2:0];
  assign neighbour_diff = f8[3] ? (11'(r_line[0]) - 11'(r_line[1])) : (11'(r_line[2]) - 11'(r_line[1]));
  assign diff_times_4 = f8_magnitude[2] ? 13'(neighbour_diff) <<< 2 : 13'sd0;
  assign diff_times_2 = f8_magnitude[1] ? 13'(neighbour_diff) <<< 1 : 13'sd0;
  assign fraction_product = 14'(diff_times_4) + 14'(diff_times_2) + (f8_magnitude[0] ? 14'(neighbour_diff) : 14'sd0);
  assign rf_next = 11'(r_line[1]) + 11'((fraction_product + 14'sd4) >>> 3);

  // STAGE 3, CORRELATORS AND FIR MODEL OUTPUT
  // A correlation is a sum of 1,024 products of magnitude 2^18 at most, so 30 bits hold it.
  logic signed [29:0] correlation [LAGS];
  logic signed [24:0] fir_sum;
  logic signed [10:0] y;

  always_comb begin
    fir_sum = 25'sd512;
    for (int k = 0; k < NTAPS; k++) begin
      fir_sum = fir_sum + 25'(product[k]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rf <= '0;
      rf_delayed <= '0;
      y <= '0;
    end else begin
      rf <= rf_next;
      rf_delayed <= rf;
      y <= sat11(15'(fir_sum >>> 10));
    end
  end

  // Scanning shifts the correlators up by one per cycle and fills with zero,
  // so the next search pass starts cleared.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LAGS; i++) begin
        correlation[i] <= '0;
      end
    end else if (state == IDLE) begin
      for (int i = 0; i < LAGS; i++) begin
        correlation[i] <= '0;
      end
    end else if (state == LAG_SCAN) begin
      correlation[0] <= '0;
      for (int i = 1; i < LAGS; i++) begin
        correlation[i] <= correlation[i-1];
      end
    end else if (lag_mode && valid[2]) begin
      for (int i = 0; i < LAGS; i++) begin
        correlation[i] <= correlation[i] + 30'(lane_product[i]);
      end
    end
  end

  assign last_at_acc = valid[2] && last[2];

  // LAG PICK
  logic signed [29:0] best;
  logic signed [29:0] best_minus;
  logic signed [29:0] best_plus;
  logic signed [29:0] previous;
  logic [3:0]         best_index;
  logic               want_plus;
  logic [3:0]         lag_index;
  logic signed [29:0] candidate;

  assign lag_index = lag_base + scan_index;
  assign candidate = correlation[LAGS-1];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
      best_minus <= '0;
      best_plus <= '0;
      previous <= '0;
      best_index <= '0;
      want_plus <= 1'b0;
    end else if (state == LAG_SCAN) begin
      previous <= candidate;
      if (lag_index == 4'd0 || candidate > best) begin
        best <= candidate;
        best_minus <= previous;
        best_index <= lag_index;
        want_plus <= 1'b1;
      end else if (want_plus) begin
        best_plus <= candidate;
        want_plus <= 1'b0;
      end
    end
  end

  // FRACTION
  // The rule 16 |num| >= (2q - 1) den is tested for q = 1 .. 4 in four cycles
  // with a threshold that grows by 2 den, so no multiplier or divider is needed.
  logic [31:0]        num_magnitude;
  logic               num_negative;
  logic signed [33:0] den;
  logic signed [37:0] threshold;
  logic               edge_case;
  logic [2:0]         fraction_count;
  logic signed [33:0] den_next;

  assign den_next = (34'(best) <<< 2) - (34'(best_minus) <<< 1) - (34'(best_plus) <<< 1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      num_magnitude <= '0;
      num_negative <= 1'b0;
      den <= '0;
      threshold <= '0;
      edge_case <= 1'b0;
      fraction_count <= '0;
    end else if (state == FRAC_A) begin
      num_magnitude <= (best_plus < best_minus) ? 32'(31'(best_minus) - 31'(best_plus)) : 32'(31'(best_plus) - 31'(best_minus));
      num_negative <= best_plus < best_minus;
      den <= den_next;
      threshold <= 38'(den_next);
      edge_case <= best_index == 4'd0 || best_index == 4'd15;
      fraction_count <= '0;
    end else if (state == FRAC_B) begin
      if ($signed({2'b00, num_magnitude, 4'b0000}) >= threshold) begin
        fraction_count <= fraction_count + 3'd1;
      end
      threshold <= threshold + (38'(den) <<< 1);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      f8 <= '0;
      lag_found <= '0;
    end else if (state == FRAC_C) begin
      lag_found <= loop_delay - 8'd8 + 8'(best_index);
      if (edge_case) begin
        f8 <= '0;
      end else if (num_negative) begin
        f8 <= -$signed({1'b0, fraction_count});
      end else begin
        f8 <= 4'(fraction_count);
      end
    end
  end

  // STAGE 4, ERROR
  logic signed [11:0] e;
  logic signed [19:0] mu_e;
  logic signed [11:0] e_next;

  assign e_next = 12'(rf_delayed) - 12'(y);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      e <= '0;
      mu_e <= '0;
    end else begin
      e <= e_next;
      mu_e <= e_next * $signed({1'b0, mu});
    end
  end

  // STAGE 5, UPDATE PRODUCTS AND SQUARED ERROR
  logic [21:0]        e_squared;
  logic signed [23:0] e_square_full;
  logic signed [19:0] update_operand [NTAPS];
  logic signed [9:0]  update_sample [NTAPS];

  assign e_square_full = e * e;

  for (genvar k = 0; k < NTAPS; k++) begin : g_update_operand
    if (NTAPS + k < LAGS) begin : g_shared
      assign update_operand[k] = lag_mode ? 20'(r_line[0]) : mu_e;
      assign update_sample[k] = lag_mode ? a_line[NTAPS + k] : a_line[k+3];
    end else begin : g_trainer_only
      assign update_operand[k] = mu_e;
      assign update_sample[k] = a_line[k+3];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NTAPS; k++) begin
        update[k] <= '0;
      end
      e_squared <= '0;
    end else begin
      for (int k = 0; k < NTAPS; k++) begin
        update[k] <= update_operand[k] * update_sample[k];
      end
      e_squared <= e_square_full[21:0];
    end
  end

  // STAGE 6, WEIGHTS AND ENERGY
  // (u + 2^(SHIFT-1)) >>> SHIFT is taken as (u >>> SHIFT) plus bit SHIFT-1 of u,
  // which is the same value and saves an adder per weight.
  logic signed [23:0] weight [NTAPS];
  logic signed [23:0] weight_next [NTAPS];
  logic [31:0]        energy_sum;
  logic [32:0]        energy_next;

  always_comb begin
    for (int k = 0; k < NTAPS; k++) begin
      logic signed [31:0] wide;
      logic signed [28:0] shifted;
      logic               round_bit;
      wide = 32'(update[k]);
      shifted = update[k] >>> shift;
      round_bit = (shift == 5'd0) ? 1'b0 : wide[shift - 5'd1];
      weight_next[k] = sat24(34'(weight[k]) + 34'(shifted) + 34'({1'b0, round_bit}));
    end
  end

  assign energy_next = 33'(energy_sum) + 33'(e_squared);
  assign last_at_update = valid[5] && last[5];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NTAPS; k++) begin
        weight[k] <= '0;
      end
    end else if (state == IDLE && start) begin
      for (int k = 0; k < NTAPS; k++) begin
        weight[k] <= 24'($signed(coef_init[12*k +: 12])) <<< 10;
      end
    end else if (state == LMS_RUN && valid[5]) begin
      for (int k = 0; k < NTAPS; k++) begin
        weight[k] <= weight_next[k];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_sum <= '0;
    end else if (state == LMS_END || (state == IDLE && start)) begin
      energy_sum <= '0;
    end else if (state == LMS_RUN && valid[5]) begin
      energy_sum <= energy_next[32] ? 32'hFFFF_FFFF : energy_next[31:0];
    end
  end

  // COEFFICIENT VIEW
  for (genvar k = 0; k < NTAPS; k++) begin : g_view
    assign weights_view[12*k +: 12] = sat12(15'((25'(weight[k]) + 25'sd512) >>> 10));
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NTAPS; k++) begin
        c_reg[k] <= '0;
      end
    end else begin
      for (int k = 0; k < NTAPS; k++) begin
        c_reg[k] <= weights_view[12*k +: 12];
      end
    end
  end

  // RESULTS
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
      coef_trained <= '0;
      lag <= '0;
      frac <= '0;
      lag_edge <= 1'b0;
    end else if (!abort) begin
      if (state == IDLE && start) begin
        energy <= '0;
      end
      // The pass energies are written by a decoded loop rather than an indexed
      // part-select, which one RTL reader drops for every pass but the first.
      if (state == LMS_END) begin
        for (int p = 0; p < 8; p++) begin
          if (lms_pass == 3'(p)) begin
            energy[32*p +: 32] <= energy_sum;
          end
        end
        if (lms_pass == passes) begin
          coef_trained <= weights_view;
          lag <= lag_found;
          frac <= f8;
          lag_edge <= edge_case;
        end
      end
    end
  end

endmodule

// Eight-lane FIR predistorter with two coefficient sets.
module dpd_fir #(
  parameter int NTAPS = 3
) (
  input  logic                  clk,
  input  logic                  pipe_clk,
  input  logic                  pipe_enable,   // pipe_clk runs at the next edge
  input  logic                  rst_n,
  input  logic                  scan_en,

  // BEAT
  input  logic                  packet_start,
  input  logic                  beat_start,    // record start bit of the beat at edge 0
  input  logic [79:0]           samples,       // template words at edge 2, lane l in bits 10l+9:10l

  // COEFFICIENTS
  input  logic                  coef_load,
  input  logic [12*NTAPS-1:0]   coef_new,
  output logic                  coef_load_ready,
  output logic                  coef_pending,
  output logic [12*NTAPS-1:0]   coef_active,

  // RESULT AT EDGE 7
  output logic [79:0]           result,
  output logic                  result_start
);

  localparam logic [12*NTAPS-1:0] IDENTITY = {{(12*NTAPS-12){1'b0}}, 12'd1024};
  localparam int HISTORY = NTAPS - 1;

  logic [12*NTAPS-1:0] coef_set0;
  logic [12*NTAPS-1:0] coef_set1;
  logic                active_select;
  logic                next_select;
  logic                swap;
  logic                load_taken;
  logic [2:0]          swap_hold;

  logic [2:1]          select_pipe;   // set select of the beat at edges 1 and 2
  logic                beat_reload;   // select_pipe[2] changed at the last edge
  logic [7:1]          start_pipe;    // record start bit at edges 1 to 7
  logic                select_edge0;
  logic [1:0]          fill_count;    // pipeline edges since reset, up to 3

  logic signed [9:0]   current [8];
  logic signed [9:0]   previous [HISTORY];
  logic signed [9:0]   joined [8 + HISTORY];
  logic [12*NTAPS-1:0] coef_beat;     // set of the beat at edge 3
  logic signed [6:0]   coef_low [NTAPS];
  logic signed [5:0]   coef_high [NTAPS];
  logic signed [16:0]  low_part [8][NTAPS];
  logic signed [15:0]  high_part [8][NTAPS];
  logic signed [21:0]  product [8][NTAPS];
  logic signed [24:0]  sum_next [8];
  logic signed [24:0]  lane_sum [8];
  logic signed [24:0]  rounded [8];
  logic signed [9:0]   clamped [8];

  // SET SELECT AND SWAP
  // The pending set becomes active with the first beat of a packet. Older
  // beats may read the old set until edge E+7 after the swap, so a load waits
  // seven cycles before it overwrites that set.
  assign swap = packet_start & coef_pending;
  assign next_select = active_select ^ swap;
  assign load_taken = coef_load & coef_load_ready;
  assign coef_load_ready = (swap_hold == 3'd0);
  assign coef_active = active_select ? coef_set1 : coef_set0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_select <= 1'b0;
      coef_pending <= 1'b0;
      swap_hold <= 3'd0;
    end else begin
      active_select <= next_select;
      if (swap) begin
        coef_pending <= 1'b0;
      end else if (load_taken) begin
        coef_pending <= 1'b1;
      end
      if (swap) begin
        swap_hold <= 3'd7;
      end else if (swap_hold != 3'd0) begin
        swap_hold <= swap_hold - 3'd1;
      end
    end
  end

  // COEFFICIENT SETS
  // Each set has its own gate, open only for a load into it. The gates are
  // also open in reset, so that a two-state simulation applies the identity.
  logic set0_clk;
  logic set1_clk;

  dpd_clkgate u_set0_gate (
    .clk         (clk),
    .enable      ((load_taken & active_select) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (set0_clk)
  );

  dpd_clkgate u_set1_gate (
    .clk         (clk),
    .enable      ((load_taken & ~active_select) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (set1_clk)
  );

  always_ff @(posedge set0_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_set0 <= IDENTITY;
    end else begin
      coef_set0 <= coef_new;
    end
  end

  always_ff @(posedge set1_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_set1 <= IDENTITY;
    end else begin
      coef_set1 <= coef_new;
    end
  end

  // BEAT SIDEBAND
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_edge0 <= 1'b0;
      select_pipe <= '0;
      beat_reload <= 1'b0;
      start_pipe <= '0;
    end else begin
      select_edge0 <= next_select;
      select_pipe <= {select_pipe[1], select_edge0};
      beat_reload <= select_pipe[2] ^ select_pipe[1];
      start_pipe <= {start_pipe[6:1], beat_start};
    end
  end

  assign result_start = start_pipe[7];

  // EDGE 3, FIR INPUT
  // After reset the input takes zeros for three edges, because the words
  // ahead of the first beat are stale macro output or what a template access
  // left there.
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 2'd0;
    end else if (fill_count != 2'd3) begin
      fill_count <= fill_count + 2'd1;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 8; l++) begin
        current[l] <= '0;
      end
      for (int h = 0; h < HISTORY; h++) begin
        previous[h] <= '0;
      end
    end else begin
      for (int l = 0; l < 8; l++) begin
        if (fill_count == 2'd3) begin
          current[l] <= samples[10*l +: 10];
        end else begin
          current[l] <= '0;
        end
      end
      for (int h = 0; h < HISTORY; h++) begin
        previous[h] <= current[8 - HISTORY + h];
      end
    end
  end

  // Sample x[8m+i-HISTORY] is at index i, so tap k of lane l reads index HISTORY+l-k.
  always_comb begin
    for (int h = 0; h < HISTORY; h++) begin
      joined[h] = previous[h];
    end
    for (int l = 0; l < 8; l++) begin
      joined[HISTORY + l] = current[l];
    end
  end

  // The beat's coefficients are registered beside its samples, so that the
  // multipliers start from flops. They are clocked only at the pipeline edge
  // after select_pipe[2] changes. That is enough because no load writes the set
  // that select_pipe[2] names: loads go to the inactive set, and after a swap
  // they wait seven edges, while select_pipe[2] takes the new select two
  // pipeline edges after the swap and the pipeline runs on through the drain.
  // The gate hangs on clk beside the pipeline gate rather than behind it, so
  // that no gate is cascaded.
  logic beat_clk;

  dpd_clkgate u_beat_gate (
    .clk         (clk),
    .enable      ((pipe_enable & beat_reload) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_beat <= IDENTITY;
    end else begin
      coef_beat <= select_pipe[2] ? coef_set1 : coef_set0;
    end
  end

  always_comb begin
    for (int k = 0; k < NTAPS; k++) begin
      coef_low[k] = {1'b0, coef_beat[12*k +: 6]};
      coef_high[k] = coef_beat[12*k + 6 +: 6];
    end
  end

  // EDGE 4, PARTIAL PRODUCTS
  // Each coefficient is split into an unsigned low half and a signed high half.
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 8; l++) begin
        for (int k = 0; k < NTAPS; k++) begin
          low_part[l][k] <= '0;
          high_part[l][k] <= '0;
        end
      end
    end else begin
      for (int l = 0; l < 8; l++) begin
        for (int k = 0; k < NTAPS; k++) begin
          low_part[l][k] <= joined[HISTORY + l - k] * coef_low[k];
          high_part[l][k] <= joined[HISTORY + l - k] * coef_high[k];
        end
      end
    end
  end

  // EDGE 5, PRODUCTS
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 8; l++) begin
        for (int k = 0; k < NTAPS; k++) begin
          product[l][k] <= '0;
        end
      end
    end else begin
      for (int l = 0; l < 8; l++) begin
        for (int k = 0; k < NTAPS; k++) begin
          product[l][k] <= (22'(high_part[l][k]) <<< 6) + 22'(low_part[l][k]);
        end
      end
    end
  end

  // EDGE 6, SUM
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      sum_next[l] = '0;
      for (int k = 0; k < NTAPS; k++) begin
        sum_next[l] = sum_next[l] + 25'(product[l][k]);
      end
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 8; l++) begin
        lane_sum[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 8; l++) begin
        lane_sum[l] <= sum_next[l];
      end
    end
  end

  // EDGE 7, ROUND AND SATURATE
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      rounded[l] = (lane_sum[l] + 25'sd512) >>> 10;
      if (rounded[l] > 25'sd511) begin
        clamped[l] = 10'sd511;
      end else if (rounded[l] < -25'sd512) begin
        clamped[l] = -10'sd512;
      end else begin
        clamped[l] = rounded[l][9:0];
      end
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        result[10*l +: 10] <= clamped[l];
      end
    end
  end

endmodule

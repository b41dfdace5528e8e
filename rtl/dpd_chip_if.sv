// Chip port, beat acceptance and transmit drain control.
module dpd_chip_if (
  input  logic       clk,
  input  logic       pipe_clk,
  input  logic       rst_n,

  // CHIP PORT
  input  logic       chip_valid,
  input  logic [7:0] chip_data,
  input  logic       chip_set,
  input  logic       chip_pre,
  input  logic       chip_last,
  output logic       chip_ready,

  // TRANSMIT CONTROL
  input  logic       tx_en,
  output logic       tx_drained,
  output logic       pipe_enable,   // pipeline clock gate enable
  output logic       dac_zero,      // DAC register takes zero at the next edge

  // RECORD START
  input  logic       rec_armed,
  output logic       rec_start,

  // BEAT ENTERING THE PIPELINE
  output logic [7:0] beat_chips,    // chip i in bits 2i+1:2i, blank when nothing is accepted
  output logic       beat_set,
  output logic [5:0] beat_history,  // chips 1 to 3 of the previous beat
  output logic       packet_start   // first beat of a packet is accepted at the next edge
);

  logic       accept;
  logic       last_set;
  logic       first_beat;
  logic [3:0] drain_count;
  logic       drain_done;

  // ACCEPTANCE
  assign accept = chip_valid & chip_ready;
  assign packet_start = accept & first_beat;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      // Reserved code 10 is sent as blank.
      if (accept && chip_data[2*i +: 2] != 2'b10) begin
        beat_chips[2*i +: 2] = chip_data[2*i +: 2];
      end else begin
        beat_chips[2*i +: 2] = 2'b00;
      end
    end
  end

  assign beat_set = accept ? chip_set : last_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_ready <= 1'b0;
      last_set <= 1'b0;
      first_beat <= 1'b1;
      rec_start <= 1'b0;
    end else begin
      chip_ready <= tx_en;
      if (accept) begin
        last_set <= chip_set;
        first_beat <= chip_last;
      end
      // The record owner drops rec_armed one cycle after rec_start, so a second
      // preamble beat in that cycle must not start again.
      rec_start <= accept & chip_pre & rec_armed & ~rec_start;
    end
  end

  // CHIP HISTORY
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_history <= '0;
    end else begin
      beat_history <= beat_chips[7:2];
    end
  end

  // DRAIN
  // The count is the number of edges since the last edge with chip_ready high.
  // At edge E+11 the DAC register is cleared and the pipeline clock stops.
  assign drain_done = ~chip_ready & ~tx_en & ~tx_drained & (drain_count == 4'd10);
  assign dac_zero = drain_done | (tx_drained & ~tx_en);
  assign pipe_enable = tx_en | chip_ready | ~tx_drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 4'd0;
      tx_drained <= 1'b1;
    end else begin
      if (chip_ready || tx_en) begin
        drain_count <= 4'd0;
        tx_drained <= 1'b0;
      end else if (drain_done) begin
        tx_drained <= 1'b1;
      end else if (!tx_drained) begin
        drain_count <= drain_count + 4'd1;
      end
    end
  end

endmodule

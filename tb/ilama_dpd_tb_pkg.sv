// Reference arithmetic of the transmit path, trainer and monitor for the top-level testbench.
package ilama_dpd_tb_pkg;

  // REGISTER MAP
  localparam logic [15:0] CTRL         = 16'h0000;
  localparam logic [15:0] CMD          = 16'h0004;
  localparam logic [15:0] STATUS       = 16'h0008;
  localparam logic [15:0] LINK         = 16'h000C;
  localparam logic [15:0] LOOP_DELAY   = 16'h0010;
  localparam logic [15:0] STEP         = 16'h0014;
  localparam logic [15:0] PASSES       = 16'h0018;
  localparam logic [15:0] GAIN         = 16'h001C;
  localparam logic [15:0] COEF_SW      = 16'h0020;
  localparam logic [15:0] BIN_COEF     = 16'h0040;
  localparam logic [15:0] LIMIT        = 16'h0050;
  localparam logic [15:0] COEF_ACTIVE  = 16'h0060;
  localparam logic [15:0] COEF_TRAINED = 16'h0080;
  localparam logic [15:0] LAG          = 16'h00A0;
  localparam logic [15:0] ERR_ENERGY   = 16'h00C0;
  localparam logic [15:0] POWER        = 16'h00E0;
  localparam logic [15:0] MASK_FLAGS   = 16'h00F0;
  localparam logic [15:0] TEMPLATE     = 16'h8000;
  localparam logic [15:0] REF0         = 16'hA000;
  localparam logic [15:0] REF1         = 16'hA800;
  localparam logic [15:0] REF2         = 16'hB000;
  localparam logic [15:0] CAP0         = 16'hB800;
  localparam logic [15:0] CAP1         = 16'hC000;

  // UNMAPPED RANGES
  // First and last word of each range of haddr[15:0] that the map does not name
  // (from release 2.1).
  localparam int HOLES = 7;
  localparam logic [15:0] HOLE_FIRST [HOLES] = '{16'h0034, 16'h0074, 16'h0094, 16'h00A4, 16'h00F4, 16'h0100, 16'hC800};
  localparam logic [15:0] HOLE_LAST  [HOLES] = '{16'h003C, 16'h007C, 16'h009C, 16'h00BC, 16'h00FC, 16'h7FFC, 16'hFFFC};

  // STATUS BITS
  localparam int TX_ACTIVE   = 0;
  localparam int TX_DRAINED  = 1;
  localparam int ARMED       = 2;
  localparam int RECORDING   = 3;
  localparam int REC_VALID   = 4;
  localparam int CAP_FAILED  = 5;
  localparam int TRAINING    = 6;
  localparam int TRAIN_VALID = 7;
  localparam int MONITORING  = 8;
  localparam int MON_VALID   = 9;
  localparam int PENDING     = 10;
  localparam int ABORTED     = 11;
  localparam int REFUSED     = 12;
  localparam int MASK_FAIL   = 13;

  // COMMANDS
  localparam logic [31:0] CMD_ARM     = 32'h1;
  localparam logic [31:0] CMD_TRAIN   = 32'h2;
  localparam logic [31:0] CMD_MONITOR = 32'h4;
  localparam logic [31:0] CMD_APPLY   = 32'h8;

  // DAC_CLK TIMING OF AN ACCESS AND OF A MONITOR RUN
  // An access is carried out at the fourth dac_clk edge after the hclk edge that ends
  // the first cycle of its data phase, and MON_VALID is set MONITOR_CYCLES edges after
  // the edge that carries out MONITOR.
  localparam int  ACCESS_EDGE    = 4;
  localparam int  MONITOR_CYCLES = 16493;
  localparam real EDGE_MARGIN_NS = 1.0;

  // TRANSFER OUTCOMES
  localparam int OKAY      = 0;
  localparam int ERROR     = 1;
  localparam int TIMEOUT   = 2;
  localparam int ABANDONED = 3;

  // PIPELINED TRANSFERS
  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
  } bus_step_t;

  typedef struct packed {
    int          outcome;
    int          waits;
    logic [31:0] data;
  } bus_reply_t;

  localparam int MAX_TAPS = 5;
  localparam int SAMPLES  = 4096;

  function automatic bit unmapped(input logic [15:0] address);
    for (int h = 0; h < HOLES; h++)
      if (address >= HOLE_FIRST[h] && address <= HOLE_LAST[h] + 16'd3) return 1;
    return 0;
  endfunction

  function automatic bus_step_t bus_step(input bit write, input logic [15:0] address, input logic [31:0] data = 32'h0,
                                         input logic [1:0] trans = 2'b10, input logic [2:0] size = 3'b010);
    bus_step_t step;
    step.write = write;
    step.address = address;
    step.data = data;
    step.size = size;
    step.trans = trans;
    return step;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint top;
    top = longint'(1) <<< (bits - 1);
    if (value > top - 1) return top - 1;
    if (value < -top) return -top;
    return value;
  endfunction

  function automatic longint wrap24(input longint value);
    logic signed [23:0] low;
    low = value[23:0];
    return longint'(low);
  endfunction

  // Floor division for a positive divisor, so that rounding is the same for negative values.
  function automatic longint floor_div(input longint numerator, input longint divisor);
    longint quotient;
    quotient = numerator / divisor;
    if ((numerator % divisor != 0) && (numerator < 0)) quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic int chip_value(input logic [1:0] code);
    case (code)
      2'b01:   return 1;
      2'b11:   return -1;
      default: return 0;
    endcase
  endfunction

  // Code 10 is taken as blank, so it never appears in a window.
  function automatic logic [1:0] chip_window_code(input logic [1:0] code);
    return (code == 2'b10) ? 2'b00 : code;
  endfunction

  function automatic int lane_sample(input logic [19:0] word, input int half);
    logic signed [9:0] sample;
    sample = half ? word[19:10] : word[9:0];
    return int'(sample);
  endfunction

  function automatic int sign12(input logic [31:0] value);
    logic signed [11:0] low;
    low = value[11:0];
    return int'(low);
  endfunction

  function automatic logic [31:0] coef_word(input int coef);
    logic signed [31:0] wide;
    wide = coef;
    return wide;
  endfunction

endpackage

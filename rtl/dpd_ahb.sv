// AHB-Lite slave on hclk with the hclk side of the register access handshake.
module dpd_ahb (
  input  logic        hclk,
  input  logic        hresetn,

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

  // ACCESS HANDSHAKE
  output logic        access_req,
  output logic [15:0] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_ack,     // raw, dac_clk
  input  logic [31:0] access_rdata,   // held by the dac side while access_ack is high
  input  logic        access_error,   // held by the dac side while access_ack is high

  // IN-RESET FLAGS
  input  logic        dac_in_reset,   // raw, dac_clk
  output logic        h_in_reset
);

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    START,
    BUSY,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        dac_in_reset_sync;
  logic [1:0]  link_settle;
  logic        link_known;
  logic        take;
  logic        bad_form;
  logic        is_link;
  logic        is_mapped;
  logic        local_link;
  logic [31:0] read_data;

  // SYNCHRONIZERS
  dpd_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (access_ack),
    .q     (ack_sync)
  );

  dpd_sync #(.RESET_VALUE(1'b1)) u_dac_in_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (dac_in_reset),
    .q     (dac_in_reset_sync)
  );

  // The synchronized flags hold their reset value for two edges after hresetn rises,
  // so an access that starts earlier waits for them instead of taking an ERROR.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      link_settle <= 2'b00;
    end else begin
      link_settle <= {link_settle[0], 1'b1};
    end
  end

  assign link_known = link_settle[1];

  // PUBLISHED IN-RESET FLAG
  logic h_in_reset_stage;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      h_in_reset_stage <= 1'b1;
      h_in_reset <= 1'b1;
    end else begin
      h_in_reset_stage <= 1'b0;
      h_in_reset <= h_in_reset_stage;
    end
  end

  // ADDRESS DECODE
  function automatic logic mapped(input logic [15:0] address);
    logic [5:0] word;
    word = address[7:2];
    if (address[15]) begin
      mapped = address[14:11] <= 4'b1000;
    end else if (address[14:8] != 7'd0) begin
      mapped = 1'b0;
    end else begin
      mapped = (word <= 6'd12)
            || (word >= 6'd16 && word <= 6'd28)
            || (word >= 6'd32 && word <= 6'd36)
            || (word == 6'd40)
            || (word >= 6'd48 && word <= 6'd60);
    end
  endfunction

  assign take = hsel && hready && htrans[1];
  assign bad_form = (hsize != 3'b010) || (haddr[1:0] != 2'b00);
  assign is_link = (haddr == 16'h000C);
  assign is_mapped = mapped(haddr);

  // TRANSFER STATE
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      access_req <= 1'b0;
      local_link <= 1'b0;
      read_data <= '0;
    end else begin
      case (state)
        IDLE,
        LOCAL,
        DONE,
        ERROR_SECOND: begin
          if (take) begin
            if (bad_form || (is_link && hwrite)) begin
              state <= ERROR_FIRST;
            end else if (is_mapped && !is_link) begin
              state <= START;
            end else begin
              // An address that the register map does not name gets the
              // two-cycle ERROR response and has no effect.
              state <= is_link ? LOCAL : ERROR_FIRST;
              local_link <= is_link;
            end
          end else begin
            state <= IDLE;
          end
        end

        START: begin
          if (link_known && dac_in_reset_sync) begin
            state <= ERROR_FIRST;
          end else if (link_known && !ack_sync) begin
            state <= BUSY;
            access_req <= 1'b1;
          end
        end

        BUSY: begin
          if (dac_in_reset_sync) begin
            state <= ERROR_FIRST;
            access_req <= 1'b0;
          end else if (ack_sync) begin
            access_req <= 1'b0;
            read_data <= access_rdata;
            if (access_error) begin
              state <= ERROR_FIRST;
            end else begin
              state <= DONE;
            end
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HELD ACCESS FIELDS
  // No reset here: the dac_clk side may still take an access that hresetn abandons,
  // and a clear that reached each bit at its own time would hand it a mix of two
  // accesses. They load only on a transfer, and AHB-Lite masters drive IDLE while
  // hresetn is low.
  logic field_take;

  assign field_take = ((state == IDLE) || (state == LOCAL) || (state == DONE) || (state == ERROR_SECOND))
                   && take && !bad_form && is_mapped && !is_link;

  always_ff @(posedge hclk) begin
    if (field_take) begin
      access_addr <= haddr;
      access_write <= hwrite;
    end
    if (state == START) begin
      access_wdata <= hwdata;
    end
  end

  // RESPONSE
  always_comb begin
    hreadyout = 1'b1;
    hresp = 1'b0;
    hrdata = '0;
    case (state)
      START,
      BUSY: begin
        hreadyout = 1'b0;
      end
      ERROR_FIRST: begin
        hreadyout = 1'b0;
        hresp = 1'b1;
      end
      ERROR_SECOND: begin
        hresp = 1'b1;
      end
      LOCAL: begin
        hrdata = {31'd0, local_link && dac_in_reset_sync};
      end
      DONE: begin
        hrdata = read_data;
      end
      default: begin
      end
    endcase
  end

endmodule

// Predistorting UWB pulse synthesizer, top level.
module ilama_dpd #(
  parameter int NTAPS = 4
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

  // Chains are stitched in the layout; until then the outputs are tied low.
  assign scan_out = '0;

endmodule

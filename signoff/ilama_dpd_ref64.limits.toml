# Ilama-DPD derivative ilama_dpd_ref64: the specification's limits (implementation requirements,
# sections 3 to 8) at 124.8 MHz. It departs from section 2 in one point: the reference buffer
# is one 512x64 and one 512x16 SRAM in place of three 512x32.
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                      # ceiling: twice the planned 33,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # Metal5, TopMetal1 and TopMetal2 carry the grid

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"    # four template banks

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"    # reference bank R0, sample bits 63 to 0 of each 80-bit word

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"    # reference bank R1, sample bits 79 to 64

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"    # two capture banks, adc_clk write, dac_clk read

# CLOCKS
[[timing.clock]]
name = ["dac_clk"]
modes = ["func", "shift", "capture"]
period_ns = 8.0128
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "shift", "capture"]
period_ns = 8.0128
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# PORTS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["dac_data*"]
modes = ["func", "capture"]
output_ns = [-0.5, 5.2]
against = "pin"                    # the DAC retimes on the dac_clk at this block's pin

[[timing.port]]
name = ["adc_data*"]
modes = ["func", "capture"]
input_ns = [1.0, 3.6]
against = "pin"                    # the ADC launches on the adc_clk at this block's pin

[[timing.port]]
name = ["chip_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp", "hresetn"]
modes = ["func"]
input_ns = [0.0, 10.0]                # hresetn too: the fabric releases it on hclk
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"                    # the tester drives and strobes against the scan_clk pad

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# THROUGHPUT AND LATENCY (printed by the testbench)
[[goal]]
figure = "bench_tx_chips_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_tx_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_tx_latency_spread_cycles"
max = 0

# Outline at 53% utilization: 0.660 mm2 of placed cells (release 3.0) and 0.816 mm2 of macros
# give a core of 2.784 mm2 and a die of about 2066 x 1385 um with 11.5 um margins; ceiling 0.6% above
[[goal]]
figure = "die_area_um2"
max = 2880000

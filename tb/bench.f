rtl/dpd_ahb.sv
rtl/dpd_cap_rd.sv
rtl/dpd_cap_wr.sv
rtl/dpd_chip_if.sv
rtl/dpd_clk_mux.sv
rtl/dpd_clkgate.sv
rtl/dpd_dac_out.sv
rtl/dpd_fir.sv
rtl/dpd_lms.sv
rtl/dpd_mask.sv
rtl/dpd_occ.sv
rtl/dpd_rec.sv
rtl/dpd_ref_buf.sv
rtl/dpd_regs.sv
rtl/dpd_rst_sync.sv
rtl/dpd_seq.sv
rtl/dpd_sram_pin_check.sv
rtl/dpd_sram_sp.sv
rtl/dpd_sram_tp.sv
rtl/dpd_sync.sv
rtl/dpd_tmpl_bank.sv
rtl/dpd_tx.sv
rtl/dpd_window.sv
rtl/ilama_dpd.sv
tb/kit_cells_sim.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tb/ilama_dpd_tb_pkg.sv
tb/ilama_dpd_tb.sv

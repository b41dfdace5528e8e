{
 "top": "ilama_dpd",
 "files": [
  "rtl/dpd_ahb.sv",
  "rtl/dpd_cap_rd.sv",
  "rtl/dpd_cap_wr.sv",
  "rtl/dpd_chip_if.sv",
  "rtl/dpd_clk_mux.sv",
  "rtl/dpd_clkgate.sv",
  "rtl/dpd_dac_out.sv",
  "rtl/dpd_fir.sv",
  "rtl/dpd_lms.sv",
  "rtl/dpd_mask.sv",
  "rtl/dpd_occ.sv",
  "rtl/dpd_rec.sv",
  "rtl/dpd_ref_buf.sv",
  "rtl/dpd_regs.sv",
  "rtl/dpd_rst_sync.sv",
  "rtl/dpd_seq.sv",
  "rtl/dpd_sram_pin_check.sv",
  "rtl/dpd_sram_sp.sv",
  "rtl/dpd_sram_tp.sv",
  "rtl/dpd_sync.sv",
  "rtl/dpd_tmpl_bank.sv",
  "rtl/dpd_tx.sv",
  "rtl/dpd_window.sv",
  "rtl/ilama_dpd.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "dac_clk",
   "period_ns": 8.0128,
   "target_ns": 8.0128
  },
  {
   "port": "adc_clk",
   "period_ns": 8.0128,
   "target_ns": 8.0128
  },
  {
   "port": "hclk",
   "period_ns": 20,
   "target_ns": 20
  },
  {
   "port": "scan_clk",
   "period_ns": 40,
   "target_ns": 40
  }
 ],
 "reset": {
  "port": "dac_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "adc_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ilama_dpd_tb",
  "files": [
   "tb/ilama_dpd_tb_pkg.sv",
   "tb/ilama_dpd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "plusargs": [
   "+test=workload",
   "+test=resets",
   "+test=record_resets",
   "+test=loop_gain",
   "+test=adc_phase",
   "+test=drain",
   "+test=coef_swap",
   "+test=commands",
   "+test=test_modes",
   "+test=mask_fail",
   "+test=unmapped"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/dpd_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/stages.mk",
  "sdc": [
   "constraints/ilama_dpd.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

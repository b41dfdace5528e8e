{
 "top": "ilama_dpd",
 "files": [
  "build/eco2/tree/rtl/dpd_ahb.sv",
  "build/eco2/tree/rtl/dpd_cap_rd.sv",
  "build/eco2/tree/rtl/dpd_cap_wr.sv",
  "build/eco2/tree/rtl/dpd_chip_if.sv",
  "build/eco2/tree/rtl/dpd_clk_mux.sv",
  "build/eco2/tree/rtl/dpd_clkgate.sv",
  "build/eco2/tree/rtl/dpd_dac_out.sv",
  "build/eco2/tree/rtl/dpd_fir.sv",
  "build/eco2/tree/rtl/dpd_lms.sv",
  "build/eco2/tree/rtl/dpd_mask.sv",
  "build/eco2/tree/rtl/dpd_occ.sv",
  "build/eco2/tree/rtl/dpd_rec.sv",
  "build/eco2/tree/rtl/dpd_ref_buf.sv",
  "build/eco2/tree/rtl/dpd_regs.sv",
  "build/eco2/tree/rtl/dpd_rst_sync.sv",
  "build/eco2/tree/rtl/dpd_seq.sv",
  "build/eco2/tree/rtl/dpd_sram_sp.sv",
  "build/eco2/tree/rtl/dpd_sram_tp.sv",
  "build/eco2/tree/rtl/dpd_sync.sv",
  "build/eco2/tree/rtl/dpd_tmpl_bank.sv",
  "build/eco2/tree/rtl/dpd_tx.sv",
  "build/eco2/tree/rtl/dpd_window.sv",
  "build/eco2/tree/rtl/ilama_dpd.sv"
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
   "build/eco2/tree/tb/ilama_dpd_tb_pkg.sv",
   "build/eco2/tree/tb/ilama_dpd_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco2/tree/tests/cases"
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
 "model": "build/eco2/tree/model/dpd_model.py",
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

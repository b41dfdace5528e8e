# Release 1.1: release 1.0 with functional ECO 1 (STATUS.MASK_FAIL), patched
# into the routed database of release 1.0.
include = "signoff/ilama_dpd.limits.toml"
name = "ilama_dpd_eco1"
design = "eco/eco1/design.json"

[files]
synth = "build/eco1/syn/ilama_dpd.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

# ECO ON THE RELEASE 1.0 LAYOUT
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopVia1", "TopVia2", "TopMetal1", "TopMetal2"]
except = [
  "rebuffer3829",
  "rebuffer5838",
  "u_regs._3653_",
  "u_regs._3654_",
  "u_regs._3655_",
  "u_regs._3656_",
  "u_regs._3657_",
  "u_regs._3658_",
  "u_regs._3659_",
  "u_regs._3661_",
  "u_regs._3662_",
  "u_regs._3663_",
  "u_regs._3664_",
  "u_regs._3666_",
  "u_regs._3667_",
  "u_regs._3668_",
  "u_regs._3669_",
  "u_regs._3670_",
  "u_regs._3671_",
  "u_regs._3672_",
  "u_regs._3673_",
  "u_regs._3674_",
]
reason = "the listed cells drove only the old read data of STATUS bit 13, which the patch replaced; they are swept as dead gates"

# ECO TARGETS
# The patch derivation copies 177 gates and adds one scan flop; repair may add
# buffers on the new nets and on the two full register nets that the patch
# loads. Fill cells are not counted. The router reroutes the 303 touched nets
# and moves neighbours to make room: the trial round of the ECO flow rerouted
# 412 nets in all, and the bound keeps a tenth over that.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 22

[[goal]]
figure = "nets_rerouted"
max = 450
# MODES
[[mode]]
name = "func"
sdc = ["constraints/ilama_dpd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilama_dpd.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ilama_dpd.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out gates are added in the layout"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans"]
reason = "an AHB-Lite slave tells NONSEQ and SEQ from IDLE and BUSY by htrans[1] alone; htrans[0] carries nothing it uses"

# CROSSINGS
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["dac_rst_n", "adc_rst_n"]
reason = "test mode bypasses the reset synchronizers, so the tester drives the domain resets straight to the flops; it changes them only while the controllers hold their clocks off"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["dac_rst_n"]
to = ["u_dac_rst_sync.stage1", "u_dac_rst_sync.stage2"]
reason = "asserted at any time and released through the dac_clk reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["adc_rst_n"]
to = ["u_adc_rst_sync.stage1", "u_adc_rst_sync.stage2"]
reason = "asserted at any time and released through the adc_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb.h_in_reset", "u_cap_wr.adc_in_reset", "u_regs.dac_in_reset"]
reason = "each domain's in-reset flag, taken by its partners on two-flop synchronizers that reset to in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.access_req", "u_regs.access_ack", "u_rec.cap_req", "u_cap_wr.cap_ack"]
reason = "four-phase request and acknowledge of the register access (hclk, dac_clk) and of the capture (dac_clk, adc_clk)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.access_write", "u_ahb.access_wdata", "u_ahb.access_addr"]
to = ["u_regs.write_q", "u_regs.wdata_q", "u_regs.addr_q"]
reason = "held by the hclk side while its request is high, and taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata", "u_regs.access_error"]
to = ["u_ahb.read_data", "u_ahb.state"]
reason = "held by the dac_clk side while its acknowledge is high, and taken when the synchronized acknowledge rises"

# Release 2.1: release 2.0 with functional ECO 2 (unmapped addresses answer
# ERROR), made in the metal layers alone from the spare cells of release 2.0.
include = "signoff/ilama_dpd.limits.toml"
name = "ilama_dpd_eco2"
design = "eco/eco2/design.json"

[files]
synth = "build/eco2/syn/ilama_dpd.v"
def = "build/eco2/pnr/final.def"
gds = "build/eco2/pnr/final.gds"

# METAL-ONLY ECO ON THE RELEASE 2.0 LAYOUT
# Every cell keeps its master and place, fill included, and the supply grid
# on TopVia1 and above stays as drawn.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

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

# RELEASE 2.1 TARGETS
# No cell is added, removed, moved or resized. The bound on rerouted nets
# comes from the trial round of the ECO flow.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The trial round of the ECO flow rerouted 10 nets: the 6 that the patch
# touches and 4 neighbours that the router moved. The bound keeps a fifth
# over that.
[[goal]]
figure = "nets_rerouted"
max = 12

[[goal]]
figure = "power_mw"
max = 40.5

# FAULTS
# Every bad copy is planted in the project's sources, and the patched tree
# that the bench reads is made again from them.
[[fault]]
patch = "tests/faults/mask_fail_not_sticky.patch"
build = "make eco-tree ECO=eco2"
fails = "bench"

[[fault]]
patch = "tests/faults/mask_fail_clear_wins.patch"
build = "make eco-tree ECO=eco2"
fails = "bench"

# The bus answer of release 2.1: the change left out, the range from 0xC800
# grown onto the last word of CAP1, and an ERROR of one cycle.
[[fault]]
patch = "tests/faults/eco2_change_left_out.patch"
build = "make eco-tree ECO=eco2"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_cap1_edge.patch"
build = "make eco-tree ECO=eco2"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_one_cycle_error.patch"
build = "make eco-tree ECO=eco2"
fails = "bench"

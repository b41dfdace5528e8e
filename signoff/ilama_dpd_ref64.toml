include = "signoff/ilama_dpd_ref64.limits.toml"
design = "designs/ilama_dpd_ref64.json"

[files]
synth = "build/ref64/syn/ilama_dpd.v"
def = "build/ref64/pnr/final.def"
gds = "build/ref64/pnr/final.gds"

# MODES
# The 124.8 MHz grade of the specification
[[mode]]
name = "func"
sdc = ["constraints/ilama_dpd.sdc"]
vars = { SDC_GRADE = "124.8" }

[[mode]]
name = "shift"
sdc = ["constraints/ilama_dpd.sdc"]
vars = { SDC_GRADE = "124.8" }

[[mode]]
name = "capture"
sdc = ["constraints/ilama_dpd.sdc"]
vars = { SDC_GRADE = "124.8" }

# BENCHES
# The reset bench drives the block's ports with its own master and loopback, and
# counts towards coverage and the mutants beside the testbench.
[[extra_bench]]
top = "ilama_dpd_resets_tb"
files = ["tb/ilama_dpd_tb_pkg.sv", "tb/ilama_dpd_resets_tb.sv"]
timescale = "1ns/1ps"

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
reason = "held by the hclk side, with no reset, from before its request rises until the next transfer, and taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata", "u_regs.access_error"]
to = ["u_ahb.read_data", "u_ahb.state"]
reason = "held by the dac_clk side, with no reset, from before its acknowledge rises until the next access, and taken when the synchronized acknowledge rises"

# RELEASE TARGETS
# Power of the workload run over the whole run, with no [power] window. The
# specification derives it under Budgets.
[[goal]]
figure = "power_mw"
max = 40.5

# FAULTS
# STATUS.MASK_FAIL (bit 13) sits on lines where the mutant draw has landed no
# mutant, so these two bad copies show that the bench's mask_fail run catches
# a wrong bit.
[[fault]]
patch = "tests/faults/mask_fail_not_sticky.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mask_fail_clear_wins.patch"
fails = "bench"

# The bus answer of release 2.1: the change left out, the range from 0xC800
# grown onto the last word of CAP1, and an ERROR of one cycle.
[[fault]]
patch = "tests/faults/unmapped_okay.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/unmapped_cap1_edge.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/unmapped_one_cycle_error.patch"
fails = "bench"

# The derivative's own: R1 with word bits 79:64 out of order.
[[fault]]
patch = "tests/faults/ref64_r1_bit_order.patch"
fails = "bench"

# The register access and the run abort under a lone reset: the held fields
# cleared by hresetn, the read data cleared by dac_rst_n, a command taken in the
# cycle of an abort, and ABORTED set beside a run's done. The register access
# bench and the reset bench (make bench-access, make bench-resets) must fail on
# each with the miss that it makes.
[[fault]]
patch = "tests/faults/access_fields_reset.patch"
command = "make bench-access"
says = "TX_EN went from 0 to 1"

[[fault]]
patch = "tests/faults/access_rdata_reset.patch"
command = "make bench-resets"
says = "OKAY with 00000000"

[[fault]]
patch = "tests/faults/abort_command_taken.patch"
command = "make bench-resets"
says = "did not become 0"

[[fault]]
patch = "tests/faults/abort_with_done.patch"
command = "make bench-resets"
says = "ABORTED alone"

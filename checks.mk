# GATE-LEVEL AND RESET CHECKS
PNR_DIR ?= $(BUILD)/pnr
CHECK_DIR := $(BUILD)/checks
CHECK_STAGE ?= 7_detail_place
CHECK_ODB := $(PNR_DIR)/$(CHECK_STAGE).odb
CHECK_NETLIST := $(CHECK_DIR)/$(CHECK_STAGE).v
SCAN_CHAINS := $(PNR_DIR)/scan_chains.txt
SCAN_BREAK_CHAIN ?= 5

CELL_MODELS := \
  $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# Each single-port BIST master of the kit instantiates the single-port BIST
# core model, and each two-port one the two-port model.
SRAM_VERILOG := $(KIT_REFS)/sg13g2_sram/verilog
SRAM_MODELS = $(foreach master,$(SRAM_MASTERS),$(SRAM_VERILOG)/$(master).v) \
  $(if $(filter RM_IHPSG13_1P_%_bm_bist,$(SRAM_MASTERS)),$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v) \
  $(if $(filter RM_IHPSG13_2P_%_bm_bist,$(SRAM_MASTERS)),$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
GATE_MODELS = $(foreach model,$(CELL_MODELS) $(SRAM_MODELS),--model $(model))

.PHONY: check-netlist check-scan-shift check-scan-shift-bad check-occ-pulses check-occ-pulses-bad \
  check-occ-pulses-sdf check-reset-x check-reset-x-bad checks checks-bad

# The netlist is written again on every call, because it takes under a second and
# a prerequisite on the database would start the layout stages.
check-netlist:
	@test -f $(CHECK_ODB) || { echo "no layout database $(CHECK_ODB)"; exit 1; }
	mkdir -p $(CHECK_DIR)
	$(call tool_stage_netlist,$(CHECK_ODB),$(CHECK_NETLIST))

# SCAN SHIFT
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
  --bench tests/gates/scan_shift_tb.sv $(GATE_MODELS) --simulator '$(call tool_check_sim,scan_shift_tb)'

check-scan-shift: check-netlist
	$(SCAN_SHIFT) --work $(CHECK_DIR)/scan_shift

check-scan-shift-bad: check-netlist
	$(SCAN_SHIFT) --work $(CHECK_DIR)/scan_shift_bad --break-chain $(SCAN_BREAK_CHAIN)

# CLOCK CONTROLLER PULSES
# check-occ-pulses runs with zero delay. check-occ-pulses-sdf needs a routed
# stage (CHECK_STAGE) and simulates it with the SDF of the slow corner's late
# and the fast corner's early delays. The bench runs dac_clk and adc_clk at
# the period that the constraints give SDC_GRADE. The SDF does not depend on
# the grade, so it is written again only when the database is newer.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
OCC_PULSES = $(PYTHON) scripts/occ_pulses.py --netlist $(CHECK_NETLIST) --bench tests/gates/occ_pulses_tb.sv $(GATE_MODELS) \
  --sdc $(SDC_FILE) --grade $(SDC_GRADE)
OCC_SDF_DIR := $(CHECK_DIR)/sdf

check-occ-pulses: check-netlist
	$(OCC_PULSES) --simulator '$(call tool_check_sim,occ_pulses_tb)' --work $(CHECK_DIR)/occ_pulses_$(SDC_GRADE)

check-occ-pulses-bad: check-netlist
	for case in gate_open stretch_capture violate_protocol runt_on_exit; do \
	  $(OCC_PULSES) --simulator '$(call tool_check_sim,occ_pulses_tb)' --work $(CHECK_DIR)/occ_pulses_$${case}_$(SDC_GRADE) \
	    --case $$case || exit 1; \
	done

check-occ-pulses-sdf: check-netlist
	mkdir -p $(OCC_SDF_DIR)
	$(foreach corner,slow fast,test $(OCC_SDF_DIR)/$(CHECK_STAGE)_$(corner).sdf -nt $(CHECK_ODB) \
	  || { PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(call tool_stage_sdf,$(CHECK_ODB),$(corner),$(OCC_SDF_DIR)/$(CHECK_STAGE)_$(corner).sdf); };)
	$(OCC_PULSES) --sdf $(abspath $(OCC_SDF_DIR)/$(CHECK_STAGE)_slow.sdf) --work $(CHECK_DIR)/occ_pulses_slow_$(SDC_GRADE) \
	  --simulator '$(call tool_sdf_sim,occ_pulses_tb,$(abspath $(OCC_SDF_DIR)/$(CHECK_STAGE)_slow.sdf),max)'
	$(OCC_PULSES) --sdf $(abspath $(OCC_SDF_DIR)/$(CHECK_STAGE)_fast.sdf) --work $(CHECK_DIR)/occ_pulses_fast_$(SDC_GRADE) \
	  --simulator '$(call tool_sdf_sim,occ_pulses_tb,$(abspath $(OCC_SDF_DIR)/$(CHECK_STAGE)_fast.sdf),min)'

# RESETS FROM AN UNKNOWN STATE
# The RTL runs with the bench's models of the kit cells it instantiates, the
# synthesized netlist with the kit's cell models.
# An ECO names its own RTL and netlist in RESET_X_SOURCES and RESET_X_NETLIST.
RESET_X_SOURCES ?= $(RTL_SOURCES)
RESET_X_NETLIST ?= $(SYN_DIR)/$(TOP).v
RESET_X = $(PYTHON) scripts/reset_x_check.py --bench tests/gates/reset_x_tb.sv
RESET_X_RTL = $(RESET_X) $(foreach source,$(RESET_X_SOURCES) tb/kit_cells_sim.sv,--source $(source)) \
  $(foreach model,$(SRAM_MODELS),--model $(model)) --simulator '$(call tool_check_sim,reset_x_tb)'

check-reset-x: $(RESET_X_NETLIST)
	$(RESET_X_RTL) --work $(CHECK_DIR)/reset_x_rtl
	$(RESET_X) --source $(RESET_X_NETLIST) $(GATE_MODELS) --simulator '$(call tool_check_sim,reset_x_tb)' \
	  --work $(CHECK_DIR)/reset_x_netlist

check-reset-x-bad:
	$(RESET_X_RTL) --work $(CHECK_DIR)/reset_x_bad --case dac_data_reset --resets all,dac

# ALL CHECKS AND THEIR BAD INPUTS
# Scan shift runs on scan_clk and the reset check has no clock period, so
# only the controller pulses run at every grade. The bad inputs run at
# SDC_GRADE.
checks: check-scan-shift check-reset-x
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory check-occ-pulses SDC_GRADE=$(grade) &&) true

checks-bad: check-scan-shift-bad check-occ-pulses-bad check-reset-x-bad

# SCAN_EN SETTLING
# Case analysis holds scan_en in every mode, so its tree is timed here on a
# routed stage (CHECK_STAGE=12_finish) against the controllers' launch edge
# after a fall and the tester's next scan_clk edge after a rise. The fall
# window is three periods of the constraints at SDC_GRADE. The bad input
# loads the port with SCAN_EN_BAD_LOAD pF, and the check must then report late
# sinks.
.PHONY: check-scan-en check-scan-en-bad

SCAN_EN_DIR := $(CHECK_DIR)/scan_en_$(SDC_GRADE)
SCAN_EN_BAD_DIR := $(CHECK_DIR)/scan_en_bad
SCAN_EN_BAD_LOAD ?= 20
SCAN_EN = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SCAN_EN_ODB=$(CHECK_ODB) SCAN_EN_SDC=$(SDC_FILE) \
  $(PNR) scripts/scan_en_windows.tcl

check-scan-en:
	@test -f $(CHECK_ODB) || { echo "no layout database $(CHECK_ODB)"; exit 1; }
	mkdir -p $(SCAN_EN_DIR)
	rm -f $(SCAN_EN_DIR)/scan_en_windows.rpt
	SCAN_EN_WORK=$(SCAN_EN_DIR) $(SCAN_EN) > $(SCAN_EN_DIR)/check.log 2>&1 || { tail -20 $(SCAN_EN_DIR)/check.log; exit 1; }
	cat $(SCAN_EN_DIR)/scan_en_windows.rpt

check-scan-en-bad:
	@test -f $(CHECK_ODB) || { echo "no layout database $(CHECK_ODB)"; exit 1; }
	mkdir -p $(SCAN_EN_BAD_DIR)
	rm -f $(SCAN_EN_BAD_DIR)/scan_en_windows.rpt
	@SCAN_EN_WORK=$(SCAN_EN_BAD_DIR) SCAN_EN_PORT_LOAD=$(SCAN_EN_BAD_LOAD) $(SCAN_EN) > $(SCAN_EN_BAD_DIR)/check.log 2>&1; \
	  status=$$?; log=$(SCAN_EN_BAD_DIR)/check.log; \
	  if [ $$status -ne 0 ] && grep -q '^scan_en_windows: $(SCAN_EN_BAD_LOAD) pF added on the port scan_en$$' $$log \
	    && grep -q ' late ' $$log && grep -q '^SCAN_EN FAIL$$' $$log; then \
	    grep -E ' late |^SCAN_EN' $$log; echo "scan_en check: the $(SCAN_EN_BAD_LOAD) pF port load was caught"; \
	  else \
	    tail -20 $$log; echo "scan_en check: the $(SCAN_EN_BAD_LOAD) pF port load was not caught (exit code $$status)"; exit 1; \
	  fi

# SPARE FLOPS IN THE SCAN CHECKS
# A spare flop is left out of the chains and of the scan_en sinks only where
# its clock and scan enable are tied. Each check gets a copy with one
# functional flop taken out of its chain, and a copy where that flop is also
# renamed spare_*, and must refuse both.
.PHONY: check-floorplan-spares-bad check-scan-en-spares-bad

check-floorplan-spares-bad: $(FLOORPLAN_DEF) $(FLOORPLAN_CHAINS)
	$(PYTHON) tests/cases/floorplan_unchained_flop.py $(FLOORPLAN_DEF) $(FLOORPLAN_CHAINS) $(CHECK_DIR)/floorplan_spares_bad \
	  --design $(DESIGN)

# SRAM MASTERS IN THE FLOORPLAN
# The floorplan check holds every bank to the master of the design's memory
# table. The bad input is a copy of the DEF with R1 on another master of the
# design, in the same place, and the check must refuse that bank's master.
.PHONY: check-floorplan-master-bad

check-floorplan-master-bad: $(FLOORPLAN_DEF) $(FLOORPLAN_CHAINS)
	$(PYTHON) tests/cases/floorplan_swapped_master.py $(FLOORPLAN_DEF) $(FLOORPLAN_CHAINS) $(CHECK_DIR)/floorplan_master_bad \
	  --design $(DESIGN) --bank R1

SPARES_BAD_DIR := $(CHECK_DIR)/scan_en_spares_bad

check-scan-en-spares-bad:
	@test -f $(CHECK_ODB) || { echo "no layout database $(CHECK_ODB)"; exit 1; }
	mkdir -p $(SPARES_BAD_DIR)
	UNCHAINED_ODB=$(CHECK_ODB) UNCHAINED_CHAINS=$(SCAN_CHAINS) UNCHAINED_DIR=$(SPARES_BAD_DIR) \
	  $(PNR) tests/cases/scan_en_unchained_flop.tcl > $(SPARES_BAD_DIR)/copies.log 2>&1 || { tail -20 $(SPARES_BAD_DIR)/copies.log; exit 1; }
	@for case in unchained renamed; do \
	  flop=$$(cat $(SPARES_BAD_DIR)/$$case.flop) || exit 1; log=$(SPARES_BAD_DIR)/$$case.log; \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SCAN_EN_ODB=$(SPARES_BAD_DIR)/$$case.odb SCAN_EN_SDC=$(SDC_FILE) \
	    SCAN_EN_WORK=$(SPARES_BAD_DIR)/$$case $(PNR) scripts/scan_en_windows.tcl > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF "scan_en_windows: $$flop/SCE is not driven by the scan_en tree" $$log; then \
	    echo "scan_en check: the $$case copy was refused, $$flop takes no scan_en"; \
	  else \
	    tail -20 $$log; echo "scan_en check: the $$case copy with $$flop out of its chain was not refused (exit code $$status)"; exit 1; \
	  fi; \
	done

# SPARE CELLS
# Every spare outside SPARES_USED (one instance name a line, none when empty)
# must keep its dont_touch flag, its inputs on its cluster's tie nets as the
# placement wired them and its output without a net. A used spare must drive
# a load. The bad inputs are copies with one flag cleared or one input on
# the wrong tie, and a used list that names a spare without a load.
.PHONY: check-spares check-spares-bad

SPARES_USED ?=
# The clusters placed in release 2.0
SPARES_CLUSTERS ?= 31
SPARES_CHECK_DIR := $(CHECK_DIR)/spares
SPARES_CHECK_BAD_DIR := $(CHECK_DIR)/spares_bad
SPARES_CHECK = SPARES_CLUSTERS=$(SPARES_CLUSTERS) $(PNR) flow/check_spares.tcl

check-spares:
	@test -f $(CHECK_ODB) || { echo "no layout database $(CHECK_ODB)"; exit 1; }
	$(if $(SPARES_USED),@test -f $(SPARES_USED) || { echo "no list of used spares $(SPARES_USED)"; exit 1; })
	mkdir -p $(SPARES_CHECK_DIR)
	SPARES_ODB=$(CHECK_ODB) SPARES_USED=$(SPARES_USED) $(SPARES_CHECK) > $(SPARES_CHECK_DIR)/check.log 2>&1 \
	  || { grep check_spares $(SPARES_CHECK_DIR)/check.log || tail -20 $(SPARES_CHECK_DIR)/check.log; exit 1; }
	grep '^check_spares: .* unused dont_touch and tied$$' $(SPARES_CHECK_DIR)/check.log

check-spares-bad:
	@test -f $(CHECK_ODB) || { echo "no layout database $(CHECK_ODB)"; exit 1; }
	rm -rf $(SPARES_CHECK_BAD_DIR) && mkdir -p $(SPARES_CHECK_BAD_DIR)
	SPARES_ODB=$(CHECK_ODB) SPARES_BAD_DIR=$(SPARES_CHECK_BAD_DIR) $(PNR) tests/cases/spares_untied.tcl \
	  > $(SPARES_CHECK_BAD_DIR)/copies.log 2>&1 || { tail -20 $(SPARES_CHECK_BAD_DIR)/copies.log; exit 1; }
	@for case in untouched_spare untouched_tie_net moved_input used_unconnected; do \
	  dir=$(SPARES_CHECK_BAD_DIR); odb=$$dir/$$case.odb; test -f $$odb || odb=$(CHECK_ODB); \
	  expect=$$(cat $$dir/$$case.expect) && test -n "$$expect" || exit 1; \
	  SPARES_ODB=$$odb SPARES_USED=$$dir/$$case.used $(SPARES_CHECK) > $$dir/$$case.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qxF "check_spares: $$expect" $$dir/$$case.log; then \
	    echo "check_spares: the $$case case was refused: $$expect"; \
	  else \
	    tail -20 $$dir/$$case.log; echo "check_spares: the $$case case was not refused on '$$expect' (exit code $$status)"; exit 1; \
	  fi; \
	done

# MASK LAYERS OF A METAL-ONLY CHANGE
# Two GDS files are compared layer by layer under the top cell, and every
# layer that differs is listed with its name from the kit's layer properties.
# The list fails on a layer outside MASK_ALLOWED. A bare name there allows its
# drawing purpose only, so a moved pin or label (Metal2.pin, Metal2.text)
# fails unless it is named in full. The bad inputs are a copy of the old GDS
# with one filler moved 0.05 um off the site grid, which changes Activ,
# GatPoly, Cont and Metal1.pin, a cut-off copy and a file without the top.
.PHONY: mask-list mask-list-bad

# The Python that carries KLayout's module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
MASK_OLD ?= $(PNR_DIR)/final.gds
MASK_NEW ?=
MASK_ALLOWED ?= Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
MASK_THREADS ?= 4
MASK_LIST ?= $(CHECK_DIR)/mask_list.rst
MASK_BAD_DIR := $(CHECK_DIR)/mask_list_bad
MASK_OPTIONS = --top $(TOP) --threads $(MASK_THREADS) --allow $(MASK_ALLOWED)

mask-list:
	@test -n "$(MASK_NEW)" || { echo "name the changed GDS in MASK_NEW"; exit 1; }
	@for gds in $(MASK_OLD) $(MASK_NEW); do test -f $$gds || { echo "no GDS $$gds"; exit 1; }; done
	mkdir -p $(dir $(MASK_LIST))
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(MASK_OLD) $(MASK_NEW) $(MASK_OPTIONS) --rst $(MASK_LIST)

mask-list-bad:
	@test -f $(MASK_OLD) || { echo "no GDS $(MASK_OLD)"; exit 1; }
	rm -rf $(MASK_BAD_DIR) && mkdir -p $(MASK_BAD_DIR)
	$(KLAYOUT_PYTHON) tests/cases/mask_moved_filler.py $(MASK_OLD) $(MASK_BAD_DIR)/moved_filler.gds
	head -c 1000000 $(MASK_OLD) > $(MASK_BAD_DIR)/cut_off.gds
	@for case in moved_filler:'differs outside the allowed list on .*GatPoly.drawing' \
	  cut_off:'cannot read .*cut_off.gds' no_top:'.*has no cell $(TOP)$$'; do \
	  name=$${case%%:*}; expect=$${case#*:}; gds=$(MASK_BAD_DIR)/$$name.gds; log=$(MASK_BAD_DIR)/$$name.log; \
	  test $$name = no_top && gds=$(STDCELL_GDS); \
	  $(KLAYOUT_PYTHON) scripts/mask_diff.py $(MASK_OLD) $$gds $(MASK_OPTIONS) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^mask_diff: FAIL: $$expect" $$log; then \
	    grep -v ' against ' $$log; echo "mask list: the $$name case was refused"; \
	  else \
	    tail -20 $$log; echo "mask list: the $$name case was not refused (exit code $$status)"; exit 1; \
	  fi; \
	done

# CELL ACCOUNTING
# Cells of a final netlist by class, the buffers, inverters and delay cells
# outside the clock tree and the port buffers against their bound, and the
# buffer stages of the scan_en and dac_clk reset distributions. CELL_BOUNDS=
# leaves the bounds unchecked. With CELL_DEF, the spare gates used and left
# in each cluster are added from the final DEF. The bad inputs are a copy
# with a cell of no class, a copy over the bound, a DEF without nets, and a
# DEF with one spare inverter on a net, which must count as used.
.PHONY: cell-accounting cell-accounting-bad

CELL_NETLIST ?= $(PNR_DIR)/final.v
CELL_DEF ?= $(patsubst %.v,%.def,$(CELL_NETLIST))
CELL_REPORT ?= $(PNR_DIR)/cell_accounting.rst
CELL_BOUNDS ?= --max --max-levels
CELL_LIBS := $(foreach lib,$(SLOW_LIBS),--lib $(lib))
CELL_DEF_OPTION = $(if $(CELL_DEF),--def $(CELL_DEF))

cell-accounting:
	@test -f $(CELL_NETLIST) || { echo "no netlist $(CELL_NETLIST)"; exit 1; }
	$(if $(CELL_DEF),@test -f $(CELL_DEF) || { echo "no DEF $(CELL_DEF)"; exit 1; })
	$(PYTHON) scripts/cell_accounting.py $(CELL_NETLIST) $(CELL_LIBS) $(CELL_DEF_OPTION) --rst $(CELL_REPORT) $(CELL_BOUNDS)

cell-accounting-bad:
	@test -f $(CELL_NETLIST) || { echo "no netlist $(CELL_NETLIST)"; exit 1; }
	$(if $(CELL_DEF),@test -f $(CELL_DEF) || { echo "no DEF $(CELL_DEF)"; exit 1; })
	$(PYTHON) tests/cases/cell_accounting_bad.py $(CELL_NETLIST) $(CHECK_DIR)/cell_accounting_bad $(CELL_DEF_OPTION) $(CELL_LIBS)

# BUFFERS BY CAUSE
# The cells that the cell accounting counts, each with the stage whose
# checkpoint first holds it, what it serves, and what taking it out would
# leave: hold slack in every mode at both corners, setup slack at the slow
# corner, and the fanout and capacitance of the joined net. It reads the
# stage checkpoints, the stage logs, the finished database with its
# parasitics, the SRAM hold tables (make sram-hold-report) and the cell
# accounting report (make cell-accounting), and is no check: it judges
# nothing and fails only on what it can't read. Timing is at LAYOUT_GRADE.
.PHONY: buffer-causes

CAUSES_DIR := $(PNR_DIR)/buffer_causes
CAUSES_STAGES := 1_floorplan 2_pins 3_scan_swap 4_pdn 5_place 6_scan_stitch 7_detail_place 8_cts 9_cts_repair 10_groute 11_droute 12_finish
CAUSES_MODES := func shift capture
CAUSES_CORNERS := slow fast
causes_run = CAUSES_DIR=$(CAUSES_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SDC_GRADE=$(LAYOUT_GRADE) \
  CAUSES_ODB=$(PNR_DIR)/12_finish.odb CAUSES_SPEF=$(PNR_DIR)/12_finish.spef

buffer-causes:
	@for file in $(foreach stage,$(CAUSES_STAGES),$(PNR_DIR)/$(stage).odb) $(PNR_DIR)/12_finish.spef \
	  $(CELL_REPORT) $(foreach corner,$(CAUSES_CORNERS),$(HOLD_DIR)/$(corner).tsv); do \
	  test -f $$file || { echo "no $$file (make pnr-final, cell-accounting and sram-hold-report write it)"; exit 1; }; done
	rm -rf $(CAUSES_DIR) && mkdir -p $(CAUSES_DIR)
	$(foreach stage,$(CAUSES_STAGES),CAUSES_JOB=stage CAUSES_STAGE=$(stage) CAUSES_CONNECTIONS=$(if $(filter 12_finish,$(stage)),1,0) \
	  $(causes_run) $(PNR) scripts/buffer_causes.tcl > $(CAUSES_DIR)/stage_$(stage).log 2>&1 \
	  || { tail -20 $(CAUSES_DIR)/stage_$(stage).log; exit 1; };)
	awk '$$2 ~ /^sg13g2_(buf|inv|dlygate)/ { print $$1 }' $(CAUSES_DIR)/insts_12_finish.txt > $(CAUSES_DIR)/cells.txt
	$(foreach mode,$(CAUSES_MODES),$(foreach corner,$(CAUSES_CORNERS),CAUSES_JOB=timing CAUSES_MODE=$(mode) CAUSES_CORNER=$(corner) \
	  $(causes_run) $(PNR) scripts/buffer_causes.tcl > $(CAUSES_DIR)/timing_$(mode)_$(corner).log 2>&1 \
	  || { tail -20 $(CAUSES_DIR)/timing_$(mode)_$(corner).log; exit 1; };))
	$(PYTHON) scripts/buffer_causes.py --dir $(CAUSES_DIR) --pnr-dir $(PNR_DIR) $(CELL_LIBS) \
	  $(foreach corner,$(CAUSES_CORNERS),--sram-hold $(corner)=$(HOLD_DIR)/$(corner).tsv) \
	  --accounting $(CELL_REPORT) --grade $(LAYOUT_GRADE) --rst $(CAUSES_DIR)/buffer_causes.rst --tsv $(CAUSES_DIR)/cells.tsv

# DAC OUTPUT FLOP INSERTION
# The clock report holds the latest DAC output flop to the grade's bound. The
# bad input is a copy of the repaired tree, before routing, with a delay cell
# ahead of the clock pin of the flop behind dac_data[0]. The report must then
# miss the bound at that flop at every grade.
.PHONY: clock-report-dac-bad

DAC_DELAY_ODB ?= $(PNR_DIR)/9_cts_repair.odb
DAC_DELAY_DIR := $(CHECK_DIR)/clock_dac_bad

clock-report-dac-bad:
	@test -f $(DAC_DELAY_ODB) || { echo "no clock database $(DAC_DELAY_ODB)"; exit 1; }
	mkdir -p $(DAC_DELAY_DIR)
	DAC_DELAY_ODB=$(DAC_DELAY_ODB) DAC_DELAY_DIR=$(DAC_DELAY_DIR) $(PNR) tests/cases/clock_dac_delay.tcl \
	  > $(DAC_DELAY_DIR)/copy.log 2>&1 || { tail -20 $(DAC_DELAY_DIR)/copy.log; exit 1; }
	@flop=$$(cat $(DAC_DELAY_DIR)/delayed.flop) && test -n "$$flop" || exit 1; \
	for grade in $(GRADES); do \
	  stem=delayed_func_slow_$$grade; rm -f $(DAC_DELAY_DIR)/$$stem.txt; \
	  SDC_GRADE=$$grade CLOCK_DB=$(DAC_DELAY_DIR)/delayed.odb CLOCK_MODE=func CLOCK_CORNER=slow \
	    CLOCK_OUT=$(DAC_DELAY_DIR)/$$stem.txt $(PNR) scripts/clock_report.tcl > $(DAC_DELAY_DIR)/$$stem.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF "MISS func slow dac_data: latest output flop clock" $(DAC_DELAY_DIR)/$$stem.txt \
	    && grep "MISS func slow dac_data" $(DAC_DELAY_DIR)/$$stem.txt | grep -qF " at $$flop/CLK"; then \
	    grep "dac_data" $(DAC_DELAY_DIR)/$$stem.txt; echo "clock report: the delayed clock of $$flop was refused at $$grade MHz"; \
	  else \
	    cat $(DAC_DELAY_DIR)/$$stem.txt 2>/dev/null || tail -20 $(DAC_DELAY_DIR)/$$stem.log; \
	    echo "clock report: the delayed clock of $$flop was not refused at $$grade MHz (exit code $$status)"; exit 1; \
	  fi; \
	done

# SRAM READ FLOPS
# Every used read output of an SRAM must reach its first flop through buffers
# and inverters only, within the distance that the read budget of its master
# leaves at the layout's grade, LAYOUT_GRADE (Budgets). The check reads a
# placed or final DEF and does not depend on SDC_GRADE. read-flop-timing
# times the read paths of a stage at LAYOUT_GRADE and adds their slack and
# the fit of slack on distance to the report, at placement by default, and
# on the finished layout with READ_TIMING_STAGE=12_finish
# READ_TIMING_DEF=$(PNR_DIR)/final.def. The bad input is a copy of the DEF
# with the read flop that has the most room moved 600 um away, or 100 um past
# its limit where that is further, and the check must refuse that flop. No
# limit reaches past the 600 um range of the fit: the second bad input moves
# the same flop to 603.5 um from its pin, which a limit beyond that range,
# such as the 607 um of the narrow single-port reads at 124.8 MHz, would pass.
.PHONY: check-read-flops check-read-flops-bad check-read-flops-fit-bad read-flop-timing

READ_FLOPS_DEF ?= $(PNR_DIR)/7_detail_place.def
READ_FLOPS_DIR := $(CHECK_DIR)/read_flops
READ_FLOPS_DESIGN = --design $(DESIGN) --grade $(LAYOUT_GRADE)
READ_TIMING_STAGE ?= 7_detail_place
READ_TIMING_DEF ?= $(PNR_DIR)/7_detail_place.def
READ_TIMING := $(READ_FLOPS_DIR)/timing_$(READ_TIMING_STAGE)

check-read-flops:
	@test -f $(READ_FLOPS_DEF) || { echo "no DEF $(READ_FLOPS_DEF)"; exit 1; }
	$(PYTHON) scripts/check_read_flops.py $(READ_FLOPS_DEF) $(READ_FLOPS_DESIGN) --report $(READ_FLOPS_DIR)/read_flops.rst

read-flop-timing:
	@for file in $(PNR_DIR)/$(READ_TIMING_STAGE).odb $(READ_TIMING_DEF); do test -f $$file || { echo "no $$file"; exit 1; }; done
	mkdir -p $(READ_FLOPS_DIR)
	SDC_GRADE=$(LAYOUT_GRADE) READ_TIMING_ODB=$(PNR_DIR)/$(READ_TIMING_STAGE).odb READ_TIMING_FILE=$(READ_TIMING).tsv \
	  $(PNR) scripts/read_flop_timing.tcl > $(READ_TIMING).log 2>&1 || { tail -20 $(READ_TIMING).log; exit 1; }
	@$(PYTHON) scripts/check_read_flops.py $(READ_TIMING_DEF) $(READ_FLOPS_DESIGN) --timing $(READ_TIMING).tsv \
	  --report $(READ_TIMING).rst > $(READ_TIMING).txt; status=$$?; \
	  grep -v '^FAIL  .* -> ' $(READ_TIMING).txt; exit $$status

check-read-flops-bad:
	@test -f $(READ_FLOPS_DEF) || { echo "no DEF $(READ_FLOPS_DEF)"; exit 1; }
	$(PYTHON) tests/cases/read_flop_moved.py $(READ_FLOPS_DEF) $(READ_FLOPS_DIR)/moved $(READ_FLOPS_DESIGN)

check-read-flops-fit-bad:
	@test -f $(READ_FLOPS_DEF) || { echo "no DEF $(READ_FLOPS_DEF)"; exit 1; }
	$(PYTHON) tests/cases/read_flop_moved.py $(READ_FLOPS_DEF) $(READ_FLOPS_DIR)/moved_fit --to-um 603.5 $(READ_FLOPS_DESIGN)

# HOLD AT THE SRAM INPUTS
# Hold slack, the library's requirement and the delay cells on the worst
# path into every timed SRAM input, at the slow and the fast corner of a
# routed stage (HOLD_STAGE), summed up by macro and pin group. It fails on
# negative slack.
.PHONY: sram-hold-report

HOLD_STAGE ?= 12_finish
HOLD_DIR := $(CHECK_DIR)/sram_hold
HOLD_CORNERS := slow fast

sram-hold-report:
	@for file in $(PNR_DIR)/$(HOLD_STAGE).odb $(PNR_DIR)/$(HOLD_STAGE).spef; do test -f $$file || { echo "no $$file"; exit 1; }; done
	mkdir -p $(HOLD_DIR)
	$(foreach corner,$(HOLD_CORNERS),PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) HOLD_CORNER=$(corner) \
	  HOLD_ODB=$(PNR_DIR)/$(HOLD_STAGE).odb HOLD_SPEF=$(PNR_DIR)/$(HOLD_STAGE).spef HOLD_FILE=$(HOLD_DIR)/$(corner).tsv \
	  $(PNR) scripts/sram_hold_report.tcl > $(HOLD_DIR)/$(corner).log 2>&1 || { tail -20 $(HOLD_DIR)/$(corner).log; exit 1; };)
	$(PYTHON) scripts/sram_hold_summary.py $(foreach corner,$(HOLD_CORNERS),--table $(corner)=$(HOLD_DIR)/$(corner).tsv) \
	  --report $(HOLD_DIR)/sram_hold.rst

# PROOF POINTS FILE OF THE ECO DERIVATION
# The points command, the cell derivation and the mapping onto spares read
# the proof points file that eco-proof-reader-bad writes (one moved register
# of u_regs, result differs), with the synthesized netlist as the new design
# and the moved copy as the database's, placed by the placed DEF. Each must
# read that file, and then refuse every spoiled copy of it
# (tests/cases/points_spoiled.py) with the line that the copy expects,
# writing no plan. On the good file the derivation reconnects the moved pin,
# and the mapping stops after reading, since the moved copy has no spares;
# it runs with a short search, which the read does not depend on. Two guard
# cases hold a point that reads well but that the derivation and the mapping
# must not take.
POINTS_BAD_DIR := $(CHECK_DIR)/points_bad
POINTS_GOOD := $(PROOF_READER_BAD_DIR)/points.tsv
POINTS_CASES := unknown_form second_result point_when_equal differs_no_point no_result comments_only empty_field missing
POINTS_GUARDS := clock_gate_pin not_a_register
POINTS_INPUTS := $(POINTS_GOOD) $(PROOF_READER_BAD_DIR)/moved.txt $(PROOF_READER_BAD_DIR)/moved.v \
  $(PROOF_READER_BAD_DIR)/registers.json $(SYN_DIR)/$(TOP).v $(PNR_DIR)/7_detail_place.def $(PNR_DIR)/scan_chains.txt
POINTS_DERIVE = $(PYTHON) scripts/eco_patch.py derive --new $(SYN_DIR)/$(TOP).v --old $(PROOF_READER_BAD_DIR)/moved.v \
  --old-def $(PNR_DIR)/7_detail_place.def $(foreach lef,$(PROOF_READER_BAD_LEFS),--lef $(lef)) \
  --registers $(PROOF_READER_BAD_DIR)/registers.json --chains $(PNR_DIR)/scan_chains.txt --prefix points_bad
POINTS_SPARES = $(PYTHON) scripts/eco_spares.py --new $(SYN_DIR)/$(TOP).v --old $(PROOF_READER_BAD_DIR)/moved.v \
  --old-def $(PNR_DIR)/7_detail_place.def $(foreach lef,$(PROOF_READER_BAD_LEFS),--lef $(lef)) \
  $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) --registers $(PROOF_READER_BAD_DIR)/registers.json \
  --unit u_regs --hold scan_en=0 --hold test_mode=0 --prefix points_bad --pairs 1 --max-inputs 1 --blocks 1 --rounds 1

# A reader's run on one file: the reader, the points file, the stem of its outputs
points_reader = case $(1) in \
  points) $(PYTHON) scripts/eco_patch.py points --points $(2) ;; \
  derive) $(POINTS_DERIVE) --points $(2) --chains-out $(3).chains --plan $(3).json --derivation $(3).txt ;; \
  spares) $(POINTS_SPARES) --points $(2) --plan $(3).plan.tsv --derivation $(3).txt ;; \
  esac > $(3).log 2>&1

.PHONY: eco-points-bad
eco-points-bad:
	@for file in $(POINTS_INPUTS); do test -f $$file || { echo "no $$file (make eco-proof-reader-bad and pnr-place write it)"; exit 1; }; done
	rm -rf $(POINTS_BAD_DIR) && mkdir -p $(POINTS_BAD_DIR)
	$(PYTHON) tests/cases/points_spoiled.py $(POINTS_GOOD) $(POINTS_BAD_DIR)
	@dir=$(POINTS_BAD_DIR); register=$$(cat $(PROOF_READER_BAD_DIR)/moved.txt); \
	$(PYTHON) scripts/eco_patch.py points --points $(POINTS_GOOD) --exact --expected "$$register" > $$dir/good.points.log 2>&1 \
	  || { cat $$dir/good.points.log; echo "proof points: the points command did not read the good file"; exit 1; }; \
	echo "proof points: the points command read the good file: $$(tail -1 $$dir/good.points.log)"; \
	$(call points_reader,derive,$(POINTS_GOOD),$$dir/good.derive) \
	  && grep -qxF "  $$register (pin D)" $$dir/good.derive.log && grep -qF "  $$register/D: " $$dir/good.derive.log \
	  || { tail -20 $$dir/good.derive.log; echo "proof points: the derivation did not read the good file"; exit 1; }; \
	echo "proof points: the derivation read the good file: $$(grep -F "  $$register/D: " $$dir/good.derive.log | sed 's/^ *//')"; \
	$(call points_reader,spares,$(POINTS_GOOD),$$dir/good.spares); \
	if grep -qx 'registers whose next state changed: 1' $$dir/good.spares.log && grep -qxF "  $$register" $$dir/good.spares.log \
	  && ! grep -q '^eco_patch: ' $$dir/good.spares.log; then \
	  echo "proof points: the mapping onto spares read the good file and stopped after it: $$(tail -1 $$dir/good.spares.log)"; \
	else tail -20 $$dir/good.spares.log; echo "proof points: the mapping onto spares did not read the good file"; exit 1; fi; \
	refused=0; total=0; \
	for judged in "exact|--exact --expected u_regs.no_such_flop|eco_patch: the proof did not find u_regs.no_such_flop" \
	              "beyond|--expect-others --expected $$register|eco_patch: the proof found no differing point beyond the change" \
	              "patched||eco_patch: point $$register D"; do \
	  name=$${judged%%|*}; rest=$${judged#*|}; options=$${rest%%|*}; expect=$${rest#*|}; total=$$((total + 1)); \
	  if $(PYTHON) scripts/eco_patch.py points --points $(POINTS_GOOD) $$options > $$dir/$$name.judged.log 2>&1; then \
	    cat $$dir/$$name.judged.log; echo "proof points: the points command passed the $$name case"; \
	  elif grep -qxF "$$expect" $$dir/$$name.judged.log; then \
	    echo "proof points: the points command failed the $$name case: $$expect"; refused=$$((refused + 1)); \
	  else cat $$dir/$$name.judged.log; echo "proof points: the points command failed the $$name case without '$$expect'"; fi; \
	done; \
	for case in $(POINTS_CASES) $(POINTS_GUARDS); do for reader in points derive spares; do \
	  case " $(POINTS_GUARDS) " in *" $$case "*) test $$reader = points && continue; expect=$$dir/$$case.$$reader.expect;; \
	    *) expect=$$dir/$$case.expect;; esac; \
	  total=$$((total + 1)); stem=$$dir/$$case.$$reader; \
	  if $(call points_reader,$$reader,$$dir/$$case.tsv,$$stem); then \
	    tail -5 $$stem.log; echo "proof points: the $$reader run read the $$case case"; \
	  elif grep -qxF -f $$expect $$stem.log && ! ls $$stem.json $$stem.plan.tsv > /dev/null 2>&1; then \
	    echo "proof points: the $$reader run refused the $$case case: $$(cat $$expect)"; refused=$$((refused + 1)); \
	  else \
	    tail -5 $$stem.log; echo "proof points: the $$reader run failed on the $$case case without '$$(cat $$expect)'"; \
	  fi; \
	done; done; \
	echo "proof points: $$refused of $$total spoiled runs and judgments refused"; test $$refused -eq $$total


# BAD INPUTS OF THE READ PATH TIMING AND THE SRAM HOLD SUMMARY
# Copies of the tables that read-flop-timing and sram-hold-report wrote,
# each with one change (tests/cases/tables_spoiled.py), which the check must
# refuse with the text that the copy expects: a read path dropped, one that
# ends at another flop, a slack that is no number and a table without its
# header; a hold slack below zero, a row cut short, a slack that is no
# number, a table without its header and one without rows.
.PHONY: read-flop-timing-bad sram-hold-report-bad
TABLES_BAD_DIR := $(CHECK_DIR)/tables_bad

# Each case of the folder given first through the command given second, in
# which CASE names the case
define tables_refused
	@refused=0; total=0; \
	for expect in $(1)/*.expect; do \
	  case=$$(basename $$expect .expect); total=$$((total + 1)); \
	  if $(subst CASE,$$case,$(2)) > $(1)/$$case.log 2>&1; then \
	    tail -5 $(1)/$$case.log; echo "tables: the $$case case was passed"; \
	  elif grep -qF -f $$expect $(1)/$$case.log; then \
	    echo "tables: the $$case case was refused: $$(cat $$expect)"; refused=$$((refused + 1)); \
	  else \
	    tail -5 $(1)/$$case.log; echo "tables: the $$case case failed without '$$(cat $$expect)'"; \
	  fi; \
	done; \
	echo "tables: $$refused of $$total spoiled tables refused"; test $$total -gt 0 && test $$refused -eq $$total
endef

read-flop-timing-bad:
	@test -f $(READ_TIMING).tsv || { echo "no $(READ_TIMING).tsv (make read-flop-timing writes it)"; exit 1; }
	rm -rf $(TABLES_BAD_DIR)/read_timing && mkdir -p $(TABLES_BAD_DIR)/read_timing
	$(PYTHON) tests/cases/tables_spoiled.py read-timing $(READ_TIMING).tsv $(TABLES_BAD_DIR)/read_timing
	$(call tables_refused,$(TABLES_BAD_DIR)/read_timing,$(PYTHON) scripts/check_read_flops.py $(READ_TIMING_DEF) \
	  $(READ_FLOPS_DESIGN) --timing $(TABLES_BAD_DIR)/read_timing/CASE.tsv --report $(TABLES_BAD_DIR)/read_timing/CASE.rst)

sram-hold-report-bad:
	@for corner in $(HOLD_CORNERS); do test -f $(HOLD_DIR)/$$corner.tsv \
	  || { echo "no $(HOLD_DIR)/$$corner.tsv (make sram-hold-report writes it)"; exit 1; }; done
	rm -rf $(TABLES_BAD_DIR)/hold && mkdir -p $(TABLES_BAD_DIR)/hold
	$(PYTHON) tests/cases/tables_spoiled.py hold $(HOLD_DIR)/slow.tsv $(TABLES_BAD_DIR)/hold
	$(call tables_refused,$(TABLES_BAD_DIR)/hold,$(PYTHON) scripts/sram_hold_summary.py --table slow=$(TABLES_BAD_DIR)/hold/CASE.tsv \
	  --table fast=$(HOLD_DIR)/fast.tsv --report $(TABLES_BAD_DIR)/hold/CASE.rst)

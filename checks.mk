# GATE-LEVEL AND RESET CHECKS
PNR_DIR ?= build/pnr
CHECK_DIR := $(BUILD)/checks
CHECK_STAGE ?= 7_detail_place
CHECK_ODB := $(PNR_DIR)/$(CHECK_STAGE).odb
CHECK_NETLIST := $(CHECK_DIR)/$(CHECK_STAGE).v
SCAN_CHAINS := $(PNR_DIR)/scan_chains.txt
SCAN_BREAK_CHAIN ?= 5

CELL_MODELS := \
  $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := \
  $(KIT_REFS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT_REFS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REFS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT_REFS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
GATE_MODELS := $(foreach model,$(CELL_MODELS) $(SRAM_MODELS),--model $(model))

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
# and the fast corner's early delays.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
OCC_PULSES = $(PYTHON) scripts/occ_pulses.py --netlist $(CHECK_NETLIST) --bench tests/gates/occ_pulses_tb.sv $(GATE_MODELS)
OCC_SDF_DIR := $(CHECK_DIR)/sdf

check-occ-pulses: check-netlist
	$(OCC_PULSES) --simulator '$(call tool_check_sim,occ_pulses_tb)' --work $(CHECK_DIR)/occ_pulses

check-occ-pulses-bad: check-netlist
	for case in gate_open stretch_capture violate_protocol runt_on_exit; do \
	  $(OCC_PULSES) --simulator '$(call tool_check_sim,occ_pulses_tb)' --work $(CHECK_DIR)/occ_pulses_$$case --case $$case || exit 1; \
	done

check-occ-pulses-sdf: check-netlist
	mkdir -p $(OCC_SDF_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(call tool_stage_sdf,$(CHECK_ODB),slow,$(OCC_SDF_DIR)/$(CHECK_STAGE)_slow.sdf)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(call tool_stage_sdf,$(CHECK_ODB),fast,$(OCC_SDF_DIR)/$(CHECK_STAGE)_fast.sdf)
	$(OCC_PULSES) --sdf $(abspath $(OCC_SDF_DIR)/$(CHECK_STAGE)_slow.sdf) --work $(CHECK_DIR)/occ_pulses_slow \
	  --simulator '$(call tool_sdf_sim,occ_pulses_tb,$(abspath $(OCC_SDF_DIR)/$(CHECK_STAGE)_slow.sdf),max)'
	$(OCC_PULSES) --sdf $(abspath $(OCC_SDF_DIR)/$(CHECK_STAGE)_fast.sdf) --work $(CHECK_DIR)/occ_pulses_fast \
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
checks: check-scan-shift check-occ-pulses check-reset-x

checks-bad: check-scan-shift-bad check-occ-pulses-bad check-reset-x-bad

# SCAN_EN SETTLING
# Case analysis holds scan_en in every mode, so its tree is timed here on a
# routed stage (CHECK_STAGE=12_finish) against the controllers' launch edge
# after a fall and the tester's next scan_clk edge after a rise. The bad input
# loads the port with SCAN_EN_BAD_LOAD pF, and the check must then report late
# sinks.
.PHONY: check-scan-en check-scan-en-bad

SCAN_EN_DIR := $(CHECK_DIR)/scan_en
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
	$(PYTHON) tests/cases/floorplan_unchained_flop.py $(FLOORPLAN_DEF) $(FLOORPLAN_CHAINS) $(CHECK_DIR)/floorplan_spares_bad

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

TOP := ilama_dpd
TB_TOP := ilama_dpd_tb
PYTHON ?= python3

# DESIGNS
# The base design and its derivative share the top's name and the sources.
# Each has a settings file of its own (designs/NAME.mk) and builds in its
# own folder. Its design file names its sources, defines and SRAM masters.
DESIGNS := ilama_dpd ilama_dpd_ref64
DESIGN ?= ilama_dpd
ifeq ($(filter $(DESIGN),$(DESIGNS)),)
$(error DESIGN must be one of $(DESIGNS))
endif
include designs/$(DESIGN).mk
design_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_FILE) $(1))
RTL_SOURCES := $(sort $(call design_field,files))
DESIGN_DEFINES := $(call design_field,defines)
SRAM_MASTERS := $(call design_field,macros)
ifeq ($(RTL_SOURCES),)
$(error no sources read from $(DESIGN_FILE))
endif
export DESIGN SRAM_MASTERS CORE_SIZE

SYN_DIR := $(BUILD)/syn
EQ_DIR := $(SYN_DIR)/eq
SDC_FILE := constraints/ilama_dpd.sdc
SIGNOFF_CONFIG := $(firstword $(SIGNOFF_CONFIGS))
SIGNOFF_CONFIG_131 := signoff/ilama_dpd_131.toml

# SRAM MODELS
# Each master's model, and the core model of each port type that the masters use
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_core_model = $(if $(filter RM_IHPSG13_1P_%,$(1)),RM_IHPSG13_1P_core_behavioral_bm_bist,RM_IHPSG13_2P_core_behavioral_bm_bist_ideal)
SRAM_VERILOG := $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/verilog/$(master).v) \
  $(foreach core,$(sort $(foreach master,$(SRAM_MASTERS),$(call sram_core_model,$(master)))),$(SRAM_DIR)/verilog/$(core).v)

# SPEED GRADES
# The constraints serve both grades of the specification (Clocks). A design's
# synthesis and layout are built at one, LAYOUT_GRADE; sign-off and the own
# checks run at each grade of GRADES, each naming it in SDC_GRADE.
# A grade is given on the command line. One in the environment comes from a
# make of another design (make signoff, make ci), so it is not taken.
ifeq ($(origin SDC_GRADE),environment)
SDC_GRADE := $(LAYOUT_GRADE)
endif
SDC_GRADE ?= $(LAYOUT_GRADE)
export SDC_GRADE

include tools/tools.mk
-include flow/stages.mk
include checks.mk

# No change is in development on main (ECO=NAME names one in eco/NAME).
ECO ?=
include eco/eco.mk
include flow/views.mk

# The layout stages may name a placed DEF for the early sign-off run, and their own CI targets.
EARLY_INPUT ?= $(PNR_DIR)/7_detail_place.def
CI_LAYOUT ?=

.PHONY: all lint elab synth cells equiv sim test model-test model-test-bad bench-lms bench-access bench-access-bad bench-resets bench-resets-bad signoff-quick signoff-lock-131 signoff-early check-stage check-stage-spares-bad equiv-placed equiv-final ci clean-syn readme-picture read-flop-picture

all: synth

$(SYN_DIR):
	mkdir -p $@

# RTL CHECKS
lint: | $(SYN_DIR)
	$(tool_lint)

elab: | $(SYN_DIR)
	$(tool_elab)

# SYNTHESIS
synth: $(SYN_DIR)/$(TOP).v

# The grade is a setting, so its stamp is rewritten only when it changes.
$(shell mkdir -p $(SYN_DIR) && { echo '$(LAYOUT_GRADE)' | cmp -s - $(SYN_DIR)/grade || echo '$(LAYOUT_GRADE)' > $(SYN_DIR)/grade; })
$(SYN_DIR)/$(TOP).v: export SDC_GRADE := $(LAYOUT_GRADE)
$(SYN_DIR)/$(TOP).v: $(RTL_SOURCES) $(SDC_FILE) tools/synth.tcl $(SYN_DIR)/grade | $(SYN_DIR)
	$(tool_synth)
	cp $(SDC_FILE) $(SYN_DIR)/$(TOP).sdc
	$(PYTHON) scripts/count_cells.py $@ $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --rst $(SYN_DIR)/cells_by_unit.rst

cells: $(SYN_DIR)/$(TOP).v
	$(PYTHON) scripts/count_cells.py $< $(foreach lib,$(SLOW_LIBS),--lib $(lib))

equiv: $(EQ_NETLIST) $(SYN_DIR)/$(TOP).v
	$(tool_equiv)

# SIMULATION
sim:
	$(tool_sim)

# MODEL AND TRAINER BENCH
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# BAD INPUT OF THE MODEL TESTS
# The tests run on a copy of model/ and tests/ whose FIR truncates where it
# should round, and the tests of the rounding must fail.
MODEL_BAD_DIR := $(CHECK_DIR)/model_test_bad
MODEL_BAD_TESTS := test_fir_rounding_and_history test_swap_on_first_beat_of_next_packet

model-test-bad:
	rm -rf $(MODEL_BAD_DIR) && mkdir -p $(MODEL_BAD_DIR)
	cp -r model tests $(MODEL_BAD_DIR)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(MODEL_BAD_DIR) < tests/cases/model_fir_truncated.patch
	@cd $(MODEL_BAD_DIR) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py > pytest.log 2>&1; status=$$?; \
	  survived=""; for test in $(MODEL_BAD_TESTS); do grep -q "^FAILED tests/test_model.py::$$test " pytest.log || survived="$$survived $$test"; done; \
	  if [ $$status -eq 1 ] && [ -z "$$survived" ]; then \
	    grep '^FAILED ' pytest.log; echo "model tests: the truncated FIR rounding case was refused: $$(tail -1 pytest.log)"; \
	  else \
	    tail -20 pytest.log; echo "model tests: the truncated FIR rounding case was not refused, passed by:$$survived (exit code $$status)"; exit 1; \
	  fi

LMS_BENCH_DIR := $(BUILD)/bench_lms
bench-lms:
	mkdir -p $(LMS_BENCH_DIR)
	$(tool_lms_bench)

# REGISTER ACCESS BENCH
# The crossing of dpd_ahb and dpd_regs with the write and data wires one
# nanosecond behind the address, so that a clear of the held fields by hresetn
# reaches the dac_clk side at two times. The bad input is a copy of the tree
# whose hresetn clears the fields, and the bench must see the mixed access.
ACCESS_BENCH_DIR := $(BUILD)/bench_access
ACCESS_BAD_DIR := $(BUILD)/checks/bench_access_bad

bench-access:
	mkdir -p $(ACCESS_BENCH_DIR)
	@$(call tool_access_bench,.,$(ACCESS_BENCH_DIR)); status=$$?; \
	  grep -E 'CHECK FAILED|access bench' $(ACCESS_BENCH_DIR)/run.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(ACCESS_BENCH_DIR)/run.log

bench-access-bad:
	rm -rf $(ACCESS_BAD_DIR) && mkdir -p $(ACCESS_BAD_DIR)/tree
	cp -r rtl tb $(ACCESS_BAD_DIR)/tree/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ACCESS_BAD_DIR)/tree < tests/faults/access_fields_reset.patch
	@$(call tool_access_bench,$(ACCESS_BAD_DIR)/tree,$(ACCESS_BAD_DIR)); status=$$?; \
	  line=$$(grep -m 1 'CHECK FAILED: write of 00000001 to 0004.*TX_EN went from 0 to 1' $(ACCESS_BAD_DIR)/run.log); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ] && ! grep -q '^BENCH PASS' $(ACCESS_BAD_DIR)/run.log; then \
	    echo "access bench: the fields cleared by hresetn were refused:$${line#*CHECK FAILED:}"; \
	  else \
	    tail -20 $(ACCESS_BAD_DIR)/run.log; echo "access bench: the fields cleared by hresetn were not refused (exit code $$status)"; exit 1; \
	  fi

# RESET BENCH
# The register access raced by dac_rst_n, and TRAIN, MONITOR and the end of
# their runs raced by hresetn, at the block's ports. The bad inputs are copies
# of the tree with the faults that the sign-off runs plant (tests/faults), and
# the bench must fail on each with the miss that the fault makes.
RESETS_BENCH_DIR := $(BUILD)/bench_resets
RESETS_BAD_DIR := $(BUILD)/checks/bench_resets_bad
RESETS_BAD_CASES := access_rdata_reset:OKAY.with.00000000 abort_command_taken:did.not.become.0 \
  abort_with_done:ABORTED.alone

bench-resets:
	mkdir -p $(RESETS_BENCH_DIR)
	@$(call tool_resets_bench,$(RESETS_BENCH_DIR)); status=$$?; \
	  grep -E 'CHECK FAILED|lone resets' $(RESETS_BENCH_DIR)/run.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(RESETS_BENCH_DIR)/run.log

bench-resets-bad:
	@rm -rf $(RESETS_BAD_DIR) && mkdir -p $(RESETS_BAD_DIR); missed=""; \
	for case in $(RESETS_BAD_CASES); do \
	  fault=$${case%%:*}; miss=$$(echo $${case#*:} | tr . ' '); tree=$(RESETS_BAD_DIR)/$$fault; \
	  mkdir -p $$tree/out && cp -r rtl tb $$tree/; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s -d $$tree < tests/faults/$$fault.patch || exit 1; \
	  (cd $$tree && $(call tool_resets_bench,out)); status=$$?; \
	  line=$$(grep -m 1 "CHECK FAILED: .*$$miss" $$tree/out/run.log); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "reset bench: $$fault refused:$${line#*CHECK FAILED:}"; \
	  else tail -5 $$tree/out/run.log; echo "reset bench: $$fault not refused (exit code $$status)"; missed="$$missed $$fault"; fi; \
	done; test -z "$$missed"

# SIGN-OFF GROUPS RUN IN CI
SIGNOFF_QUICK_OUT := $(BUILD)/signoff/quick
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_QUICK_OUT)

# The 131.04 MHz grade shares the design and bench; CI compares its limits with the lock.
signoff-lock-131:
	signoff run $(SIGNOFF_CONFIG_131) --only lock --out $(BUILD)/signoff/lock_131

signoff-early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff/early

# LAYOUT CHECKS AND THE PLACED NETLIST'S EQUIVALENCE
CHECK_MODES := func shift capture
check-stage: $(PNR_DIR)/7_detail_place.odb
	$(foreach mode,$(CHECK_MODES),SDC_MODE=$(mode) CHECK_STAGE=7_detail_place $(PNR) flow/check_stage.tcl \
	  > $(PNR_DIR)/check_stage.$(mode).log 2>&1 || { grep check_stage $(PNR_DIR)/check_stage.$(mode).log; exit 1; };)

# The spare exemption must not pass a flop that is only named spare_: a
# copy with a functional flop renamed and its clock cut must still fail.
check-stage-spares-bad: $(PNR_DIR)/7_detail_place.odb
	BAD_STAGE=check_spare_bad $(PNR) tests/cases/check_stage_spare_clock.tcl > $(PNR_DIR)/check_spare_bad.copy.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/check_spare_bad.copy.log; exit 1; }
	@if SDC_MODE=func CHECK_STAGE=check_spare_bad $(PNR) flow/check_stage.tcl > $(PNR_DIR)/check_spare_bad.log 2>&1; then \
	  echo "check_stage: the renamed flop without a clock was passed"; exit 1; \
	elif grep -q 'spare_renamed_flop/CLK (unclocked)' $(PNR_DIR)/check_spare_bad.log; then \
	  echo "check_stage: spare_renamed_flop/CLK reported as unclocked, the copy was refused"; \
	else tail -20 $(PNR_DIR)/check_spare_bad.log; echo "check_stage: failed, but not on the renamed flop"; exit 1; fi

equiv-placed: check-netlist synth
	$(MAKE) equiv EQ_NETLIST=$(CHECK_NETLIST) EQ_REMOVED_PORTS=scan_out EQ_DIR=$(BUILD)/eq_placed

# The finished layout's netlist against the RTL, so that what the benches
# measured on the RTL holds for the routed block.
equiv-final: synth
	$(MAKE) check-netlist CHECK_STAGE=12_finish
	$(MAKE) equiv EQ_NETLIST=$(CHECK_DIR)/12_finish.v EQ_REMOVED_PORTS=scan_out EQ_DIR=$(BUILD)/eq_final

test: model-test lint bench-lms bench-access bench-resets signoff-quick signoff-lock-131

# The derivative's steps name it after an @ (scripts/ci_steps.py). Its
# two-bank reference buffer exists only under its define, so its function
# groups run as well as the base's.
CI_DESIGN_STEPS := signoff-quick bench-resets lint lint-bad synth equiv-bad pnr-place check-stage equiv-placed signoff-early \
  check-floorplan check-floorplan-bad check-floorplan-master-bad check-read-flops check-read-flops-bad check-read-flops-fit-bad \
  read-flop-timing read-flop-timing-bad check-floorplan-spares-bad check-stage-spares-bad check-spares check-spares-bad checks checks-bad
# The bad inputs of the proof report reader and of the proof points file
# need only the base's netlist and placement, so they run once.
CI_STEPS := model-test model-test-bad bench-lms bench-lms-bad bench-access bench-access-bad bench-resets-bad signoff-lock-131 check-tool-names check-tool-names-bad \
  $(CI_DESIGN_STEPS) eco-proof-reader-bad eco-points-bad $(addsuffix @ilama_dpd_ref64,$(CI_DESIGN_STEPS))

ci:
	$(PYTHON) scripts/ci_steps.py $(CI_STEPS)

clean-syn:
	rm -rf $(SYN_DIR)

# POWER
# The sign-off command's power of the workload run, broken down by class,
# unit, register group and SRAM. The bad input breaks one line of the
# instance table, which the breakdown must refuse.
POWER_DIR := $(BUILD)/signoff/power
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py --activity $(POWER_DIR)/activity/activity.tcl \
  --netlist $(POWER_DIR)/layout/final.v
.PHONY: power power-breakdown power-breakdown-bad

power:
	signoff run $(SIGNOFF_CONFIG) --only power -j 4 --out $(POWER_DIR)
	$(MAKE) power-breakdown

power-breakdown:
	$(POWER_BREAKDOWN) --instances $(POWER_DIR)/power/instances.tsv --report $(POWER_DIR)/breakdown.rst > /dev/null
	sed -n '1,/^By unit/p' $(POWER_DIR)/breakdown.rst

power-breakdown-bad:
	mkdir -p $(POWER_DIR)/bad
	awk -F'\t' 'NR == 100 { $$3 = "n/a" } { print }' OFS='\t' $(POWER_DIR)/power/instances.tsv > $(POWER_DIR)/bad/instances.tsv
	@if $(POWER_BREAKDOWN) --instances $(POWER_DIR)/bad/instances.tsv --report $(POWER_DIR)/bad/breakdown.rst \
	  > $(POWER_DIR)/bad/breakdown.log 2>&1; then echo "power breakdown: a broken line was read"; exit 1; \
	else cat $(POWER_DIR)/bad/breakdown.log; fi

# PIN LIST OF A DERIVED OUTLINE
# Written into the committed list that the design's settings name.
.PHONY: derive-pins
derive-pins:
	@test -n "$(PIN_BASE_LIST)" || { echo "$(DESIGN) takes its pins from $(PIN_LIST) as they are"; exit 1; }
	$(PYTHON) scripts/derive_pins.py $(PIN_BASE_LIST) --die $(PIN_DIE) --south-shift $(PIN_SOUTH_SHIFT) \
	  --source "$(DESIGN), from the pins of release 1.1" --out $(PIN_LIST)

# README PICTURE
# The routed layout's picture, scaled down and reduced to 32 colours (ImageMagick).
readme-picture: $(PNR_DIR)/final.png
	convert $< -resize 720x -colors 32 -strip PNG8:doc/img/layout.png

# Read flops of R0 along its pin edge, for the run record
read-flop-picture: $(PNR_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(PNR_DIR)/read_flops_r0.png PICTURE_AREA="0 160 440 260" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/read_picture.log 2>&1 || { tail -20 $(PNR_DIR)/read_picture.log; exit 1; }
	convert $(PNR_DIR)/read_flops_r0.png -resize 900x -colors 32 -strip PNG8:runs/img/read_flops_r0.png

TOP := ilama_dpd
TB_TOP := ilama_dpd_tb
BUILD := build
SYN_DIR := $(BUILD)/syn
EQ_DIR := $(SYN_DIR)/eq
SDC_FILE := constraints/ilama_dpd.sdc
SIGNOFF_CONFIG := signoff/ilama_dpd.toml
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
PYTHON ?= python3

include tools/tools.mk
-include flow/stages.mk
include checks.mk

# The layout stages may name a placed DEF for the early sign-off run, and their own CI targets.
EARLY_INPUT ?= $(SYN_DIR)/$(TOP).v
CI_LAYOUT ?=

.PHONY: all lint elab synth cells equiv sim test signoff-quick signoff-early ci clean-syn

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

$(SYN_DIR)/$(TOP).v: $(RTL_SOURCES) $(SDC_FILE) tools/synth.tcl | $(SYN_DIR)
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

# SIGN-OFF GROUPS RUN IN CI
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff-early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

test: lint signoff-quick

ci: test synth equiv $(CI_LAYOUT) signoff-early

clean-syn:
	rm -rf $(SYN_DIR)

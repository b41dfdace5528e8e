# HAND-OFF VIEWS
# Every view comes from the finished database and its own layout session.
# tool_view is defined in tools/tools.mk.
PNR_DIR ?= build/pnr
PNR_SDC ?= constraints/ilama_dpd.sdc
VIEW_THREADS ?= 4

# RELEASES
# Release 3.0 is the layout of the release flow, built at the 131.04 MHz grade
# and signed off at both grades. Releases 2.0 and 2.1 are rebuilt from commit
# ce02a43, and releases 1.0 and 1.1 from commit ec745d2 (make signoff, make
# handoff). The pins of release 1.1, which later releases keep, stay in a
# committed pin list, flow/pins/release_1_1.pins, which
# scripts/check_views.py pin-list wrote from the abstract of release 1.1 at
# that commit.
RELEASES := 3.0
RELEASE ?= 3.0
ifeq ($(RELEASE),3.0)
HANDOFF_LAYOUT := $(PNR_DIR)
HANDOFF_DB := $(PNR_DIR)/12_finish.odb
HANDOFF_SHIFT_DIR := $(CHECK_DIR)/scan_shift
else
$(error RELEASE must be one of $(RELEASES))
endif
HANDOFF_DIR ?= $(BUILD)/handoff/$(RELEASE)
HANDOFF_WORK := $(HANDOFF_DIR)/work

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ilama_dpd_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/ilama_dpd_$(mode).sdc)
HANDOFF_LIB := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ilama_dpd_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF_DIR)/ilama_dpd.gds $(HANDOFF_DIR)/ilama_dpd.lef $(HANDOFF_DIR)/ilama_dpd.v \
  $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIB) $(HANDOFF_DIR)/scan_chains.txt

view_session = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) VIEW_OUT=$(HANDOFF_DIR) VIEW_DB=$(HANDOFF_DB) \
  VIEW_THREADS=$(VIEW_THREADS) $(1) $(call tool_view,$(2))

.PHONY: handoff handoff-release handoff-replay-bad signoff signoff-own

HANDOFF_REPLAY := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/replay_$(mode).ok)

handoff:
	$(foreach release,$(RELEASES),$(MAKE) --no-print-directory handoff-release RELEASE=$(release) &&) true

handoff-release: $(HANDOFF_VIEWS) $(HANDOFF_REPLAY)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_WORK):
	mkdir -p $@

# COPIES OF THE LAYOUT OUTPUTS
$(HANDOFF_DIR)/ilama_dpd.gds: $(HANDOFF_LAYOUT)/final.gds | $(HANDOFF_WORK)
	cp $< $@

# The netlist is written with the final DEF.
$(HANDOFF_DIR)/ilama_dpd.v: $(HANDOFF_LAYOUT)/final.def | $(HANDOFF_WORK)
	test -s $(HANDOFF_LAYOUT)/final.v
	cp $(HANDOFF_LAYOUT)/final.v $@

$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_LAYOUT)/scan_chains.txt $(HANDOFF_DIR)/ilama_dpd.v | $(HANDOFF_WORK)
	cp $< $@.new
	$(VIEWS_CHECK) spares --netlist $(HANDOFF_DIR)/ilama_dpd.v --chains $@.new \
	  --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach master,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,--cell-lef $(SRAM_DIR)/lef/$(master).lef)
	mv $@.new $@

# ABSTRACT AND PARASITICS
$(HANDOFF_DIR)/ilama_dpd.lef $(HANDOFF_SPEF) &: $(HANDOFF_DB) flow/views.tcl flow/spef_scale.tcl | $(HANDOFF_WORK)
	$(call view_session,VIEW=abstract,$(HANDOFF_WORK)/abstract.log)

# CONSTRAINTS
# One file per mode, written from the committed SDC with that mode read in,
# so that it stands alone without the sign-off command's SDC procedures.
$(HANDOFF_DIR)/ilama_dpd_%.sdc: $(HANDOFF_DIR)/ilama_dpd_slow.spef $(HANDOFF_DB) $(PNR_SDC) flow/views.tcl | $(HANDOFF_WORK)
	$(call view_session,VIEW=constraints VIEW_MODE=$* VIEW_SDC=$(PNR_SDC),$(HANDOFF_WORK)/constraints_$*.log)

# Each written SDC is read again on its own and must time the block as the
# committed one did. The bad case changes the clock period in a copy.
$(HANDOFF_WORK)/replay_%.ok: $(HANDOFF_DIR)/ilama_dpd_%.sdc
	rm -f $@
	$(call view_session,VIEW=replay VIEW_MODE=$* VIEW_SDC=$<,$(HANDOFF_WORK)/replay_$*.log)
	touch $@

handoff-replay-bad: $(HANDOFF_DIR)/ilama_dpd_func.sdc
	sed -e 's/-period 8.0128 /-period 7.5128 /' $< > $(HANDOFF_WORK)/changed_period_func.sdc
	grep -q -- '-period 7.5128 ' $(HANDOFF_WORK)/changed_period_func.sdc
	@if ( $(call view_session,VIEW=replay VIEW_MODE=func VIEW_SDC=$(HANDOFF_WORK)/changed_period_func.sdc,$(HANDOFF_WORK)/replay_bad.log) ); then \
	  echo "the replay passed an SDC with a changed clock period"; exit 1; \
	else \
	  grep 'views:' $(HANDOFF_WORK)/replay_bad.log; \
	fi

# TIMING VIEWS
# The driving cell of the inputs would be counted into every arc of the
# model, so the views are written from a copy of the SDC without it.
$(HANDOFF_WORK)/ilama_dpd_undriven.sdc: $(PNR_SDC) | $(HANDOFF_WORK)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -n set_driving_cell $@; then echo "set_driving_cell is left in $@"; rm -f $@; exit 1; fi

$(HANDOFF_DIR)/ilama_dpd_%.lib: $(HANDOFF_SPEF) $(HANDOFF_WORK)/ilama_dpd_undriven.sdc $(HANDOFF_DB) flow/views.tcl | $(HANDOFF_WORK)
	$(call view_session,VIEW=timing VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	  VIEW_SDC=$(HANDOFF_WORK)/ilama_dpd_undriven.sdc,$(HANDOFF_WORK)/timing_$*.log)

# SIGN-OFF
# The layout is rebuilt from the committed sources and signed off at both
# grades, each with its own checks. Every step runs after an earlier failure,
# and the target fails if any step did. The runs are kept off the lines that
# call make, so that make -n does not start them.
SIGNOFF_ARGS ?=
SIGNOFF_STAGE := 12_finish
SIGNOFF_OWN := checks check-occ-pulses-sdf check-scan-en clock-report check-floorplan equiv-final
SIGNOFF_MISSES := $(BUILD)/signoff_misses.txt

signoff:
	$(MAKE) synth
	$(MAKE) pnr-final
	@rm -f $(SIGNOFF_MISSES)
	-signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || echo "signoff run at 124.8 MHz" >> $(SIGNOFF_MISSES)
	-signoff run $(SIGNOFF_CONFIG_131) $(SIGNOFF_ARGS) || echo "signoff run at 131.04 MHz" >> $(SIGNOFF_MISSES)
	-$(MAKE) signoff-own || echo "own checks" >> $(SIGNOFF_MISSES)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "signoff failed:" $$(cat $(SIGNOFF_MISSES) | paste -sd ','); exit 1; fi
	@echo "signoff: both sign-off runs and every own check passed"

signoff-own:
	@passed=0; failed=0; \
	for goal in $(SIGNOFF_OWN); do \
	  if $(MAKE) $$goal CHECK_STAGE=$(SIGNOFF_STAGE) CLOCK_STAGE=$(SIGNOFF_STAGE); then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "MISS $$goal"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# READ-BACK OF THE VIEWS
# The LEF is read against the final DEF, the Liberty views against the STA of
# the same paths in one layout session for each mode and corner, and the chain
# order against the hand-off netlist and the last shift simulation, which
# must have run on the finished layout (make check-scan-shift
# CHECK_STAGE=12_finish). No target here depends on the layout database, so a
# read-back never starts the layout stages. tool_view_readback is defined in
# tools/tools.mk.
VIEWS_CHECK_DIR ?= $(BUILD)/views_check/$(RELEASE)
VIEWS_BAD_DIR := $(VIEWS_CHECK_DIR)/bad
VIEWS_CORNERS ?= slow fast
VIEWS_TOLERANCE_PS ?= 10
VIEWS_SDC ?= $(HANDOFF_WORK)/ilama_dpd_undriven.sdc
VIEWS_CHECK := $(PYTHON) scripts/check_views.py
VIEWS_STA := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/sta_$(mode)_$(corner).tsv))
VIEWS_LIB := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEWS_CORNERS),$(HANDOFF_DIR)/ilama_dpd_$(mode)_$(corner).lib))
VIEWS_CHECKS := check-views-lef check-views-liberty check-views-chains

VIEWS_LEF_INPUTS := --def $(HANDOFF_LAYOUT)/final.def --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef
VIEWS_CHAIN_INPUTS := --netlist $(HANDOFF_DIR)/ilama_dpd.v --shift-dir $(HANDOFF_SHIFT_DIR) \
  --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach master,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,--cell-lef $(SRAM_DIR)/lef/$(master).lef)

# Timed arcs of one mode and corner into the folder given third
view_readback = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) VIEW_OUT=$(HANDOFF_DIR) VIEW_DB=$(HANDOFF_DB) \
  VIEW_THREADS=$(VIEW_THREADS) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(VIEWS_SDC) \
  READBACK_FILE=$(3)/sta_$(1)_$(2).tsv $(call tool_view_readback,$(3)/sta_$(1)_$(2).log)

.PHONY: check-views check-views-release check-views-bad check-views-pins check-views-pins-bad $(VIEWS_CHECKS)

# The release's views and its pins against those of release 1.1
check-views:
	@passed=0; failed=0; \
	for release in $(RELEASES); do \
	  for goal in check-views-release check-views-pins; do \
	    if $(MAKE) --no-print-directory $$goal RELEASE=$$release; then \
	      passed=$$((passed + 1)); \
	    else \
	      echo "MISS $$goal of release $$release"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "readback of release $(RELEASES) and its pins: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The pins of the release must equal those of release 1.1, kept in the
# committed pin list. The bad input moves one pin of the release's abstract.
PINS_REFERENCE := flow/pins/release_1_1.pins
PINS_CANDIDATE := $(HANDOFF_DIR)/ilama_dpd.lef
check-views-pins: | $(VIEWS_CHECK_DIR)
	$(VIEWS_CHECK) same-pins --lef $(PINS_CANDIDATE) --reference $(PINS_REFERENCE) --report $(VIEWS_CHECK_DIR)/pins_1.1.rst

check-views-pins-bad: | $(VIEWS_BAD_DIR)
	$(VIEWS_CHECK) move-pin $(PINS_CANDIDATE) $(VIEWS_BAD_DIR)/moved_pin_dac_clk.lef --pin dac_clk
	$(VIEWS_CHECK) same-pins --lef $(VIEWS_BAD_DIR)/moved_pin_dac_clk.lef --reference $(PINS_REFERENCE) \
	  --report $(VIEWS_BAD_DIR)/pins_1.1.rst --expect-reject 'pin dac_clk differs'

check-views-release:
	@passed=0; failed=0; \
	for goal in $(VIEWS_CHECKS); do \
	  if $(MAKE) --no-print-directory $$goal; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "MISS $$goal"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "readback of release $(RELEASE): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(VIEWS_CHECK_DIR) $(VIEWS_BAD_DIR):
	mkdir -p $@

check-views-lef: | $(VIEWS_CHECK_DIR)
	$(VIEWS_CHECK) lef --lef $(HANDOFF_DIR)/ilama_dpd.lef $(VIEWS_LEF_INPUTS) --report $(VIEWS_CHECK_DIR)/lef.rst

# The timing views were written from the SDC without its driving cell, and
# the sessions read the same copy.
check-views-liberty: $(VIEWS_SDC) | $(VIEWS_CHECK_DIR)
	rm -f $(VIEWS_STA)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call view_readback,$(mode),$(corner),$(VIEWS_CHECK_DIR));))
	$(VIEWS_CHECK) liberty $(foreach lib,$(VIEWS_LIB),--lib $(lib)) $(foreach sta,$(VIEWS_STA),--sta $(sta)) \
	  --tolerance-ps $(VIEWS_TOLERANCE_PS) --report $(VIEWS_CHECK_DIR)/liberty.rst

check-views-chains: | $(VIEWS_CHECK_DIR)
	$(VIEWS_CHECK) chains --chains $(HANDOFF_DIR)/scan_chains.txt $(VIEWS_CHAIN_INPUTS) --report $(VIEWS_CHECK_DIR)/chains.rst

# Each changed copy must be rejected on the part that was changed: a pin moved
# to the opposite edge, a pin deleted, one late clock-to-output arc scaled by
# 5 %, and two neighbours of a chain swapped.
check-views-bad: $(VIEWS_SDC) | $(VIEWS_BAD_DIR)
	$(VIEWS_CHECK) move-pin $(HANDOFF_DIR)/ilama_dpd.lef $(VIEWS_BAD_DIR)/moved_pin.lef --pin adc_clk
	$(VIEWS_CHECK) lef --lef $(VIEWS_BAD_DIR)/moved_pin.lef $(VIEWS_LEF_INPUTS) --report $(VIEWS_BAD_DIR)/moved_pin.rst \
	  --expect-reject 'pin adc_clk on the'
	$(VIEWS_CHECK) move-pin $(HANDOFF_DIR)/ilama_dpd.lef $(VIEWS_BAD_DIR)/deleted_pin.lef --pin hclk --drop
	$(VIEWS_CHECK) lef --lef $(VIEWS_BAD_DIR)/deleted_pin.lef $(VIEWS_LEF_INPUTS) --report $(VIEWS_BAD_DIR)/deleted_pin.rst \
	  --expect-reject 'pin hclk of the DEF is missing'
	$(call view_readback,func,slow,$(VIEWS_BAD_DIR))
	$(VIEWS_CHECK) scale-arc $(HANDOFF_DIR)/ilama_dpd_func_slow.lib $(VIEWS_BAD_DIR)/scaled_arc.lib \
	  --pin 'dac_data[0]' --clock dac_clk --factor 1.05
	$(VIEWS_CHECK) liberty --lib $(VIEWS_BAD_DIR)/scaled_arc.lib --sta $(VIEWS_BAD_DIR)/sta_func_slow.tsv \
	  --tolerance-ps $(VIEWS_TOLERANCE_PS) --report $(VIEWS_BAD_DIR)/scaled_arc.rst --expect-reject 'dac_data[0] clock-to-output late'
	$(VIEWS_CHECK) swap-flops $(HANDOFF_DIR)/scan_chains.txt $(VIEWS_BAD_DIR)/swapped_flops.txt --chain 5 --position 70
	$(VIEWS_CHECK) chains --chains $(VIEWS_BAD_DIR)/swapped_flops.txt $(VIEWS_CHAIN_INPUTS) \
	  --report $(VIEWS_BAD_DIR)/swapped_flops.rst --expect-reject 'chain 5 position 7'
	awk '!/^#/ && !done { done = 1; next } { print }' $(HANDOFF_DIR)/scan_chains.txt > $(VIEWS_BAD_DIR)/dropped_flop.txt
	$(VIEWS_CHECK) chains --chains $(VIEWS_BAD_DIR)/dropped_flop.txt $(VIEWS_CHAIN_INPUTS) \
	  --report $(VIEWS_BAD_DIR)/dropped_flop.rst --expect-reject 'scan flops of the netlist are in no chain'

# HAND-OFF VIEWS
# Every view comes from the finished database and its own layout session.
# tool_view is defined in tools/tools.mk.
PNR_DIR ?= $(BUILD)/pnr
PNR_SDC ?= constraints/ilama_dpd.sdc
VIEW_THREADS ?= 4

# RELEASES
# Each design names its releases (designs/NAME.mk). Release 5.1 is the
# layout of the release flow for both designs: the base's is built at the
# 131.04 MHz grade and signed off at both grades, and the derivative's is
# built and signed off at 124.8 MHz. The layouts of release 5.0 are rebuilt
# from commit 0d62f4c, releases 3.0 to 4.2 from commit d291fc8, releases 2.0
# and 2.1 from commit ce02a43, and releases 1.0 and 1.1 from commit ec745d2
# (make signoff, make handoff). The pins of release 1.1, which later releases
# of the base keep, stay in a committed pin list, flow/pins/release_1_1.pins,
# which scripts/check_views.py pin-list wrote from the abstract of release 1.1
# at that commit.
RELEASE ?= $(firstword $(RELEASES))
ifneq ($(filter $(RELEASE),$(RELEASES)),)
HANDOFF_LAYOUT := $(PNR_DIR)
HANDOFF_DB := $(PNR_DIR)/12_finish.odb
HANDOFF_SHIFT_DIR := $(CHECK_DIR)/scan_shift
else
$(error RELEASE of $(DESIGN) must be one of $(RELEASES))
endif
HANDOFF_DIR ?= $(BUILD)/handoff/$(RELEASE)
HANDOFF_WORK := $(HANDOFF_DIR)/work

# The constraints are written for each grade, into a folder named after it.
# One set of timing views serves both grades, written at the layout's grade,
# because the set of the other grade is the same in every attribute, numbers
# within 1 ps (make handoff-liberty-grades).
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
HANDOFF_LIB_GRADE := $(LAYOUT_GRADE)
HANDOFF_GRADES_TOLERANCE_PS := 1
HANDOFF_OTHER_GRADES := $(filter-out $(HANDOFF_LIB_GRADE),$(GRADES))
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ilama_dpd_$(corner).spef)
HANDOFF_SDC := $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(grade)/ilama_dpd_$(mode).sdc))
HANDOFF_LIB_NAMES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),ilama_dpd_$(mode)_$(corner)))
HANDOFF_LIB := $(foreach name,$(HANDOFF_LIB_NAMES),$(HANDOFF_DIR)/$(name).lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/ilama_dpd.gds $(HANDOFF_DIR)/ilama_dpd.lef $(HANDOFF_DIR)/ilama_dpd.v \
  $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIB) $(HANDOFF_DIR)/scan_chains.txt

view_session = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) VIEW_OUT=$(HANDOFF_DIR) VIEW_DB=$(HANDOFF_DB) \
  VIEW_THREADS=$(VIEW_THREADS) $(1) $(call tool_view,$(strip $(2)))

# Grade and mode of a stem such as 131.04/ilama_dpd_func
grade_of = $(patsubst %/,%,$(dir $(1)))
mode_of = $(patsubst ilama_dpd_%,%,$(notdir $(1)))

.PHONY: handoff handoff-design handoff-release handoff-replay-bad handoff-liberty-grades handoff-liberty-grades-bad signoff signoff-own

HANDOFF_REPLAY := $(patsubst $(HANDOFF_DIR)/%.sdc,$(HANDOFF_WORK)/%.replayed,$(HANDOFF_SDC))

# Every release of every design, each in its design's build folder
handoff:
	@status=0; for design in $(DESIGNS); do $(MAKE) --no-print-directory handoff-design DESIGN=$$design || status=1; done; exit $$status

handoff-design:
	$(foreach release,$(RELEASES),$(MAKE) --no-print-directory handoff-release RELEASE=$(release) &&) true

# A design signed off at one grade has no other set of timing views to compare.
handoff-release: $(HANDOFF_VIEWS) $(HANDOFF_REPLAY) $(if $(HANDOFF_OTHER_GRADES),handoff-liberty-grades)
	@ls -l $(HANDOFF_VIEWS)
	$(if $(HANDOFF_OTHER_GRADES),,@echo "handoff: $(DESIGN) is signed off at $(GRADES) MHz alone, so no second set of timing views is compared")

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
	  $(foreach master,$(SRAM_MASTERS),--cell-lef $(SRAM_DIR)/lef/$(master).lef)
	mv $@.new $@

# ABSTRACT AND PARASITICS
$(HANDOFF_DIR)/ilama_dpd.lef $(HANDOFF_SPEF) &: $(HANDOFF_DB) flow/views.tcl flow/spef_scale.tcl | $(HANDOFF_WORK)
	$(call view_session,VIEW=abstract,$(HANDOFF_WORK)/abstract.log)

# CONSTRAINTS
# One file per grade and mode, written from the committed SDC with both read
# in, so that it stands alone without the sign-off command's SDC procedures.
$(HANDOFF_SDC): $(HANDOFF_DIR)/%.sdc: $(HANDOFF_DIR)/ilama_dpd_slow.spef $(HANDOFF_DB) $(PNR_SDC) flow/views.tcl | $(HANDOFF_WORK)
	mkdir -p $(@D) $(HANDOFF_WORK)/$(call grade_of,$*)
	$(call view_session,VIEW=constraints VIEW_GRADE=$(call grade_of,$*) VIEW_MODE=$(call mode_of,$*) VIEW_SDC=$(PNR_SDC), \
	  $(HANDOFF_WORK)/$(call grade_of,$*)/constraints_$(call mode_of,$*).log)

# Each written SDC is read again on its own and must time the block as the
# committed one did at the same grade.
$(HANDOFF_REPLAY): $(HANDOFF_WORK)/%.replayed: $(HANDOFF_DIR)/%.sdc
	rm -f $@
	$(call view_session,VIEW=replay VIEW_GRADE=$(call grade_of,$*) VIEW_MODE=$(call mode_of,$*) VIEW_SDC=$<, \
	  $(HANDOFF_WORK)/$(call grade_of,$*)/replay_$(call mode_of,$*).log)
	touch $@

# A replay that must be refused for its slacks: grade, SDC, log
replay_refused = if ( $(call view_session,VIEW=replay VIEW_GRADE=$(1) VIEW_MODE=func VIEW_SDC=$(2),$(3)) ) > /dev/null; then \
  echo "the replay at $(1) MHz passed $(2)"; exit 1; \
  elif ! grep -m 1 'where the committed SDC at $(1) MHz gives' $(3); then \
  tail -20 $(3); echo "the replay at $(1) MHz failed on $(2) without comparing slacks"; exit 1; fi

# At each grade, a func SDC whose dac_clk period is 0.5 ns shorter, and the
# other grade's func SDC, must both be refused.
handoff-replay-bad: $(filter %/ilama_dpd_func.sdc,$(HANDOFF_SDC))
	$(foreach grade,$(GRADES),awk '/^create_clock / && / -name dac_clk / { for (i = 1; i < NF; i++) if ($$i == "-period") { $$(i + 1) -= 0.5; changed++ } } \
	  { print } END { exit changed != 1 }' $(HANDOFF_DIR)/$(grade)/ilama_dpd_func.sdc > $(HANDOFF_WORK)/$(grade)/changed_period_func.sdc &&) true
	@$(foreach grade,$(GRADES),$(call replay_refused,$(grade),$(HANDOFF_WORK)/$(grade)/changed_period_func.sdc,$(HANDOFF_WORK)/$(grade)/replay_changed_period.log) &&) true
	@$(foreach grade,$(GRADES),$(foreach other,$(filter-out $(grade),$(GRADES)), \
	  $(call replay_refused,$(grade),$(HANDOFF_DIR)/$(other)/ilama_dpd_func.sdc,$(HANDOFF_WORK)/$(grade)/replay_other_grade.log) &&)) true

# TIMING VIEWS
# The driving cell of the inputs would be counted into every arc of the
# model, so the views are written from a copy of the SDC without it.
$(HANDOFF_WORK)/ilama_dpd_undriven.sdc: $(PNR_SDC) | $(HANDOFF_WORK)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -n set_driving_cell $@; then echo "set_driving_cell is left in $@"; rm -f $@; exit 1; fi

# One view: grade, mode and corner such as func_slow, folder of the view.
# The log goes to the grade's work folder.
timing_view = $(call view_session,VIEW=timing VIEW_GRADE=$(1) VIEW_MODE=$(firstword $(subst _, ,$(2))) \
  VIEW_CORNER=$(lastword $(subst _, ,$(2))) VIEW_SDC=$(HANDOFF_WORK)/ilama_dpd_undriven.sdc VIEW_LIB_DIR=$(3), \
  $(HANDOFF_WORK)/$(1)/timing_$(2).log)

$(HANDOFF_DIR)/ilama_dpd_%.lib: $(HANDOFF_SPEF) $(HANDOFF_WORK)/ilama_dpd_undriven.sdc $(HANDOFF_DB) flow/views.tcl | $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)/$(HANDOFF_LIB_GRADE)
	$(call timing_view,$(HANDOFF_LIB_GRADE),$*,$(HANDOFF_DIR))

# ONE SET FOR BOTH GRADES
# The set of every other grade is written into the work folder and must equal
# the kept set in every attribute. The bad cases scale one arc of a copy, and
# pair a set with a log of its own grade.
HANDOFF_OTHER_LIB := $(foreach grade,$(HANDOFF_OTHER_GRADES),$(foreach name,$(HANDOFF_LIB_NAMES),$(HANDOFF_WORK)/$(grade)/$(name).lib))

$(HANDOFF_OTHER_LIB): $(HANDOFF_WORK)/%.lib: $(HANDOFF_SPEF) $(HANDOFF_WORK)/ilama_dpd_undriven.sdc $(HANDOFF_DB) flow/views.tcl
	mkdir -p $(@D)
	$(call timing_view,$(call grade_of,$*),$(patsubst ilama_dpd_%,%,$(notdir $*)),$(@D))

# Arguments of the comparison of one other grade with the kept set
same_arcs_inputs = $(foreach name,$(HANDOFF_LIB_NAMES),--lib $(HANDOFF_DIR)/$(name).lib \
  --log $(HANDOFF_WORK)/$(HANDOFF_LIB_GRADE)/timing_$(name:ilama_dpd_%=%).log --other-lib $(HANDOFF_WORK)/$(1)/$(name).lib \
  --other-log $(HANDOFF_WORK)/$(1)/timing_$(name:ilama_dpd_%=%).log)

handoff-liberty-grades: $(HANDOFF_LIB) $(HANDOFF_OTHER_LIB)
	@test -n "$(HANDOFF_OTHER_GRADES)" || { echo "no grade but $(HANDOFF_LIB_GRADE) to compare the timing views with"; exit 1; }
	$(foreach grade,$(HANDOFF_OTHER_GRADES),$(VIEWS_CHECK) same-arcs --tolerance-ps $(HANDOFF_GRADES_TOLERANCE_PS) $(call same_arcs_inputs,$(grade)) \
	  --report $(HANDOFF_WORK)/$(grade)/liberty_grades.rst &&) true

handoff-liberty-grades-bad: $(HANDOFF_LIB) $(HANDOFF_OTHER_LIB)
	$(foreach grade,$(HANDOFF_OTHER_GRADES), \
	  $(VIEWS_CHECK) scale-arc $(HANDOFF_WORK)/$(grade)/ilama_dpd_func_slow.lib $(HANDOFF_WORK)/$(grade)/scaled_arc.lib \
	    --pin 'dac_data[0]' --clock dac_clk --factor 1.05 && \
	  $(VIEWS_CHECK) same-arcs --tolerance-ps $(HANDOFF_GRADES_TOLERANCE_PS) --lib $(HANDOFF_DIR)/ilama_dpd_func_slow.lib --log $(HANDOFF_WORK)/$(HANDOFF_LIB_GRADE)/timing_func_slow.log \
	    --other-lib $(HANDOFF_WORK)/$(grade)/scaled_arc.lib --other-log $(HANDOFF_WORK)/$(grade)/timing_func_slow.log \
	    --report $(HANDOFF_WORK)/$(grade)/scaled_arc.rst --expect-reject 'pin dac_data[0], timing rising_edge on dac_clk' && \
	  $(VIEWS_CHECK) same-arcs --tolerance-ps $(HANDOFF_GRADES_TOLERANCE_PS) --lib $(HANDOFF_DIR)/ilama_dpd_func_slow.lib --log $(HANDOFF_WORK)/$(HANDOFF_LIB_GRADE)/timing_func_slow.log \
	    --other-lib $(HANDOFF_WORK)/$(grade)/ilama_dpd_func_slow.lib --other-log $(HANDOFF_WORK)/$(HANDOFF_LIB_GRADE)/timing_func_slow.log \
	    --report $(HANDOFF_WORK)/$(grade)/same_grade.rst --expect-reject 'written at the same grade' &&) true

# SIGN-OFF
# Each design is rebuilt from the committed sources and signed off by each of
# its configurations, with its own checks. Every step runs after an earlier
# failure, and the target fails if any step did. The runs are kept off the
# lines that call make, so that make -n does not start them. The designs run
# side by side (SIGNOFF_DESIGN_JOBS), each with its own misses.
SIGNOFF_ARGS ?=
SIGNOFF_DESIGN_JOBS ?= 2
SIGNOFF_STAGE := 12_finish
SIGNOFF_MISSES := $(BUILD)/signoff_misses.txt

# Scan shift runs on scan_clk, and the reset check, the floorplan, the read
# flops and the equivalence have no clock period, so they run once. The
# controller pulses, scan_en settling and the clock report run at each grade,
# the clock report into a folder of its own. A design may add checks of its
# own (SIGNOFF_OWN_EXTRA).
SIGNOFF_OWN_ONCE := check-scan-shift check-reset-x check-floorplan check-read-flops equiv-final $(SIGNOFF_OWN_EXTRA)
SIGNOFF_OWN_GRADED := check-occ-pulses check-occ-pulses-sdf check-scan-en clock-report
SIGNOFF_OWN := $(SIGNOFF_OWN_ONCE) $(SIGNOFF_OWN_GRADED)
SIGNOFF_OWN_VARS := CHECK_STAGE=$(SIGNOFF_STAGE) CLOCK_STAGE=$(SIGNOFF_STAGE) READ_FLOPS_DEF=$(PNR_DIR)/final.def

.PHONY: signoff-design $(addprefix signoff-design-,$(DESIGNS))

signoff:
	$(MAKE) --no-print-directory -j $(SIGNOFF_DESIGN_JOBS) $(addprefix signoff-design-,$(DESIGNS))
	@echo "signoff: every design's sign-off runs and own checks passed"

$(addprefix signoff-design-,$(DESIGNS)): signoff-design-%:
	$(MAKE) --no-print-directory signoff-design DESIGN=$*

signoff-design:
	$(MAKE) synth
	$(MAKE) pnr-final
	@rm -f $(SIGNOFF_MISSES)
	-for config in $(SIGNOFF_CONFIGS); do signoff run $$config $(SIGNOFF_ARGS) || echo "signoff run of $$config" >> $(SIGNOFF_MISSES); done
	-$(MAKE) signoff-own || echo "own checks of $(DESIGN)" >> $(SIGNOFF_MISSES)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "signoff of $(DESIGN) failed:" $$(cat $(SIGNOFF_MISSES) | paste -sd ','); exit 1; fi
	@echo "signoff: $(DESIGN) passed $(words $(SIGNOFF_CONFIGS)) sign-off runs and every own check"

signoff-own:
	@passed=0; misses=""; \
	for goal in $(SIGNOFF_OWN_ONCE); do \
	  if $(MAKE) $$goal $(SIGNOFF_OWN_VARS); then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "MISS $$goal"; misses="$$misses|MISS $$goal"; \
	  fi; \
	done; \
	for grade in $(GRADES); do for goal in $(SIGNOFF_OWN_GRADED); do \
	  if $(MAKE) $$goal $(SIGNOFF_OWN_VARS) SDC_GRADE=$$grade CLOCK_DIR=$(BUILD)/cts/$$grade; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "MISS $$goal at $$grade"; misses="$$misses|MISS $$goal at $$grade"; \
	  fi; \
	done; done; \
	echo "$$misses" | tr '|' '\n' | sed '/^$$/d'; \
	failed=$$(echo "$$misses" | tr '|' '\n' | grep -c MISS); \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# READ-BACK OF THE VIEWS
# The LEF is read against the final DEF, the Liberty views against the STA of
# the same paths in one layout session for each grade, mode and corner, and
# the chain order against the hand-off netlist and the last shift simulation,
# which must have run on the finished layout (make check-scan-shift
# CHECK_STAGE=12_finish). No target here depends on the layout database, so a
# read-back never starts the layout stages. tool_view_readback is defined in
# tools/tools.mk.
VIEWS_CHECK_DIR ?= $(BUILD)/views_check/$(RELEASE)
VIEWS_BAD_DIR := $(VIEWS_CHECK_DIR)/bad
VIEWS_CORNERS ?= slow fast
VIEWS_TOLERANCE_PS ?= 10
VIEWS_SDC ?= $(HANDOFF_WORK)/ilama_dpd_undriven.sdc
VIEWS_CHECK := $(PYTHON) scripts/check_views.py
VIEWS_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_STA := $(foreach grade,$(GRADES),$(foreach session,$(VIEWS_SESSIONS),$(VIEWS_CHECK_DIR)/$(grade)/sta_$(session).tsv))
VIEWS_CHECKS := check-views-lef check-views-liberty check-views-chains

VIEWS_LEF_INPUTS := --def $(HANDOFF_LAYOUT)/final.def --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef
VIEWS_CHAIN_INPUTS := --netlist $(HANDOFF_DIR)/ilama_dpd.v --shift-dir $(HANDOFF_SHIFT_DIR) \
  --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),--cell-lef $(SRAM_DIR)/lef/$(master).lef)

# Timed arcs of one grade, mode and corner into the folder given last
view_readback = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) VIEW_OUT=$(HANDOFF_DIR) VIEW_DB=$(HANDOFF_DB) \
  VIEW_THREADS=$(VIEW_THREADS) VIEW_GRADE=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_SDC=$(VIEWS_SDC) \
  READBACK_FILE=$(4)/sta_$(2)_$(3).tsv $(call tool_view_readback,$(4)/sta_$(2)_$(3).log)

.PHONY: check-views check-views-design check-views-release check-views-bad check-views-pins check-views-pins-bad $(VIEWS_CHECKS)

# The release's views and its pins against those of release 1.1
check-views:
	@status=0; for design in $(DESIGNS); do $(MAKE) --no-print-directory check-views-design DESIGN=$$design || status=1; done; exit $$status

check-views-design:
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
	echo "readback of $(DESIGN) release $(RELEASES) and its pins: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The pins of the release must equal those of the design's committed pin
# list (release 1.1's for the base). The bad input moves one pin of the
# release's abstract.
PINS_CANDIDATE := $(HANDOFF_DIR)/ilama_dpd.lef
check-views-pins: | $(VIEWS_CHECK_DIR)
	$(VIEWS_CHECK) same-pins --lef $(PINS_CANDIDATE) --reference $(PINS_REFERENCE) $(PINS_OPTIONS) --report $(VIEWS_CHECK_DIR)/pins.rst

check-views-pins-bad: | $(VIEWS_BAD_DIR)
	$(VIEWS_CHECK) move-pin $(PINS_CANDIDATE) $(VIEWS_BAD_DIR)/moved_pin_dac_clk.lef --pin dac_clk
	$(VIEWS_CHECK) same-pins --lef $(VIEWS_BAD_DIR)/moved_pin_dac_clk.lef --reference $(PINS_REFERENCE) $(PINS_OPTIONS) \
	  --report $(VIEWS_BAD_DIR)/pins.rst --expect-reject 'pin dac_clk differs'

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
# the sessions read the same copy. The one set of views is read back against
# the STA at every grade, with a report for each.
check-views-liberty: $(VIEWS_SDC) | $(VIEWS_CHECK_DIR)
	rm -f $(VIEWS_STA)
	mkdir -p $(foreach grade,$(GRADES),$(VIEWS_CHECK_DIR)/$(grade))
	$(foreach grade,$(GRADES),$(foreach session,$(VIEWS_SESSIONS), \
	  $(call view_readback,$(grade),$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session))),$(VIEWS_CHECK_DIR)/$(grade));))
	status=0; \
	$(foreach grade,$(GRADES),$(VIEWS_CHECK) liberty \
	  $(foreach session,$(VIEWS_SESSIONS),--lib $(HANDOFF_DIR)/ilama_dpd_$(session).lib --sta $(VIEWS_CHECK_DIR)/$(grade)/sta_$(session).tsv) \
	  --tolerance-ps $(VIEWS_TOLERANCE_PS) --report $(VIEWS_CHECK_DIR)/$(grade)/liberty.rst || status=1;) \
	exit $$status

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
	$(call view_readback,$(HANDOFF_LIB_GRADE),func,slow,$(VIEWS_BAD_DIR))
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

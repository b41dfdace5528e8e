# HAND-OFF VIEWS
# Every view comes from the finished database and its own layout session.
# tool_view is defined in tools/tools.mk.
PNR_DIR ?= build/pnr
PNR_SDC ?= constraints/ilama_dpd.sdc
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_DB := $(PNR_DIR)/12_finish.odb
VIEW_THREADS ?= 4

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ilama_dpd_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/ilama_dpd_$(mode).sdc)
HANDOFF_LIB := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ilama_dpd_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF_DIR)/ilama_dpd.gds $(HANDOFF_DIR)/ilama_dpd.lef $(HANDOFF_DIR)/ilama_dpd.v \
  $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIB) $(HANDOFF_DIR)/scan_chains.txt

view_session = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) VIEW_OUT=$(HANDOFF_DIR) VIEW_DB=$(HANDOFF_DB) \
  VIEW_THREADS=$(VIEW_THREADS) $(1) $(call tool_view,$(2))

.PHONY: handoff handoff-replay-bad signoff signoff-own

HANDOFF_REPLAY := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/replay_$(mode).ok)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPLAY)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_WORK):
	mkdir -p $@

# COPIES OF THE LAYOUT OUTPUTS
$(HANDOFF_DIR)/ilama_dpd.gds: $(PNR_DIR)/final.gds | $(HANDOFF_WORK)
	cp $< $@

# The netlist is written with the final DEF.
$(HANDOFF_DIR)/ilama_dpd.v: $(PNR_DIR)/final.def | $(HANDOFF_WORK)
	test -s $(PNR_DIR)/final.v
	cp $(PNR_DIR)/final.v $@

$(HANDOFF_DIR)/scan_chains.txt: $(PNR_DIR)/scan_chains.txt | $(HANDOFF_WORK)
	cp $< $@

# ABSTRACT AND PARASITICS
$(HANDOFF_DIR)/ilama_dpd.lef $(HANDOFF_SPEF) &: $(HANDOFF_DB) flow/views.tcl | $(HANDOFF_WORK)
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
# The layout is rebuilt from the committed sources, and the sign-off run and
# the project's own scripts follow on the finished database. Every step runs
# after an earlier failure, and the target fails if any step did. The run is
# kept off the lines that call make, so that make -n does not start it.
SIGNOFF_ARGS ?=
SIGNOFF_STAGE := 12_finish
SIGNOFF_OWN := checks check-occ-pulses-sdf clock-report check-floorplan
SIGNOFF_MISSES := $(HANDOFF_WORK)/signoff_misses.txt

signoff: | $(HANDOFF_WORK)
	$(MAKE) synth
	$(MAKE) pnr-final
	@rm -f $(SIGNOFF_MISSES)
	-signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || echo "signoff run" >> $(SIGNOFF_MISSES)
	-$(MAKE) signoff-own || echo "own checks" >> $(SIGNOFF_MISSES)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "signoff failed:" $$(cat $(SIGNOFF_MISSES)); exit 1; fi
	@echo "signoff: the sign-off run and every own check passed"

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

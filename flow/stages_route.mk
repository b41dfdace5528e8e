# CLOCK TREE AND ROUTING STAGES
pnr_script_8_cts := flow/cts.tcl
pnr_script_9_cts_repair := flow/cts_repair.tcl
pnr_script_10_groute := flow/groute.tcl
pnr_script_11_droute := flow/droute.tcl
pnr_script_12_finish := flow/finish.tcl

# The repair stages also run once per mode, as listed below.
pnr_inputs_9_cts_repair := flow/stages_route.mk
pnr_inputs_10_groute := flow/stages_route.mk flow/fanout_trees.tcl

pnr_previous_8_cts := 7_detail_place
pnr_previous_9_cts_repair := 8_cts
pnr_previous_10_groute := 9_cts_repair
pnr_previous_11_droute := 10_groute
pnr_previous_12_finish := 11_droute

$(PNR_DIR)/8_cts.key: $(PNR_DIR)/7_detail_place.key
$(PNR_DIR)/9_cts_repair.key: $(PNR_DIR)/8_cts.key
$(PNR_DIR)/10_groute.key: $(PNR_DIR)/9_cts_repair.key
$(PNR_DIR)/11_droute.key: $(PNR_DIR)/10_groute.key
$(PNR_DIR)/12_finish.key: $(PNR_DIR)/11_droute.key
$(PNR_DIR)/8_cts.odb: | $(PNR_DIR)/7_detail_place.odb
$(PNR_DIR)/9_cts_repair.odb: | $(PNR_DIR)/8_cts.odb
$(PNR_DIR)/10_groute.odb: | $(PNR_DIR)/9_cts_repair.odb
$(PNR_DIR)/11_droute.odb: | $(PNR_DIR)/10_groute.odb
$(PNR_DIR)/12_finish.odb: | $(PNR_DIR)/11_droute.odb

# REPAIR IN EVERY MODE
# The repairs after the tree and on the global routes run once for each mode,
# in sessions of their own. Shift comes last, because it repairs hold alone
# and the setup repair of capture would take its hold buffers out again.
REPAIR_MODES := func capture shift

define repair_passes
	for mode in $(REPAIR_MODES); do \
	  REPAIR_MODE=$$mode $(PNR) $(pnr_script_$(1)) > $(PNR_DIR)/$(1)_$$mode.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/$(1)_$$mode.log; rm -f $(PNR_DIR)/$(1).odb; exit 1; }; \
	done
endef

$(PNR_DIR)/9_cts_repair.odb: $(PNR_DIR)/9_cts_repair.key
	$(call repair_passes,9_cts_repair)

$(PNR_DIR)/10_groute.odb: $(PNR_DIR)/10_groute.key
	$(call repair_passes,10_groute)

# Written by the last stage beside its checkpoint
$(PNR_DIR)/final.def: $(PNR_DIR)/12_finish.odb
	test -f $@

# GDS
# The cells' layouts are merged into the routed DEF by KLayout, with the
# kit's layer map.
KLAYOUT ?= klayout
STDCELL_GDS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/stream_gds.py
	$(KLAYOUT) -zz -r flow/stream_gds.py \
	  -rd def_file=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)" \
	  -rd gds="$(STDCELL_GDS) $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)" \
	  > $(PNR_DIR)/gds.log 2>&1 || { tail -20 $(PNR_DIR)/gds.log; rm -f $@; exit 1; }

$(PNR_DIR)/final.png: $(PNR_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/final_picture.log 2>&1 || { tail -20 $(PNR_DIR)/final_picture.log; rm -f $@; exit 1; }

# CLOCK REPORT
# Insertion delay and skew of every clock, in every mode at both corners, on
# the repaired tree. Each run fails on a miss, and the target fails if any
# run did.
CLOCK_DIR ?= $(BUILD)/cts
CLOCK_STAGE ?= 9_cts_repair
CLOCK_MODES := func shift capture
CLOCK_CORNERS := slow fast

# One run: database, mode, corner and the stem of its files
clock_run = CLOCK_DB=$(1) CLOCK_MODE=$(2) CLOCK_CORNER=$(3) CLOCK_OUT=$(CLOCK_DIR)/$(4).txt \
  $(PNR) scripts/clock_report.tcl > $(CLOCK_DIR)/$(4).log 2>&1

.PHONY: pnr-route pnr-final pnr-final-picture clock-report clock-report-bad
pnr-route: $(PNR_DIR)/11_droute.odb

pnr-final: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds

pnr-final-picture: $(PNR_DIR)/final.png

# An ECO names its own database in CLOCK_DB.
CLOCK_DB ?= $(PNR_DIR)/$(CLOCK_STAGE).odb
clock-report: $(CLOCK_DB)
	@mkdir -p $(CLOCK_DIR)
	@failed=0; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  stem=$(CLOCK_STAGE)_$${mode}_$${corner}; \
	  rm -f $(CLOCK_DIR)/$$stem.txt; \
	  $(call clock_run,$(CLOCK_DB),$$mode,$$corner,$$stem) || failed=1; \
	  cat $(CLOCK_DIR)/$$stem.txt 2>/dev/null || { echo "MISS $$mode $$corner: no report"; failed=1; }; \
	done; done; \
	exit $$failed

# The placed design has no tree, so the report must fail on it.
clock-report-bad: $(PNR_DIR)/7_detail_place.odb
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/untreed_func_slow.txt
	@if $(call clock_run,$<,func,slow,untreed_func_slow); then \
	  echo "clock report passed a design without a clock tree"; exit 1; \
	else \
	  grep MISS $(CLOCK_DIR)/untreed_func_slow.txt; \
	fi

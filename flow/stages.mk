# PLACE AND ROUTE STAGES UP TO DETAILED PLACEMENT
# PNR runs one stage script and exits. It is defined in tools/tools.mk.
ifndef PNR
$(error PNR is not set: include tools/tools.mk first)
endif

PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST := $(SYN_DIR)/ilama_dpd.v
PNR_SDC ?= constraints/ilama_dpd.sdc
PNR_THREADS ?= 4
PIN_LIST ?= flow/pins/release_1_1.pins
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
OPENROAD ?= openroad
PYTHON ?= python3

export PNR_NETLIST PNR_SDC PNR_THREADS PLATFORM_DIR SRAM_DIR PIN_LIST
export PNR_OUT := $(PNR_DIR)

# Every stage reads the constraints at the layout's grade.
$(PNR_DIR)/%.odb: export SDC_GRADE := $(LAYOUT_GRADE)

PNR_SETTINGS := $(PNR) | $(PNR_THREADS) | $(PLATFORM_DIR) | $(SRAM_DIR) | grade $(LAYOUT_GRADE) | $(DESIGN) | $(SRAM_MASTERS) | core $(CORE_SIZE)

# INPUTS OF EACH STAGE
pnr_script_1_floorplan := flow/floorplan.tcl
pnr_script_2_pins := flow/pins.tcl
pnr_script_3_scan_swap := flow/scan_swap.tcl
pnr_script_4_pdn := flow/pdn.tcl
pnr_script_5_place := flow/place.tcl
pnr_script_6_scan_stitch := flow/scan_stitch.tcl
pnr_script_7_detail_place := flow/detail_place.tcl

pnr_inputs_1_floorplan := $(PNR_NETLIST) $(PNR_SDC) flow/scan_domains.tcl
pnr_inputs_2_pins := $(PIN_LIST)
pnr_inputs_3_scan_swap := flow/scan_domains.tcl
pnr_inputs_5_place := flow/fanout_trees.tcl
pnr_inputs_6_scan_stitch := flow/scan_domains.tcl
pnr_inputs_7_detail_place := flow/ties.tcl flow/spares.tcl flow/fanout_trees.tcl

pnr_previous_2_pins := 1_floorplan
pnr_previous_3_scan_swap := 2_pins
pnr_previous_4_pdn := 3_scan_swap
pnr_previous_5_place := 4_pdn
pnr_previous_6_scan_stitch := 5_place
pnr_previous_7_detail_place := 6_scan_stitch

# A stage reruns when the content of its inputs changes, not their dates. Its
# key holds a hash of the scripts, the inputs, the settings and the previous
# stage's key, and is only rewritten when that hash changes.
.PHONY: pnr-force
pnr-force:

$(PNR_DIR)/%.key: pnr-force
	@mkdir -p $(@D)
	@{ echo '$(PNR_SETTINGS)'; \
	  sha256sum flow/setup.tcl $(pnr_script_$*) $(pnr_inputs_$*); \
	  cat $(if $(pnr_previous_$*),$(PNR_DIR)/$(pnr_previous_$*).key,/dev/null); \
	} | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/%.odb: $(PNR_DIR)/%.key
	$(PNR) $(pnr_script_$*) > $(PNR_DIR)/$*.log 2>&1 || { tail -20 $(PNR_DIR)/$*.log; rm -f $@; exit 1; }

# STAGE ORDER
# The netlist is also a make prerequisite, so that a clean checkout runs synthesis first.
$(PNR_DIR)/1_floorplan.key: $(PNR_NETLIST)
$(PNR_DIR)/2_pins.key: $(PNR_DIR)/1_floorplan.key
$(PNR_DIR)/3_scan_swap.key: $(PNR_DIR)/2_pins.key
$(PNR_DIR)/4_pdn.key: $(PNR_DIR)/3_scan_swap.key
$(PNR_DIR)/5_place.key: $(PNR_DIR)/4_pdn.key
$(PNR_DIR)/6_scan_stitch.key: $(PNR_DIR)/5_place.key
$(PNR_DIR)/7_detail_place.key: $(PNR_DIR)/6_scan_stitch.key
$(PNR_DIR)/2_pins.odb: | $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_scan_swap.odb: | $(PNR_DIR)/2_pins.odb
$(PNR_DIR)/4_pdn.odb: | $(PNR_DIR)/3_scan_swap.odb
$(PNR_DIR)/5_place.odb: | $(PNR_DIR)/4_pdn.odb
$(PNR_DIR)/6_scan_stitch.odb: | $(PNR_DIR)/5_place.odb
$(PNR_DIR)/7_detail_place.odb: | $(PNR_DIR)/6_scan_stitch.odb

# Written by the stage scripts beside their checkpoints
$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/6_scan_stitch.odb
	test -f $@
$(PNR_DIR)/7_detail_place.def: $(PNR_DIR)/7_detail_place.odb
	test -f $@

# PICTURE AND CHECKS
$(PNR_DIR)/7_detail_place.png: $(PNR_DIR)/7_detail_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; rm -f $@; exit 1; }

.PHONY: pnr-place pnr-picture check-floorplan check-floorplan-bad
pnr-place: $(PNR_DIR)/7_detail_place.def

pnr-picture: $(PNR_DIR)/7_detail_place.png

# An ECO names its own DEF and chain file in FLOORPLAN_DEF and FLOORPLAN_CHAINS.
FLOORPLAN_DEF ?= $(PNR_DIR)/7_detail_place.def
FLOORPLAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
check-floorplan: $(FLOORPLAN_DEF) $(FLOORPLAN_CHAINS)
	$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_DEF) --chains $(FLOORPLAN_CHAINS) --design $(DESIGN)

check-floorplan-bad: $(PNR_DIR)/7_detail_place.def $(PNR_DIR)/scan_chains.txt
	tests/cases/floorplan_flipped_macro.sh $< $(PNR_DIR)/scan_chains.txt $(PNR_DIR)/cases
include flow/stages_route.mk

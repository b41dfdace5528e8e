# FUNCTIONAL ECO STAGES
# A functional ECO is a set of patches in eco/NAME (rtl.patch, model.patch,
# tb.patch), applied to a copy of the tree in build/ and synthesized by the
# project's own synthesis script, with its sign-off configuration in
# signoff/ilama_dpd_NAME.toml. The stages below derive the change from the
# copy's netlist and patch it into the finished database of the release flow.
# No change is in development on main, so the Makefile leaves ECO empty and
# the targets below ask for ECO=NAME.
# Patches are applied with no fuzz, and any reject fails the target.
ECO ?=
ifneq ($(ECO),)
ECO_DIR := $(BUILD)/$(ECO)
ECO_TREE := $(ECO_DIR)/tree
ECO_TREE_DIRS := rtl tb model tests
ECO_PATCHES := $(wildcard eco/$(ECO)/rtl.patch eco/$(ECO)/model.patch eco/$(ECO)/tb.patch)
ECO_TREE_SOURCES := $(foreach dir,$(ECO_TREE_DIRS),$(shell git ls-files $(dir) 2>/dev/null || find $(dir) -type f))
ECO_SYN_DIR := $(ECO_DIR)/syn
ECO_CONFIG := signoff/ilama_dpd_$(ECO).toml

# An ECO's own settings: ECO_MODE = metal maps the change onto the spare
# cells (flow/eco/metal_*.tcl), and ECO_UNIT names the only unit whose
# registers may change.
ECO_MODE := cells
ECO_UNIT :=
-include eco/$(ECO)/settings.mk

# A tree made from the committed sources and a list of patches, in the folder
# given first. Its stamp holds the hashes of the patches.
define eco_make_tree
	@rm -rf $(1) && mkdir -p $(1)
	@tar cf - $(ECO_TREE_SOURCES) | tar xf - -C $(1)
	@set -e; for patch in $(2); do \
	  echo "patch $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch; \
	done
	@if find $(1) -name '*.rej' | grep .; then echo "rejected hunks in $(1)"; exit 1; fi
	@sha256sum $(ECO_TREE_SOURCES) $(2) > $(1)/.stamp
endef

.PHONY: eco-tree eco-synth eco-signoff-quick

eco-tree: $(ECO_TREE)/.stamp

$(ECO_TREE)/.stamp: $(ECO_PATCHES) $(ECO_TREE_SOURCES)
	$(call eco_make_tree,$(ECO_TREE),$(ECO_PATCHES))

ECO_RTL_SOURCES = $(sort $(wildcard $(ECO_TREE)/rtl/*.sv))

# The patched copy's netlist is the ECO's synthesized netlist (files.synth).
eco-synth: $(ECO_SYN_DIR)/$(TOP).v

$(ECO_SYN_DIR)/$(TOP).v: SYN_DIR := $(ECO_SYN_DIR)
$(ECO_SYN_DIR)/$(TOP).v: RTL_SOURCES = $(ECO_RTL_SOURCES)
$(ECO_SYN_DIR)/$(TOP).v: $(ECO_TREE)/.stamp $(SDC_FILE) tools/synth.tcl
	mkdir -p $(SYN_DIR)
	$(tool_synth)
	cp $(SDC_FILE) $(SYN_DIR)/$(TOP).sdc
	$(PYTHON) scripts/count_cells.py $@ $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --rst $(SYN_DIR)/cells_by_unit.rst

# The sign-off groups of the ECO configuration that CI runs on the copy
ECO_SIGNOFF_QUICK_OUT := $(BUILD)/signoff/$(ECO)_quick
eco-signoff-quick: $(ECO_TREE)/.stamp
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(ECO_SIGNOFF_QUICK_OUT)

# ECO LAYOUT STAGES
# The stages start from the finished database of the release flow and keep a
# checkpoint each. As in the release flow, a stage's key holds a hash of its
# scripts, inputs and settings and of the previous key, and is rewritten only
# when that hash changes.
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_START := $(PNR_DIR)/12_finish.odb
ECO_FILL_WINDOW_UM ?= 20
ECO_SETTINGS := $(PNR) | $(PNR_THREADS) | $(PLATFORM_DIR) | $(SRAM_DIR) | $(ECO_FILL_WINDOW_UM)
ECO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
ECO_SCAN_TWINS := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
ECO_PATCH := $(PYTHON) scripts/eco_patch.py
ECO_PROOF_DIR := $(ECO_PNR_DIR)/proof

eco_stage_env = ECO_NAME=$(ECO) ECO_OUT=$(ECO_PNR_DIR) ECO_START=$(ECO_START) ECO_FILL_WINDOW_UM=$(ECO_FILL_WINDOW_UM) \
  PNR_OUT=$(ECO_PNR_DIR) PNR_SDC=$(PNR_SDC) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PNR_THREADS=$(PNR_THREADS)

# Hash of the files given first and the key given second into the target
define eco_key
	@mkdir -p $(@D)
	@{ echo '$(ECO_SETTINGS)'; sha256sum $(1); cat $(2) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: eco-force eco-proof eco-pnr eco-final
eco-force:

# DERIVATION
# The registers of the new netlist and the database are paired by name and
# their next states proved equal; the cones of the pairs that differ and of
# the added registers are copied into the plan of the patch. The proof
# (tool_eco_proof) leaves its result in the folder given to it as the proof
# points file points.tsv (the result, and each differing register with its
# pin), which is all that the derivation reads.
$(ECO_PNR_DIR)/proof.key: eco-force $(ECO_SYN_DIR)/$(TOP).v $(ECO_START)
	$(call eco_key,$(ECO_SYN_DIR)/$(TOP).v $(ECO_START) scripts/eco_patch.py scripts/eco_netlist.py \
	  scripts/eco_spares.py scripts/stage_netlist.tcl $(TOOL_ECO_PROOF_FILES) $(PNR_DIR)/scan_chains.txt \
	  $(PNR_DIR)/final.def $(wildcard eco/$(ECO)/settings.mk),)

$(ECO_PNR_DIR)/plan.tsv: $(ECO_PNR_DIR)/proof.key
	rm -rf $(ECO_PROOF_DIR) && mkdir -p $(ECO_PROOF_DIR)/in
	$(call tool_stage_netlist,$(ECO_START),$(ECO_PROOF_DIR)/start.v)
	$(PYTHON) scripts/strip_ports.py $(ECO_PROOF_DIR)/start.v $(ECO_PROOF_DIR)/start_unscanned.v scan_out
	$(PYTHON) scripts/strip_ports.py $(ECO_SYN_DIR)/$(TOP).v $(ECO_PROOF_DIR)/new_unscanned.v scan_out
	$(ECO_PATCH) cut --new $(ECO_PROOF_DIR)/new_unscanned.v --old $(ECO_PROOF_DIR)/start_unscanned.v \
	  $(foreach lef,$(ECO_LEFS),--lef $(lef)) --out-new $(ECO_PROOF_DIR)/in/new.v --out-old $(ECO_PROOF_DIR)/in/old.v \
	  --registers $(ECO_PROOF_DIR)/registers.json
	$(call tool_eco_proof,$(ECO_PROOF_DIR))
ifeq ($(ECO_MODE),metal)
	$(ECO_SPARES) --unit $(ECO_UNIT) --plan $@ --derivation $(ECO_PNR_DIR)/derivation.txt
	cp $(PNR_DIR)/scan_chains.txt $(ECO_PNR_DIR)/scan_chains.txt
else
	$(ECO_PATCH) derive --new $(ECO_SYN_DIR)/$(TOP).v --old $(ECO_PROOF_DIR)/start.v --old-def $(PNR_DIR)/final.def \
	  $(foreach lef,$(ECO_LEFS),--lef $(lef)) --registers $(ECO_PROOF_DIR)/registers.json \
	  --points $(ECO_PROOF_DIR)/points.tsv --chains $(PNR_DIR)/scan_chains.txt \
	  --chains-out $(ECO_PNR_DIR)/scan_chains.txt --plan $(ECO_PNR_DIR)/plan.json \
	  --derivation $(ECO_PNR_DIR)/derivation.txt --prefix $(ECO) $(foreach twin,$(ECO_SCAN_TWINS),--scan-twin $(twin))
endif

$(ECO_PNR_DIR)/scan_chains.txt: $(ECO_PNR_DIR)/plan.tsv
	test -f $@

eco-proof: $(ECO_PNR_DIR)/plan.tsv

# Paired proof of a patched database (first) against the new netlist, in the
# folder given second: every register must be equal.
define eco_proof_patched
	rm -rf $(2) && mkdir -p $(2)/in
	$(call tool_stage_netlist,$(1),$(2)/patched.v)
	$(PYTHON) scripts/strip_ports.py $(2)/patched.v $(2)/patched_unscanned.v scan_out
	$(ECO_PATCH) cut --new $(ECO_PROOF_DIR)/new_unscanned.v --old $(2)/patched_unscanned.v \
	  $(foreach lef,$(ECO_LEFS),--lef $(lef)) --out-new $(2)/in/new.v --out-old $(2)/in/old.v --registers $(2)/registers.json
	$(call tool_eco_proof,$(2))
	$(ECO_PATCH) points --points $(2)/points.tsv
	@echo "eco proof: every paired register of $(1) has the new netlist's next state"
endef

# STAGES
eco_stage = $(eco_stage_env) $(2) $(PNR) flow/eco/$(1).tcl > $(ECO_PNR_DIR)/$(1)$(3).log 2>&1 \
  || { tail -20 $(ECO_PNR_DIR)/$(1)$(3).log; rm -f $@; exit 1; }

ifeq ($(ECO_MODE),metal)
# Metal-only: the patch connects spares, a check takes the place of the
# repairs, and the route changes wires only.
$(ECO_PNR_DIR)/1_patch.key: eco-force $(ECO_PNR_DIR)/plan.tsv
	$(call eco_key,flow/eco/common.tcl flow/eco/metal_patch.tcl $(ECO_PNR_DIR)/plan.tsv $(PNR_SDC),$(ECO_PNR_DIR)/proof.key)
$(ECO_PNR_DIR)/2_check.key: eco-force $(ECO_PNR_DIR)/1_patch.key
	$(call eco_key,flow/eco/common.tcl flow/eco/metal_check.tcl,$(ECO_PNR_DIR)/1_patch.key)
$(ECO_PNR_DIR)/3_route.key: eco-force $(ECO_PNR_DIR)/2_check.key
	$(call eco_key,flow/eco/common.tcl flow/eco/metal_route.tcl,$(ECO_PNR_DIR)/2_check.key)
$(ECO_PNR_DIR)/4_finish.key: eco-force $(ECO_PNR_DIR)/3_route.key
	$(call eco_key,flow/eco/common.tcl flow/eco/metal_finish.tcl,$(ECO_PNR_DIR)/3_route.key)

$(ECO_PNR_DIR)/1_patch.odb: $(ECO_PNR_DIR)/1_patch.key
	$(call eco_stage,metal_patch)

# The patched database's next state must equal the new netlist's on every
# register before any wire is drawn.
$(ECO_PNR_DIR)/2_check.done: $(ECO_PNR_DIR)/2_check.key | $(ECO_PNR_DIR)/1_patch.odb
	$(call eco_proof_patched,$(ECO_PNR_DIR)/1_patch.odb,$(ECO_PNR_DIR)/proof_patched)
	$(foreach mode,$(REPAIR_MODES),$(call eco_stage,metal_check,CHECK_MODE=$(mode),_$(mode));)
	grep -h '^eco check' $(foreach mode,$(REPAIR_MODES),$(ECO_PNR_DIR)/metal_check_$(mode).log) | tee $@

$(ECO_PNR_DIR)/3_route.odb: $(ECO_PNR_DIR)/3_route.key | $(ECO_PNR_DIR)/2_check.done
	$(call eco_stage,metal_route)

$(ECO_PNR_DIR)/4_finish.odb: $(ECO_PNR_DIR)/4_finish.key | $(ECO_PNR_DIR)/3_route.odb
	$(call eco_stage,metal_finish)
else
$(ECO_PNR_DIR)/1_patch.key: eco-force $(ECO_PNR_DIR)/plan.tsv
	$(call eco_key,flow/eco/common.tcl flow/eco/patch.tcl $(ECO_PNR_DIR)/plan.tsv $(PNR_SDC),$(ECO_PNR_DIR)/proof.key)
$(ECO_PNR_DIR)/2_repair.key: eco-force $(ECO_PNR_DIR)/1_patch.key
	$(call eco_key,flow/eco/common.tcl flow/eco/repair.tcl,$(ECO_PNR_DIR)/1_patch.key)
$(ECO_PNR_DIR)/3_route.key: eco-force $(ECO_PNR_DIR)/2_repair.key
	$(call eco_key,flow/eco/common.tcl flow/eco/route.tcl,$(ECO_PNR_DIR)/2_repair.key)
$(ECO_PNR_DIR)/4_finish.key: eco-force $(ECO_PNR_DIR)/3_route.key
	$(call eco_key,flow/eco/common.tcl flow/eco/finish.tcl,$(ECO_PNR_DIR)/3_route.key)

$(ECO_PNR_DIR)/1_patch.odb: $(ECO_PNR_DIR)/1_patch.key
	$(call eco_stage,patch)

$(ECO_PNR_DIR)/2_repair.odb: $(ECO_PNR_DIR)/2_repair.key | $(ECO_PNR_DIR)/1_patch.odb
	$(foreach mode,$(REPAIR_MODES),$(call eco_stage,repair,REPAIR_MODE=$(mode),_$(mode));)

$(ECO_PNR_DIR)/3_route.odb: $(ECO_PNR_DIR)/3_route.key | $(ECO_PNR_DIR)/2_repair.odb
	$(call eco_stage,route)

$(ECO_PNR_DIR)/4_finish.odb: $(ECO_PNR_DIR)/4_finish.key | $(ECO_PNR_DIR)/3_route.odb
	$(call eco_stage,finish)
endif

$(ECO_PNR_DIR)/final.def: $(ECO_PNR_DIR)/4_finish.odb
	test -f $@

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.def flow/stream_gds.py
	$(KLAYOUT) -zz -r flow/stream_gds.py \
	  -rd def_file=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(ECO_LEFS)" \
	  -rd gds="$(STDCELL_GDS) $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)" \
	  > $(ECO_PNR_DIR)/gds.log 2>&1 || { tail -20 $(ECO_PNR_DIR)/gds.log; rm -f $@; exit 1; }

$(ECO_PNR_DIR)/final.png: $(ECO_PNR_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(ECO_PNR_DIR)/final_picture.log 2>&1 || { tail -20 $(ECO_PNR_DIR)/final_picture.log; rm -f $@; exit 1; }

eco-pnr: $(ECO_PNR_DIR)/4_finish.odb

eco-final: $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.gds

# OWN CHECKS ON THE ECO LAYOUT
# The checks of the release take the ECO's database, DEF, netlist and chain
# file through their variables, so that none of them starts a layout stage
# of the release flow.
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_CHECK_STAGE := $(ECO)_finish
ECO_FINAL_NETLIST := $(ECO_CHECK_DIR)/$(ECO_CHECK_STAGE).v
ECO_CHECK_VARS = CHECK_ODB=$(ECO_PNR_DIR)/4_finish.odb CHECK_STAGE=$(ECO_CHECK_STAGE) CHECK_DIR=$(ECO_CHECK_DIR) \
  SCAN_CHAINS=$(ECO_PNR_DIR)/scan_chains.txt CLOCK_DB=$(ECO_PNR_DIR)/4_finish.odb CLOCK_STAGE=$(ECO_CHECK_STAGE) \
  CLOCK_DIR=$(ECO_DIR)/cts FLOORPLAN_DEF=$(ECO_PNR_DIR)/final.def FLOORPLAN_CHAINS=$(ECO_PNR_DIR)/scan_chains.txt \
  RESET_X_SOURCES="$(ECO_RTL_SOURCES)" RESET_X_NETLIST=$(ECO_FINAL_NETLIST)
ECO_OWN := check-netlist checks check-occ-pulses-sdf check-scan-en clock-report check-floorplan eco-equiv-final

# A metal-only ECO also checks the spares that it leaves, and lists the
# masks that differ from the start layout.
ifeq ($(ECO_MODE),metal)
ECO_SPARES_USED := $(ECO_PNR_DIR)/spares_used.txt
ECO_MASK_LIST := $(ECO_CHECK_DIR)/mask_list.rst
ECO_CHECK_VARS += SPARES_USED=$(ECO_SPARES_USED) MASK_NEW=$(ECO_PNR_DIR)/final.gds MASK_LIST=$(ECO_MASK_LIST)
ECO_OWN += eco-spares-used check-spares mask-list
endif

.PHONY: eco-spares-used eco-cell-accounting
eco-spares-used: $(ECO_PNR_DIR)/plan.tsv
	awk -F'\t' '$$1 == "spare" { print $$2 }' $< > $(ECO_SPARES_USED)
	test -s $(ECO_SPARES_USED)

# Cell accounting of the ECO's final netlist with the spares used and left
# in each cluster, reported against the bounds of the release flow.
eco-cell-accounting: $(ECO_PNR_DIR)/final.def
	$(MAKE) --no-print-directory cell-accounting CELL_NETLIST=$(ECO_PNR_DIR)/final.v CELL_DEF=$(ECO_PNR_DIR)/final.def \
	  CELL_REPORT=$(ECO_PNR_DIR)/cell_accounting.rst CELL_BOUNDS=

.PHONY: eco-signoff-own eco-equiv-final

# The routed netlist of the ECO against the patched RTL
eco-equiv-final: SYN_DIR := $(ECO_SYN_DIR)
eco-equiv-final: RTL_SOURCES = $(ECO_RTL_SOURCES)
eco-equiv-final: EQ_NETLIST := $(ECO_FINAL_NETLIST)
eco-equiv-final: EQ_REMOVED_PORTS := scan_out
eco-equiv-final: EQ_DIR := $(ECO_DIR)/eq_final
eco-equiv-final: $(ECO_SYN_DIR)/$(TOP).v
	$(MAKE) --no-print-directory check-netlist $(ECO_CHECK_VARS)
	$(tool_equiv)

eco-signoff-own:
	@passed=0; failed=0; \
	for goal in $(ECO_OWN); do \
	  if $(MAKE) --no-print-directory $$goal $(ECO_CHECK_VARS); then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "MISS $$goal"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "own checks of $(ECO): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The paired proof must report a register whose cone changed beyond the
# patch: one gate of the transmit path is changed in a copy of the new netlist.
ECO_PROOF_BAD_DIR := $(ECO_PNR_DIR)/proof_bad
.PHONY: eco-proof-bad
eco-proof-bad: $(ECO_PNR_DIR)/plan.tsv
	rm -rf $(ECO_PROOF_BAD_DIR) && mkdir -p $(ECO_PROOF_BAD_DIR)/in
	$(ECO_PATCH) mutate --netlist $(ECO_PROOF_DIR)/new_unscanned.v --out $(ECO_PROOF_BAD_DIR)/new_changed.v --unit u_tx.
	$(ECO_PATCH) cut --new $(ECO_PROOF_BAD_DIR)/new_changed.v --old $(ECO_PROOF_DIR)/start_unscanned.v \
	  $(foreach lef,$(ECO_LEFS),--lef $(lef)) --out-new $(ECO_PROOF_BAD_DIR)/in/new.v --out-old $(ECO_PROOF_BAD_DIR)/in/old.v \
	  --registers $(ECO_PROOF_BAD_DIR)/registers.json
	$(call tool_eco_proof,$(ECO_PROOF_BAD_DIR))
	$(ECO_PATCH) points --points $(ECO_PROOF_BAD_DIR)/points.tsv --expect-others \
	  $(foreach name,$(shell $(ECO_PATCH) points --points $(ECO_PROOF_DIR)/points.tsv 2>/dev/null | sed -n 's/^eco_patch: point \([^ ]*\) .*/\1/p'),--expected '$(name)')

# The mapping onto spares must stop where the change is not metal-only: with
# the spares searched within 50 um only, and with the change's unit named
# wrongly, each run must end on its message and write no plan.
ECO_SPARES = $(PYTHON) scripts/eco_spares.py --new $(ECO_PROOF_DIR)/new_unscanned.v \
  --old $(ECO_PROOF_DIR)/start_unscanned.v --old-def $(PNR_DIR)/final.def $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
  $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) --registers $(ECO_PROOF_DIR)/registers.json \
  --points $(ECO_PROOF_DIR)/points.tsv --hold scan_en=0 --hold test_mode=0 --prefix $(ECO)
ECO_SPARES_BAD_DIR := $(ECO_PNR_DIR)/spares_bad
.PHONY: eco-spares-bad
eco-spares-bad: $(ECO_PNR_DIR)/plan.tsv
	rm -rf $(ECO_SPARES_BAD_DIR) && mkdir -p $(ECO_SPARES_BAD_DIR)
	@for case in near:'--radius-um 50':'the ECO is not metal-only' unit:'--radius-um 500 --unit u_regs':'lies outside u_regs'; do \
	  name=$${case%%:*}; rest=$${case#*:}; options=$${rest%%:*}; expect=$${rest#*:}; \
	  $(ECO_SPARES) --unit $(ECO_UNIT) $$options --plan $(ECO_SPARES_BAD_DIR)/$$name.tsv \
	    --derivation $(ECO_SPARES_BAD_DIR)/$$name.txt > $(ECO_SPARES_BAD_DIR)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$$expect" $(ECO_SPARES_BAD_DIR)/$$name.log && ! [ -e $(ECO_SPARES_BAD_DIR)/$$name.tsv ]; then \
	    echo "eco spares: the $$name case stopped: $$(tail -1 $(ECO_SPARES_BAD_DIR)/$$name.log)"; \
	  else \
	    tail -5 $(ECO_SPARES_BAD_DIR)/$$name.log; echo "eco spares: the $$name case did not stop on '$$expect'"; exit 1; \
	  fi; \
	done

# PICTURE OF THE PATCH
# The region of the new cells, or of the used spares and the registers that
# they feed, with each of them outlined, scaled down and reduced to 32
# colours (ImageMagick) for the run record.
.PHONY: eco-picture
ifeq ($(ECO_MODE),metal)
ECO_PICTURE_CELLS := PICTURE_CELLS=$(ECO_PNR_DIR)/picture_cells.txt
else
ECO_PICTURE_CELLS :=
endif
eco-picture: $(ECO_PNR_DIR)/final.def flow/eco/picture.tcl
	awk -F'\t' '$$1 == "spare" || $$1 == "reconnect" { print $$2 }' $(ECO_PNR_DIR)/plan.tsv > $(ECO_PNR_DIR)/picture_cells.txt
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PICTURE_DEF=$< PICTURE_START=$(ECO_PNR_DIR)/start_instances.txt $(ECO_PICTURE_CELLS) \
	  PICTURE_PNG=$(ECO_PNR_DIR)/final.png PICTURE_ZOOM_PNG=$(ECO_PNR_DIR)/patch.png PICTURE_MARKS=$(ECO_PNR_DIR)/patch_marks.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/eco/picture.tcl > $(ECO_PNR_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_PNR_DIR)/picture.log; exit 1; }
	convert $(ECO_PNR_DIR)/patch.png -fill none -stroke '#ff00ff' -strokewidth 4 \
	  -draw "$$(tr '\n' ' ' < $(ECO_PNR_DIR)/patch_marks.txt)" -resize 800x -colors 32 -strip PNG8:runs/img/$(ECO)_patch.png

else
ECO_TARGETS := eco-tree eco-synth eco-signoff-quick eco-proof eco-pnr eco-final eco-signoff-own eco-equiv-final eco-proof-bad eco-picture
.PHONY: $(ECO_TARGETS)
$(ECO_TARGETS):
	@echo "$@: name the change with ECO=NAME (patches in eco/NAME)"; exit 1
endif

# BAD INPUT OF THE METAL-ONLY CHECK
# A copy of the finished database in which the delay cells of the 50 worst
# hold paths of each path group are plain buffers
# (tests/cases/metal_check_short_hold.tcl), with those nets as the plan's
# touched nets. The check before routing must
# refuse it in the func mode on its hold slack. It needs no change in eco/.
METAL_CHECK_BAD_DIR := $(BUILD)/checks/metal_check_bad
metal_check_bad_env = ECO_OUT=$(METAL_CHECK_BAD_DIR) PNR_SDC=$(PNR_SDC) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
  PNR_THREADS=$(PNR_THREADS) SDC_GRADE=$(LAYOUT_GRADE)

.PHONY: eco-metal-check-bad
eco-metal-check-bad:
	@test -f $(PNR_DIR)/12_finish.odb || { echo "no layout database $(PNR_DIR)/12_finish.odb"; exit 1; }
	rm -rf $(METAL_CHECK_BAD_DIR) && mkdir -p $(METAL_CHECK_BAD_DIR)
	$(metal_check_bad_env) SHORT_ODB=$(PNR_DIR)/12_finish.odb SHORT_DIR=$(METAL_CHECK_BAD_DIR) \
	  $(PNR) tests/cases/metal_check_short_hold.tcl > $(METAL_CHECK_BAD_DIR)/copy.log 2>&1 \
	  || { tail -20 $(METAL_CHECK_BAD_DIR)/copy.log; exit 1; }
	@grep '^short_hold: ' $(METAL_CHECK_BAD_DIR)/copy.log
	@log=$(METAL_CHECK_BAD_DIR)/metal_check_func.log; \
	$(metal_check_bad_env) CHECK_MODE=func $(PNR) flow/eco/metal_check.tcl > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^eco check func: setup .* ns, hold -[0-9.]* ns, ' $$log \
	  && grep -q 'eco check func: the patched design breaks a limit or a slack before routing' $$log; then \
	  echo "metal check: the weakened hold path was refused: $$(grep '^eco check func: setup' $$log)"; \
	else \
	  tail -20 $$log; echo "metal check: the weakened hold path was not refused on its hold slack (exit code $$status)"; exit 1; \
	fi

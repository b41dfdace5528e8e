# FUNCTIONAL ECO 1 (RELEASE 1.1)
# The release 1.0 sources stay as they are. The change is a set of patches in
# eco/eco1 that are applied to a copy of the tree in build/, and the copy is
# synthesized by the project's own synthesis script. Patches are applied with
# no fuzz, and any reject fails the target.
ECO := eco1
ECO_DIR := $(BUILD)/$(ECO)
ECO_TREE := $(ECO_DIR)/tree
ECO_TREE_DIRS := rtl tb model tests
ECO_PATCHES := $(wildcard eco/$(ECO)/rtl.patch eco/$(ECO)/model.patch eco/$(ECO)/tb.patch)
ECO_TREE_SOURCES := $(foreach dir,$(ECO_TREE_DIRS),$(shell git ls-files $(dir) 2>/dev/null || find $(dir) -type f))
ECO_SYN_DIR := $(ECO_DIR)/syn
ECO_CONFIG := signoff/ilama_dpd_eco1.toml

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

$(ECO_SYN_DIR)/$(TOP).v: $(ECO_TREE)/.stamp $(SDC_FILE) tools/synth.tcl
	$(MAKE) --no-print-directory synth SYN_DIR=$(ECO_SYN_DIR) RTL_SOURCES="$(ECO_RTL_SOURCES)"

# The sign-off groups of the ECO configuration that CI runs on the copy
ECO_SIGNOFF_QUICK_OUT := $(BUILD)/signoff/eco1_quick
eco-signoff-quick: $(ECO_TREE)/.stamp
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(ECO_SIGNOFF_QUICK_OUT)

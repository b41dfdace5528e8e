# BAD COPIES OF ECO 1
# Each copy is the patched tree with one more RTL patch. The mask_fail run must fail on
# it, and with the message of the check that is meant to catch that fault.
ECO_BAD_RUN := +test=mask_fail
ECO_BAD_COPIES := not_sticky clear_wins
ECO_BAD_DIR := $(ECO_DIR)/bad
ECO_BAD_MESSAGE_not_sticky := an unflagged monitor run cleared MASK_FAIL
ECO_BAD_MESSAGE_clear_wins := a clear at the set's edge won
ECO_BAD_TARGETS := $(addprefix eco-bench-bad-,$(ECO_BAD_COPIES))

.PHONY: eco-bench-bad eco-bench-good $(ECO_BAD_TARGETS)

eco-bench-bad: eco-bench-good $(ECO_BAD_TARGETS)

# The same run on the good copy, where it passes
eco-bench-good: $(ECO_TREE)/.stamp
	$(call tool_tree_sim,$(ECO_TREE),$(ECO_BAD_RUN)) > $(ECO_DIR)/mask_fail.log 2>&1; status=$$?; \
	  grep -E 'CHECK FAILED|BENCH|MASK_FAIL was' $(ECO_DIR)/mask_fail.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(ECO_DIR)/mask_fail.log

$(ECO_BAD_TARGETS): eco-bench-bad-%: $(ECO_PATCHES) eco/$(ECO)/bad/%.patch $(ECO_TREE_SOURCES)
	$(call eco_make_tree,$(ECO_BAD_DIR)/$*,$(ECO_PATCHES) eco/$(ECO)/bad/$*.patch)
	$(call tool_tree_sim,$(ECO_BAD_DIR)/$*,$(ECO_BAD_RUN)) > $(ECO_BAD_DIR)/$*.log 2>&1; status=$$?; \
	  grep -E 'CHECK FAILED|BENCH' $(ECO_BAD_DIR)/$*.log; \
	  if test $$status -eq 0 || grep -q '^BENCH PASS' $(ECO_BAD_DIR)/$*.log; then \
	    echo "bad copy $*: the run passed"; exit 1; \
	  fi; \
	  if ! grep -qF "CHECK FAILED: $(ECO_BAD_MESSAGE_$*)" $(ECO_BAD_DIR)/$*.log; then \
	    echo "bad copy $*: failed, but not with \"$(ECO_BAD_MESSAGE_$*)\""; exit 1; \
	  fi; \
	  echo "bad copy $*: caught by \"$(ECO_BAD_MESSAGE_$*)\""

# SYNTHESIS, SIMULATION AND EQUIVALENCE COMMANDS

KIT_REFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,$(SRAM_MASTERS),$(KIT_REFS)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
LIB_FLAGS := $(foreach lib,$(SLOW_LIBS),--lib $(lib))
DEFINE_FLAGS := $(foreach define,$(DESIGN_DEFINES),-D $(define))

SYNTH_THREADS ?= 8
PNR_THREADS ?= 4
SIM_SEED ?= 1
SIM_ARGS ?=

# Elaboration with the kit's cells and macros
define tool_elab
	gatesyn elab --top $(TOP) $(LIB_FLAGS) $(DEFINE_FLAGS) -o $(SYN_DIR)/elab.sv $(RTL_SOURCES)
endef

# Lint of the RTL under the hand-written rules
# The kit's cell models use primitives that the linter does not build, so only the ports of the cells in the RTL are taken.
LINT_MODELS := $(SRAM_VERILOG)
LINT_TOP ?= $(TOP)
LINT_EXTRA_SOURCES ?=

define tool_lint
	awk '/^module (sg13g2_mux2_2|sg13g2_slgcp_1) /{keep=1; print; next} keep && /^[ \t]*(input|output)/{print} keep && /endmodule/{print; keep=0}' \
	  $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $(SYN_DIR)/lint_cells.v
	gatesyn lint --top $(LINT_TOP) --rules chip --empty-blackboxes $(DEFINE_FLAGS) --ours $(SYN_DIR)/lint_cells.v \
	  $(foreach model,$(LINT_MODELS),--ours $(model)) $(RTL_SOURCES) $(LINT_EXTRA_SOURCES)
endef

# Synthesis
define tool_synth
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DEFINES='$(DESIGN_DEFINES)' SRAM_MASTERS='$(SRAM_MASTERS)' gatesyn tools/synth.tcl $(SYN_DIR) $(SDC_FILE) $(RTL_SOURCES) > $(SYN_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|Warning' $(SYN_DIR)/synth.log || true
endef

# Place and route: one stage script a call, read by flow/stages.mk
PNR = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit

# Top-level testbench, on the design's own sources and SRAM models
SIM_SOURCES = $(RTL_SOURCES) tb/kit_cells_sim.sv $(SRAM_VERILOG) tb/ilama_dpd_tb_pkg.sv tb/ilama_dpd_tb.sv

define tool_sim
	poppy sim $(DEFINE_FLAGS) $(SIM_SOURCES) --top $(TB_TOP) --seed $(SIM_SEED) $(SIM_ARGS)
endef

# Top-level testbench of a patched copy of the tree, run inside the copy because the
# file list names its sources from the tree's root. Arguments: the copy, the plusargs.
SIM_THREADS ?= 4
tool_tree_sim = (cd $(1) && poppy sim -f tb/bench.f --top $(TB_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(2))

# Equivalence of a netlist and the RTL
# The checker refuses paths through symbolic links and inputs in its working folder,
# so the job runs in the real folder with its inputs one level below. Scan outputs
# that the layout rewires are taken off both designs (EQ_REMOVED_PORTS).
EQ_NETLIST ?= $(SYN_DIR)/$(TOP).v
EQ_REMOVED_PORTS ?=

define tool_equiv
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(LIB_FLAGS) $(DEFINE_FLAGS) $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL_SOURCES)
	$(if $(EQ_REMOVED_PORTS),$(PYTHON) scripts/strip_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/$(TOP).v $(EQ_REMOVED_PORTS),cp $(EQ_NETLIST) $(EQ_DIR)/in/$(TOP).v)
	cp -r $(SYN_DIR)/stages $(SYN_DIR)/hints $(EQ_DIR)/in/
	sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|" tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml
endef

# PROJECT CHECKS: NETLISTS OF STAGES AND GATE-LEVEL SIMULATION
# A check passes the testbench top as the first argument and appends sources
# and plusargs. RTL and netlists run from X, netlists on the kit's cell models
# without their specify blocks. An SDF run keeps the blocks and annotates the
# instance dut with the file's min or max values.
CHECK_THREADS ?= 4
CHECK_SEED ?= 1

tool_stage_netlist = STAGE_ODB=$(1) STAGE_NETLIST=$(2) laypnr -no_init -no_splash -threads $(CHECK_THREADS) -exit \
  scripts/stage_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
tool_check_sim = poppy sim -nospecify $(DEFINE_FLAGS) --threads $(CHECK_THREADS) --seed $(CHECK_SEED) --top $(1)
tool_sdf_sim = poppy sim --threads $(CHECK_THREADS) --seed $(CHECK_SEED) --top $(1) -sdf $(3):$(1).dut=$(2)
tool_stage_sdf = SDF_ODB=$(1) SDF_CORNER=$(2) SDF_FILE=$(3) laypnr -no_init -no_splash -threads $(CHECK_THREADS) -exit \
  scripts/occ_pulses_sdf.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

# TRAINER UNIT BENCH
LMS_BENCH_JOBS ?= 8
LMS_BENCH_ARGS ?=

define tool_lms_bench
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --binary --top-module dpd_lms_tb -j $(LMS_BENCH_JOBS) \
	  tb/kit_cells_sim.sv rtl/dpd_clkgate.sv rtl/dpd_lms.sv tb/dpd_lms_tb.sv -Mdir $(LMS_BENCH_DIR)/obj > $(LMS_BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(LMS_BENCH_DIR)/build.log; exit 1; }
	$(LMS_BENCH_DIR)/obj/Vdpd_lms_tb $(LMS_BENCH_ARGS) > $(LMS_BENCH_DIR)/run.log 2>&1; status=$$?; \
	  grep -E 'FIGURE|BENCH|MISMATCH' $(LMS_BENCH_DIR)/run.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(LMS_BENCH_DIR)/run.log
endef

# REGISTER ACCESS UNIT BENCH
# Arguments: the tree that holds the sources, the folder of the run's log.
ACCESS_BENCH_SOURCES := tb/kit_cells_sim.sv rtl/dpd_sync.sv rtl/dpd_clkgate.sv rtl/dpd_ahb.sv rtl/dpd_regs.sv tb/dpd_access_tb.sv
tool_access_bench = (cd $(1) && poppy sim --timescale 1ns/1ps --top dpd_access_tb --seed $(SIM_SEED) $(ACCESS_BENCH_SOURCES)) \
  > $(2)/run.log 2>&1

# RESET BENCH AT THE BLOCK'S PORTS
# Argument: the folder of the run's log.
RESETS_BENCH_SOURCES = $(RTL_SOURCES) tb/kit_cells_sim.sv $(SRAM_MODELS) tb/ilama_dpd_tb_pkg.sv tb/ilama_dpd_resets_tb.sv
tool_resets_bench = poppy sim $(DEFINE_FLAGS) --threads $(SIM_THREADS) --top ilama_dpd_resets_tb --seed $(SIM_SEED) \
  $(RESETS_BENCH_SOURCES) > $(1)/run.log 2>&1

# HAND-OFF VIEWS
# One layout session for each view, with the view and its corner and mode
# named in the environment by flow/views.mk. The log is kept beside the views.
tool_view = laypnr -no_init -no_splash -threads $(VIEW_THREADS) -exit flow/views.tcl > $(1) 2>&1 \
  || { tail -20 $(1); exit 1; }

# Read-back of the timing views: one layout session for each mode and corner
tool_view_readback = laypnr -no_init -no_splash -threads $(VIEW_THREADS) -exit flow/views_readback.tcl > $(1) 2>&1 \
  || { tail -20 $(1); exit 1; }

# ECO: NEXT-STATE PROOF OF THE REGISTER PAIRS
# The new netlist and the database's, both with the registers that the other
# lacks cut to ports (in/new.v and in/old.v of the folder given first),
# compared register by register with scan_en held low. The reader
# (eqcheck/proof_report.py) turns the report into the project's proof points
# file, points.tsv in the same folder: the result, equal or differs, and each
# differing register with its pin. It alone reads the tool's verdicts, exit
# codes, reasons and point lines, and it fails on a missing report, a field
# or point that it cannot read, an undecided point and any other end of the
# proof, leaving no points file. Exit 2 with a list of points that differ is
# the expected answer of a functional change.
# The job template and the reader are inputs of the proof, so the ECO stages
# key on them too.
TOOL_ECO_PROOF_FILES := tools/eqcheck/eco_pairs.yaml tools/eqcheck/proof_report.py scripts/eco_netlist.py
TOOL_PROOF_READER := $(PYTHON) $(CURDIR)/tools/eqcheck/proof_report.py

define tool_eco_proof
	sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|" tools/eqcheck/eco_pairs.yaml > $(1)/job.yaml
	rm -f $(1)/points.tsv $(1)/report.json
	cd $$(realpath $(1)) && { eqcheck --config job.yaml > proof.out 2>&1; echo $$? > exit_status; grep -E 'Verdict' proof.out || true; }
	$(TOOL_PROOF_READER) read --report $(1)/report.json --status $$(cat $(1)/exit_status) --netlist $(1)/in/new.v --out $(1)/points.tsv
endef

# BAD INPUT OF THE PROOF REPORT READER
# A paired proof, in this run, of the synthesized netlist against a copy in
# which one register of u_regs takes another's data input: the reader must
# list that register alone. Then four inputs that it must refuse, each with
# its message and no points file: the report with one point line in a form
# that it does not know, the report with one point left undecided, a missing
# report, and an exit status that is not the report's. It needs only a
# synthesized netlist, so CI runs it.
PROOF_READER_BAD_DIR := $(BUILD)/checks/proof_reader_bad
PROOF_READER_BAD_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)

.PHONY: eco-proof-reader-bad
eco-proof-reader-bad: $(SYN_DIR)/$(TOP).v
	rm -rf $(PROOF_READER_BAD_DIR) && mkdir -p $(PROOF_READER_BAD_DIR)/in
	$(PYTHON) scripts/eco_patch.py rewire --netlist $(SYN_DIR)/$(TOP).v --out $(PROOF_READER_BAD_DIR)/moved.v \
	  --unit u_regs. --record $(PROOF_READER_BAD_DIR)/moved.txt
	$(PYTHON) scripts/eco_patch.py cut --new $(SYN_DIR)/$(TOP).v --old $(PROOF_READER_BAD_DIR)/moved.v \
	  $(foreach lef,$(PROOF_READER_BAD_LEFS),--lef $(lef)) --out-new $(PROOF_READER_BAD_DIR)/in/new.v \
	  --out-old $(PROOF_READER_BAD_DIR)/in/old.v --registers $(PROOF_READER_BAD_DIR)/registers.json
	$(call tool_eco_proof,$(PROOF_READER_BAD_DIR))
	$(PYTHON) scripts/eco_patch.py points --points $(PROOF_READER_BAD_DIR)/points.tsv --exact \
	  --expected "$$(cat $(PROOF_READER_BAD_DIR)/moved.txt)"
	@cd $(PROOF_READER_BAD_DIR) && set -e; \
	for case in point-form undecided; do \
	  $(TOOL_PROOF_READER) spoil --report report.json --case $$case --out $$case.json; done; \
	refused=0; \
	for case in "point-form:point-form.json:2:cannot read the proof's point" \
	            "undecided:undecided.json:2:points undecided" \
	            "missing:absent.json:2:no proof report" \
	            "status:report.json:5:the proof exited 5"; do \
	  name=$${case%%:*}; rest=$${case#*:}; report=$${rest%%:*}; rest=$${rest#*:}; status=$${rest%%:*}; expect=$${rest#*:}; \
	  rm -f $$name.tsv; \
	  if $(TOOL_PROOF_READER) read --report $$report --status $$status --netlist in/new.v --out $$name.tsv > $$name.log 2>&1; then \
	    cat $$name.log; echo "proof reader: the $$name case was read"; \
	  elif grep -q "REFUSED: .*$$expect" $$name.log && ! [ -e $$name.tsv ]; then \
	    echo "proof reader: the $$name case refused: $$(tail -1 $$name.log)"; refused=$$((refused + 1)); \
	  else \
	    cat $$name.log; echo "proof reader: the $$name case failed without the refusal '$$expect'"; \
	  fi; \
	done; \
	echo "proof reader: $$refused of 4 bad inputs refused"; test $$refused -eq 4

# REPLAY OF THE READER ON THE PROOF REPORTS OF ECO 1 AND ECO 2
# Scratch checkouts, under build/replay, of the commits at which the ECOs of
# releases 1.1 and 2.1 are rebuilt run their own ECO stages through the
# paired proof, with their bad inputs, and for ECO 2 through the proof of
# the patched database. The reader then reads every report that those stages
# wrote, its points are compared, point for point, with what the commit's
# own points command printed for the same report, and this tree's
# derivation, run on the commit's inputs and the proof points file, must
# write the commit's plan byte for byte (eqcheck/eco_replay.sh).
ECO_REPLAYS := ec745d2:eco1:eco-proof,eco-proof-bad \
  ce02a43:eco2:eco-proof,eco-proof-bad,eco-spares-bad,build/eco2/pnr/2_check.done

.PHONY: eco-reader-replay
eco-reader-replay:
	PYTHON=$(PYTHON) tools/eqcheck/eco_replay.sh $(CURDIR)/$(BUILD)/replay $(ECO_REPLAYS)

# BAD INPUTS OF THE REPLAY'S COMPARISONS
# Each comparison of the replay (eqcheck/replay_compare.sh) runs on the
# files that the replay left for ECO 1, where it must pass, and then on a
# spoiled copy, where it must fail with its message: the reader's points of
# the proof_bad report with one point dropped, and the re-derived plan.json
# with one byte changed. It needs the checkouts of make eco-reader-replay.
REPLAY_BAD_DIR := $(BUILD)/checks/replay_bad
REPLAY_BAD_PNR := $(BUILD)/replay/ec745d2/build/eco1/pnr
REPLAY_BAD_FILES := proof_bad/old_points.txt proof_bad/new_points.tsv plan.json rederived/plan.json

.PHONY: eco-reader-replay-bad
eco-reader-replay-bad:
	@for file in $(REPLAY_BAD_FILES); do test -f $(REPLAY_BAD_PNR)/$$file \
	  || { echo "eco replay: no $(REPLAY_BAD_PNR)/$$file, make eco-reader-replay writes it"; exit 1; }; done
	rm -rf $(REPLAY_BAD_DIR) && mkdir -p $(REPLAY_BAD_DIR)
	$(PYTHON) tests/cases/replay_spoiled.py drop-point $(REPLAY_BAD_PNR)/proof_bad/new_points.tsv $(REPLAY_BAD_DIR)/new_points.tsv
	$(PYTHON) tests/cases/replay_spoiled.py change-byte $(REPLAY_BAD_PNR)/rederived/plan.json $(REPLAY_BAD_DIR)/plan.json
	@dir=$(REPLAY_BAD_DIR); pnr=$(REPLAY_BAD_PNR); \
	for case in "points|ec745d2 eco1 proof_bad|$$pnr/proof_bad/old_points.txt|$$pnr/proof_bad/new_points.tsv|$$dir/new_points.tsv|the points of $$dir differ from the old reader's" \
	            "plan|ec745d2 eco1 plan.json|$$pnr/plan.json|$$pnr/rederived/plan.json|$$dir/plan.json|ec745d2 eco1 plan.json differs from the plan of the commit's own stage"; do \
	  default_ifs=$$IFS; IFS='|'; set -- $$case; IFS=$$default_ifs; \
	  PYTHON=$(PYTHON) tools/eqcheck/replay_compare.sh $$1 "$$2" $$3 $$4 $$dir/$$1.good.out > $$dir/$$1.good.log 2>&1 \
	    || { cat $$dir/$$1.good.log; echo "eco replay: the $$1 comparison fails on the replay's own files"; exit 1; }; \
	  PYTHON=$(PYTHON) tools/eqcheck/replay_compare.sh $$1 "$$2" $$3 $$5 $$dir/$$1.bad.out > $$dir/$$1.bad.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qxF "eco replay: $$6" $$dir/$$1.bad.log; then \
	    echo "eco replay: the $$1 case was refused: $$(tail -1 $$dir/$$1.bad.log)"; \
	  else \
	    cat $$dir/$$1.bad.log; echo "eco replay: the $$1 case was not refused (exit code $$status)"; exit 1; \
	  fi; \
	done

# TOOL NAMES OUTSIDE THIS FOLDER
# Every file that the repository tracks outside tools/ is searched, by name
# and content, for the names of the four tools, which start each of their
# commands. The bad input adds an untracked file that names one, which the
# search must report.
TOOL_NAMES_PATTERN := gatesyn|laypnr|poppy|eqcheck
TOOL_NAMES_BAD_DIR := $(BUILD)/checks/tool_names_bad

tool_name_search = files="$$(git ls-files | grep -v '^tools/') $(1)"; \
  test -n "$$(git ls-files | grep -v '^tools/')" || { echo "tool names: git lists no files"; exit 2; }; \
  { printf '%s\n' $$files | grep -i -E '$(TOOL_NAMES_PATTERN)' | sed 's/$$/: in the file name/'; \
    grep -I -i -n -E '$(TOOL_NAMES_PATTERN)' $$files; status=$$?; test $$status -le 1 || echo "tool names: search failed ($$status)"; }

.PHONY: check-tool-names check-tool-names-bad
check-tool-names:
	@hits=$$($(call tool_name_search,)); \
	if [ -n "$$hits" ]; then echo "$$hits"; echo "tool names: found outside tools/"; exit 1; fi; \
	echo "tool names: none in the $$(git ls-files | grep -v -c '^tools/') tracked files outside tools/"

check-tool-names-bad:
	@rm -rf $(TOOL_NAMES_BAD_DIR) && mkdir -p $(TOOL_NAMES_BAD_DIR)
	@echo "synthesis runs in poppy" > $(TOOL_NAMES_BAD_DIR)/probe.txt
	@hits=$$($(call tool_name_search,$(TOOL_NAMES_BAD_DIR)/probe.txt)); \
	if echo "$$hits" | grep -q '^$(TOOL_NAMES_BAD_DIR)/probe.txt:1:'; then \
	  echo "$$hits"; echo "tool names: the file that names a tool was reported"; \
	else echo "$$hits"; echo "tool names: the file that names a tool was not reported"; exit 1; fi

# BAD INPUT OF THE EQUIVALENCE JOB
# The job of make equiv runs on a copy of the synthesized netlist with the
# first nand2 of u_ahb changed to nor2, a gate of the transfer state that
# reaches hresp. Only the answer not equivalent (exit 1) is a refusal: no
# answer (exit 2), a refused input, a crash or the time budget fail.
EQUIV_BAD_DIR := $(BUILD)/checks/equiv_bad
EQUIV_BAD_UNIT := u_ahb.

.PHONY: equiv-bad
equiv-bad: $(SYN_DIR)/$(TOP).v
	rm -rf $(EQUIV_BAD_DIR) && mkdir -p $(EQUIV_BAD_DIR)
	$(PYTHON) scripts/eco_patch.py mutate --netlist $(SYN_DIR)/$(TOP).v --out $(EQUIV_BAD_DIR)/changed.v --unit $(EQUIV_BAD_UNIT)
	@$(MAKE) --no-print-directory equiv EQ_NETLIST=$(EQUIV_BAD_DIR)/changed.v EQ_DIR=$(EQUIV_BAD_DIR)/eq \
	  > $(EQUIV_BAD_DIR)/equiv.log 2>&1; status=$$?; log=$(EQUIV_BAD_DIR)/equiv.log; \
	code=$$(sed -n 's/.*\[[^]]*: equiv\] Error \([0-9]*\)$$/\1/p' $$log | tail -1); \
	verdict=$$(grep -o 'Verdict: .*' $$log | tail -1); \
	if [ $$status -ne 0 ] && [ "$$code" = 1 ] && [ "$$verdict" = "Verdict: NOT-EQUIVALENT (exit 1)" ]; then \
	  echo "equivalence: the changed gate case was refused: $$verdict"; \
	else \
	  grep -v 'SV-265' $$log | tail -20; \
	  echo "equivalence: the changed gate case was not refused as not equivalent (exit code $${code:-$$status})"; exit 1; \
	fi

# BAD INPUT OF THE LINT
# A module with one net on two drivers, which the rule set chip must refuse
# at its own file. A module that nothing instantiates is not elaborated, so
# the case is linted as the top, with the RTL read beside it.
LINT_BAD_CASE := tests/cases/lint_two_drivers.sv
LINT_BAD_DIR := $(BUILD)/checks/lint_bad

.PHONY: lint-bad
lint-bad:
	rm -rf $(LINT_BAD_DIR) && mkdir -p $(LINT_BAD_DIR)
	@$(MAKE) --no-print-directory lint LINT_TOP=lint_two_drivers LINT_EXTRA_SOURCES=$(LINT_BAD_CASE) \
	  > $(LINT_BAD_DIR)/lint.log 2>&1; status=$$?; log=$(LINT_BAD_DIR)/lint.log; \
	code=$$(sed -n 's/.*\[[^]]*: lint\] Error \([0-9]*\)$$/\1/p' $$log | tail -1); \
	line=$$(grep -E '^ERROR: \[SV-233\] $(LINT_BAD_CASE):[0-9]+: both has more than one driver$$' $$log); \
	if [ $$status -ne 0 ] && [ "$$code" = 1 ] && [ -n "$$line" ]; then \
	  echo "lint: the two drivers case was refused: $$line"; \
	else \
	  tail -20 $$log; echo "lint: the two drivers case was not refused at $(LINT_BAD_CASE) (exit code $${code:-$$status})"; exit 1; \
	fi

# BAD INPUT OF THE TRAINER BENCH
# The bench runs on a copy of its vectors with one word of the frac case's
# reference buffer complemented. It must fail with mismatches of that case
# alone.
LMS_BAD_DIR := $(BUILD)/checks/bench_lms_bad
LMS_BAD_DATA := frac
LMS_BAD_WORD := 100

.PHONY: bench-lms-bad
bench-lms-bad:
	rm -rf $(LMS_BAD_DIR) && mkdir -p $(LMS_BAD_DIR)
	$(PYTHON) tests/cases/bench_ref_word.py tests/cases $(LMS_BAD_DIR)/cases --data $(LMS_BAD_DATA) --word $(LMS_BAD_WORD)
	@$(MAKE) --no-print-directory bench-lms LMS_BENCH_DIR=$(LMS_BAD_DIR) LMS_BENCH_ARGS=+cases=$(LMS_BAD_DIR)/cases \
	  > $(LMS_BAD_DIR)/bench.log 2>&1; status=$$?; run=$(LMS_BAD_DIR)/run.log; \
	line=$$(grep -m 1 '^MISMATCH case=$(LMS_BAD_DATA) ' $$run); \
	if [ $$status -ne 0 ] && grep -q '^BENCH FAIL: [0-9]* mismatches$$' $$run && [ -n "$$line" ] \
	  && ! grep '^MISMATCH ' $$run | grep -qv '^MISMATCH case=$(LMS_BAD_DATA) '; then \
	  echo "trainer bench: the $(LMS_BAD_DATA) reference word case was refused: $$line"; \
	else \
	  tail -20 $$run 2>/dev/null || tail -20 $(LMS_BAD_DIR)/bench.log; \
	  echo "trainer bench: the $(LMS_BAD_DATA) reference word case was not refused (exit code $$status)"; exit 1; \
	fi

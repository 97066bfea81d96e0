# ===========================================================================
# history.mk: revision A's RTL of release 2.0 side by side with 5.0
# ===========================================================================

# Finding G6 of the design review: release 3.0 gave the input stage a clock
# gate of its own and took smp_valid out of pipe_busy. Revision A's RTL of
# release 2.0 and of release 5.0, both read from the repository's history
# (no patch, no DTU_SRAM_2K), run the same stimulus in two simulations, with the port tracer, the driver and the
# compare of the side-by-side check of tests/derivative.mk (SIDE_DRIVER,
# SIDE_TRACE, SIDE_COMPARE, SIDE_SEEDS, SIDE_CLOCKS, included before this
# file). Both RTLs take the present model and the released bench. Release
# 5.0 is the last RTL whose COMMAND writes take release 2.0's wait states:
# the handshake of release 6.0 raises its request one hclk edge later, so
# every bus transfer after the first COMMAND moves and the present RTL can
# no longer be compared edge for edge.

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# Release 2.0 (tag release-2.0, which a clone may lack)
HISTORY_COMMIT  ?= 7c0faed
# Release 5.0 (tag release-5.0)
HISTORY_NEW_COMMIT ?= 83b12ea
# The git command that reads the history; the selftest points it elsewhere
HISTORY_GIT     ?= git
HISTORY_DIR     := build/history
HISTORY_SRC     := $(HISTORY_DIR)/src
HISTORY_NEW_SRC := $(HISTORY_DIR)/new_src
HISTORY_SIDE    := $(HISTORY_DIR)/side
HISTORY_SELF    := $(HISTORY_DIR)/selftest
HISTORY_MODEL   := model/dtu_ref_pkg.sv
HISTORY_TB      := tb/dtu_tb.sv
HISTORY_RUNS    := $(patsubst +test=%,%,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"])'))
HISTORY_NAMES    = $(HISTORY_RUNS) $(addprefix driver_,$(SIDE_SEEDS))
# At most four simulations at a time
HISTORY_JOBS    := 4
# Both RTLs read the same 1 KB SRAMs, so the out_data of words read in test
# mode is compared too (the compare leaves it out only for the two
# organizations of revision B and dtu-2k)
HISTORY_COMPARE := $(SIDE_COMPARE) --strict

.PHONY: bench-history-side bench-history-side-selftest

# Release 2.0's rtl/ and design.json from commit $(1) into folder $(2).
# Without a repository, or without the commit (unknown hash, or a shallow
# clone that stops after it), the recipe stops with a message and status 1
# before it touches any folder; it never skips the comparison.
#
# The file list is that of the commit's own design.json, the list that
# release 2.0's sign-off read: the present design.json describes the present
# RTL and may name files that the old commit lacks. Every file that it lists
# must be in the commit. The list is also held against the present
# design.json, and the recipe says whether the two are equal.
# $(1): commit, $(2): folder; files.txt holds the sources in order
history_src = \
    $(HISTORY_GIT) rev-parse --git-dir > /dev/null 2>&1 || { \
        echo "history: no git repository, so the RTL of commit $(1) cannot be read; nothing was compared"; exit 1; }; \
    commit=$$($(HISTORY_GIT) rev-parse --verify --quiet '$(1)^{commit}') || { \
        if [ "$$($(HISTORY_GIT) rev-parse --is-shallow-repository)" = true ]; \
        then where="shallow clone; git fetch --unshallow reads it"; else where="unknown hash"; fi; \
        echo "history: commit $(1) is not in the repository's history ($$where), so its RTL cannot be read; nothing was compared"; \
        exit 1; }; \
    rm -rf $(2) && mkdir -p $(2) && \
    { $(HISTORY_GIT) archive $$commit rtl design.json | tar -x -C $(2); } || { \
        echo "history: cannot read rtl/ and design.json of commit $$commit"; exit 1; }; \
    python3 -c 'import json, os, sys; folder, commit = sys.argv[1:3]; \
        files = json.load(open(folder + "/design.json"))["files"]; \
        missing = [f for f in files if not os.path.isfile(os.path.join(folder, f))]; \
        missing and sys.exit(f"history: commit {commit} lacks {missing} of its design.json"); \
        present = json.load(open("design.json"))["files"]; \
        print(f"history: commit {commit}, {len(files)} files of its design.json, " \
              + ("the same list as design.json" if files == present else "a list other than design.json")); \
        open(folder + "/files.txt", "w").write("".join(os.path.join(folder, f) + "\n" for f in files))' \
        $(2) $$commit || exit 1

# One simulation. A bench run must end cleanly with BENCH PASS as its last
# bench line, a driver run cleanly; the first line of $(5)/$(1).$(2).done
# says which.
# $(1): run name (a bench run, or driver_SEED), $(2): old or new,
# $(3): design sources, $(4): further options, $(5): folder
history_sim = mkdir -p $(5) && \
    $(call SIM_CELLS,$(if $(filter driver_%,$(1)),dtu_side_tb,dtu_tb)) $(4) $(SRAM_MODEL) $(3) $(CELL_MODELS) \
        $(if $(filter driver_%,$(1)),$(SIDE_DRIVER),$(HISTORY_MODEL) $(HISTORY_TB)) $(SIDE_TRACE) \
        $(if $(filter driver_%,$(1)),+seed=$(patsubst driver_%,%,$(1)) +clocks=$(SIDE_CLOCKS),+test=$(1)) \
        +trace=$(5)/$(1).$(2).trace > $(5)/$(1).$(2).log 2>&1 && \
    $(if $(filter driver_%,$(1)), \
        echo "clean exit" > $(5)/$(1).$(2).done, \
        [ "$$(grep '^BENCH' $(5)/$(1).$(2).log | tail -1)" = "BENCH PASS" ] && echo "BENCH PASS" > $(5)/$(1).$(2).done) || \
    { echo "side $(1): the run on the $(if $(filter old,$(2)),release 2.0,release 5.0) RTL failed ($$(grep '^BENCH' $(5)/$(1).$(2).log | tail -1)), see $(5)/$(1).$(2).log"; false; }

HISTORY_OLD_RTL = $$(cat $(1)/files.txt)

# The compare takes release 2.0's trace as its reference: where it names
# revision B it means release 2.0, and dtu-2k release 5.0.
# $(1): run name, $(2): folder
history_compare = $(HISTORY_COMPARE) $(2)/$(1).old.trace $(2)/$(1).new.trace --name $(1)

# ---------------------------------------------------------------------------
# Side by side
# ---------------------------------------------------------------------------

$(HISTORY_SIDE)/%.old.done:
	@$(call history_sim,$*,old,$(call HISTORY_OLD_RTL,$(HISTORY_SRC)),,$(HISTORY_SIDE))

$(HISTORY_SIDE)/%.new.done:
	@$(call history_sim,$*,new,$(call HISTORY_OLD_RTL,$(HISTORY_NEW_SRC)),,$(HISTORY_SIDE))

# The compare's status goes into the file, so that each run is listed.
# The done files are kept for the list of runs after make is through.
.PRECIOUS: $(HISTORY_SIDE)/%.old.done $(HISTORY_SIDE)/%.new.done $(HISTORY_SIDE)/%.result

$(HISTORY_SIDE)/%.result: $(HISTORY_SIDE)/%.old.done $(HISTORY_SIDE)/%.new.done
	@$(call history_compare,$*,$(HISTORY_SIDE)) > $(HISTORY_SIDE)/$*.compare.txt 2>&1; echo $$? > $@

# Each bench run of design.json on the released bench, and the driver with
# each seed of SIDE_SEEDS, on both RTLs, then each compare
bench-history-side:
	@$(call history_src,$(HISTORY_COMMIT),$(HISTORY_SRC))
	@$(call history_src,$(HISTORY_NEW_COMMIT),$(HISTORY_NEW_SRC))
	@rm -rf $(HISTORY_SIDE) && mkdir -p $(HISTORY_SIDE)
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(HISTORY_JOBS) \
	    $(foreach name,$(HISTORY_NAMES),$(HISTORY_SIDE)/$(name).result) || status=1; \
	for name in $(HISTORY_NAMES); do \
	    old=$$(head -1 $(HISTORY_SIDE)/$$name.old.done 2>/dev/null); \
	    new=$$(head -1 $(HISTORY_SIDE)/$$name.new.done 2>/dev/null); \
	    echo "side $$name: release 2.0 $${old:-FAILED}, release 5.0 $${new:-FAILED}"; \
	    if [ -f $(HISTORY_SIDE)/$$name.result ]; then \
	        cat $(HISTORY_SIDE)/$$name.compare.txt; \
	        [ "$$(cat $(HISTORY_SIDE)/$$name.result)" = 0 ] || status=1; \
	    else echo "side $$name: not compared"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "release 2.0 side by side: pass"; else echo "release 2.0 side by side: FAIL"; fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Selftest
# ---------------------------------------------------------------------------

# The target itself must stop with its message where the history is absent:
# an unknown commit, no repository (GIT_DIR names no folder), and a shallow
# clone of one commit. No simulation may run in these cases, and none of
# them touches build/history/src or build/history/side. Then the workload
# run, with release 5.0's trace showing out_* one clk late
# (DTU_TRACE_LATE), must fail the compare on out_valid. Last, the case that
# the design review proposes for G6: release 5.0's RTL with pipe_busy taken
# without rd_valid must fail the idle run's bench and its compare on
# out_valid.
HISTORY_UNKNOWN := 0123456789abcdef0123456789abcdef01234567
HISTORY_MUTANT  := $(HISTORY_SELF)/no_rd_valid
HISTORY_SHALLOW := is not in the repository's history (shallow clone;

# $(1): case, $(2): environment, $(3): make variables, $(4): text expected
history_absent = mkdir -p $(HISTORY_SELF) && \
    if $(2) $(MAKE) --no-print-directory bench-history-side $(3) > $(HISTORY_SELF)/$(1).log 2>&1; then \
        cat $(HISTORY_SELF)/$(1).log; echo "history $(1): not detected"; exit 1; fi; \
    grep -qF -- "$(4)" $(HISTORY_SELF)/$(1).log || { cat $(HISTORY_SELF)/$(1).log; echo "history $(1): no line '$(4)'"; exit 1; }; \
    if grep -q '^side ' $(HISTORY_SELF)/$(1).log; then echo "history $(1): simulations ran"; exit 1; fi; \
    grep -h '^history: ' $(HISTORY_SELF)/$(1).log; echo "history $(1): detected"

bench-history-side-selftest:
	@rm -rf $(HISTORY_SELF)
	@$(call history_absent,unknown_commit,,HISTORY_COMMIT=$(HISTORY_UNKNOWN),commit $(HISTORY_UNKNOWN) is not in the repository's history (unknown hash))
	@$(call history_absent,no_repository,GIT_DIR=$(abspath $(HISTORY_SELF))/no-git,,no git repository)
	@$(HISTORY_GIT) clone --quiet --depth 1 --no-checkout file://$$($(HISTORY_GIT) rev-parse --show-toplevel) $(HISTORY_SELF)/shallow
	@$(call history_absent,shallow_clone,,HISTORY_GIT="git -C $(abspath $(HISTORY_SELF))/shallow",$(HISTORY_SHALLOW))
	@$(call history_src,$(HISTORY_COMMIT),$(HISTORY_SELF)/src)
	@$(call history_sim,workload,old,$(call HISTORY_OLD_RTL,$(HISTORY_SELF)/src),,$(HISTORY_SELF)/late)
	@$(call history_src,$(HISTORY_NEW_COMMIT),$(HISTORY_SELF)/new_src)
	@$(call history_sim,workload,new,$(call HISTORY_OLD_RTL,$(HISTORY_SELF)/new_src),$(call SIM_DEFINE,DTU_TRACE_LATE),$(HISTORY_SELF)/late)
	@if $(call history_compare,workload,$(HISTORY_SELF)/late) > $(HISTORY_SELF)/late/compare.txt 2>&1; then \
	    cat $(HISTORY_SELF)/late/compare.txt; echo "history: outputs one clock late not detected"; exit 1; fi
	@grep -q '^side workload: FAIL, .*out_valid' $(HISTORY_SELF)/late/compare.txt || \
	    { cat $(HISTORY_SELF)/late/compare.txt; echo "history: the compare failed without out_valid"; exit 1; }
	@head -3 $(HISTORY_SELF)/late/compare.txt; tail -1 $(HISTORY_SELF)/late/compare.txt
	@echo "history: outputs one clock late detected"
	@mkdir -p $(HISTORY_MUTANT)
	@sed '/assign pipe_busy/s/ | rd_valid//' $(HISTORY_SELF)/new_src/rtl/dtu.sv > $(HISTORY_MUTANT)/dtu.sv
	@if cmp -s $(HISTORY_SELF)/new_src/rtl/dtu.sv $(HISTORY_MUTANT)/dtu.sv; then echo "history: the pipe_busy case changed nothing"; exit 1; fi
	@$(call history_sim,idle,old,$(call HISTORY_OLD_RTL,$(HISTORY_SELF)/src),,$(HISTORY_MUTANT))
	@if $(call history_sim,idle,new,$$(sed 's|.*/rtl/dtu.sv$$|$(HISTORY_MUTANT)/dtu.sv|' $(HISTORY_SELF)/new_src/files.txt),,$(HISTORY_MUTANT)); then \
	    echo "history: pipe_busy without rd_valid passes the idle run's bench"; exit 1; fi
	@if $(call history_compare,idle,$(HISTORY_MUTANT)) > $(HISTORY_MUTANT)/compare.txt 2>&1; then \
	    cat $(HISTORY_MUTANT)/compare.txt; echo "history: pipe_busy without rd_valid not detected by the compare"; exit 1; fi
	@grep -q '^side idle: FAIL, .*out_valid' $(HISTORY_MUTANT)/compare.txt || \
	    { cat $(HISTORY_MUTANT)/compare.txt; echo "history: the compare failed without out_valid"; exit 1; }
	@head -3 $(HISTORY_MUTANT)/compare.txt; tail -1 $(HISTORY_MUTANT)/compare.txt
	@echo "history: pipe_busy without rd_valid detected"

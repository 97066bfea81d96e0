# ===========================================================================
# derivative.mk: testbench checks of the derivative dtu-2k
# ===========================================================================

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# Revision B's sources with the 2 KB SRAM bank read before dtu.sv. The
# root Makefile may set these first.
SRAM_2K       ?= sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_2K_MODEL ?= tb/models/$(SRAM_2K).v
D2K_DEFINES   ?= DTU_SRAM_2K
D2K_NEW_RTL   := $(addprefix $(REVB_SRC)/rtl/,dtu_sram_2k.sv dtu_bank_2k.sv)
D2K_RTL       ?= $(foreach file,$(REVB_RTL),$(if $(filter %/rtl/dtu.sv,$(file)),$(D2K_NEW_RTL)) $(file))

BENCH2K_DIR     := build/bench2k
BENCH2K_MODEL   := $(REVB_SRC)/model/dtu_ref_pkg.sv
BENCH2K_TB      := $(REVB_SRC)/tb/dtu_tb.sv
BENCH2K_DESIGN  := $(or $(D2K_DESIGN),design.json)
BENCH2K_RUNS    := $(patsubst +test=%,%,$(shell python3 -c 'import json; print(*json.load(open("$(BENCH2K_DESIGN)"))["bench"]["plusargs"])'))
BENCH2K_DEFINES  = $(foreach define,$(D2K_DEFINES),$(call SIM_DEFINE,$(define)))
ORGANIZATION    := tb/dtu_tb_sram_2k.sv tb/dtu_tb_sram_2k_window.sv
SIDE_DRIVER     := tests/side/dtu_side_tb.sv
SIDE_TRACE      := tests/side/dtu_trace.sv
SIDE_COMPARE    := python3 tests/side/compare_traces.py
SIDE_SEEDS      ?= 1 2 3
SIDE_CLOCKS     ?= 60000

.PHONY: bench-2k-organization bench-2k-organization-selftest bench-2k-side bench-2k-side-selftest

# ---------------------------------------------------------------------------
# Delay buffer organization
# ---------------------------------------------------------------------------

# A run passes on a clean exit, BENCH PASS as the last bench line where the
# bench runs, and a summary of the check with no error.
# $(1): log, $(2): top, $(3): RTL, $(4): run arguments
organization_run = mkdir -p $(dir $(1)) && \
    ( $(call SIM_CELLS,$(2)) $(BENCH2K_DEFINES) $(SRAM_2K_MODEL) $(3) $(CELL_MODELS) \
        $(if $(filter dtu_tb,$(2)),$(BENCH2K_MODEL) $(BENCH2K_TB) $(ORGANIZATION),$(SIDE_DRIVER) $(firstword $(ORGANIZATION))) \
        $(4) > $(1) 2>&1; \
      status=$$?; \
      summary=$$(grep -h '^dtu-2k SRAM organization' $(1)); \
      echo "$$(basename $(1) .log): $${summary:-no summary of the check} $$(grep '^BENCH' $(1) | tail -1)"; \
      [ $$status -eq 0 ] && case "$$summary" in *", 0 errors") true ;; *) false ;; esac && \
      { [ $(2) != dtu_tb ] || [ "$$(grep '^BENCH' $(1) | tail -1)" = "BENCH PASS" ]; } )

# Each bench run of the derivative's design file on the locked bench, then
# the side driver with resets and test-mode and scan stretches
bench-2k-organization: $(REVB_SRC)/sources.sha256
	@status=0; \
	for run in $(BENCH2K_RUNS); do \
	    $(call organization_run,$(BENCH2K_DIR)/organization/$$run.log,dtu_tb,$(D2K_RTL),+test=$$run) || status=1; \
	done; \
	$(call organization_run,$(BENCH2K_DIR)/organization/driver.log,dtu_side_tb,$(D2K_RTL),+seed=1 +clocks=$(SIDE_CLOCKS)) \
	    || status=1; \
	if [ $$status -eq 0 ]; then echo "dtu-2k organization: pass"; else echo "dtu-2k organization: FAIL"; fi; \
	exit $$status

# Each case spoils one file of a copy of the derivative's RTL, and the ahb
# run must fail with the lines that the case expects
ORGANIZATION_CASES := $(wildcard tests/cases/d2k_org_*.sed)

bench-2k-organization-selftest: $(REVB_SRC)/sources.sha256
	@for case in $(ORGANIZATION_CASES); do \
	    name=$$(basename $$case .sed); \
	    folder=$(BENCH2K_DIR)/selftest/$$name; \
	    file=$$(sed -n 's/^# file: //p' $$case); \
	    [ -n "$$file" ] || { echo "$$name: the case names no file"; exit 1; }; \
	    mkdir -p $$folder; \
	    sed -f $$case $(REVB_SRC)/rtl/$$file > $$folder/$$file; \
	    if cmp -s $(REVB_SRC)/rtl/$$file $$folder/$$file; then echo "$$name: the case changed nothing"; exit 1; fi; \
	    rtl=$$(for source in $(D2K_RTL); do \
	        if [ $$(basename $$source) = $$file ]; then echo $$folder/$$file; else echo $$source; fi; done); \
	    if $(call organization_run,$$folder/sim.log,dtu_tb,$$rtl,+test=ahb) > $$folder/summary.txt; then \
	        cat $$folder/summary.txt; echo "$$name: not detected"; exit 1; fi; \
	    sed -n 's/^# expect: //p' $$case | while IFS= read -r line; do \
	        grep -qF -- "$$line" $$folder/sim.log || { echo "$$name: no line '$$line'"; exit 1; }; \
	    done || exit 1; \
	    grep -m 1 '^ERROR' $$folder/sim.log; \
	    echo "$$name: detected"; \
	done

# ---------------------------------------------------------------------------
# Side by side with revision B
# ---------------------------------------------------------------------------

# Both revisions run the same stimulus with the same seed, and each writes a
# trace of its ports at every clock edge. A run must end cleanly, and where
# the bench runs, with BENCH PASS.
# $(1): run name, $(2): top, $(3): run arguments, $(4): revb or d2k,
# $(5): options, $(6): design sources
side_sim = $(call SIM_CELLS,$(2)) $(5) $(6) $(CELL_MODELS) \
        $(if $(filter dtu_tb,$(2)),$(BENCH2K_MODEL) $(BENCH2K_TB),$(SIDE_DRIVER)) $(SIDE_TRACE) $(3) \
        +trace=$(BENCH2K_DIR)/side/$(1).$(4).trace > $(BENCH2K_DIR)/side/$(1).$(4).log 2>&1 && \
    { [ $(2) != dtu_tb ] || [ "$$(grep '^BENCH' $(BENCH2K_DIR)/side/$(1).$(4).log | tail -1)" = "BENCH PASS" ]; } || \
    { echo "side $(1): the run of $(4) failed, see $(BENCH2K_DIR)/side/$(1).$(4).log"; false; }

# $(1): run name, $(2): top, $(3): run arguments, $(4): further options for dtu-2k
side_run = mkdir -p $(BENCH2K_DIR)/side && \
    $(call side_sim,$(1),$(2),$(3),revb,,$(SRAM_MODEL) $(REVB_RTL)) && \
    $(call side_sim,$(1),$(2),$(3),d2k,$(BENCH2K_DEFINES) $(4),$(SRAM_2K_MODEL) $(D2K_RTL)) && \
    $(SIDE_COMPARE) $(BENCH2K_DIR)/side/$(1).revb.trace $(BENCH2K_DIR)/side/$(1).d2k.trace --name $(1)

# Each bench run of the derivative's design file on the locked bench, and
# the side driver, which adds scan_en and test_mode stretches, for each seed
# of SIDE_SEEDS
bench-2k-side: $(REVB_SRC)/sources.sha256
	@status=0; \
	for run in $(BENCH2K_RUNS); do \
	    $(call side_run,$$run,dtu_tb,+test=$$run) || status=1; \
	done; \
	for seed in $(SIDE_SEEDS); do \
	    $(call side_run,driver_$$seed,dtu_side_tb,+seed=$$seed +clocks=$(SIDE_CLOCKS)) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "dtu-2k side by side: pass"; else echo "dtu-2k side by side: FAIL"; fi; \
	exit $$status

# The trace of dtu-2k shows out_* one clk late, and the compare must fail
# on them
bench-2k-side-selftest: $(REVB_SRC)/sources.sha256
	@if $(call side_run,late,dtu_tb,+test=workload,$(call SIM_DEFINE,DTU_TRACE_LATE)) \
	        > $(BENCH2K_DIR)/side/late.txt; then \
	    cat $(BENCH2K_DIR)/side/late.txt; echo "side: outputs one clock late not detected"; exit 1; fi
	@grep -q '^side late: FAIL, .*out_valid' $(BENCH2K_DIR)/side/late.txt || \
	    { cat $(BENCH2K_DIR)/side/late.txt; echo "side: the compare failed without out_valid"; exit 1; }
	@head -3 $(BENCH2K_DIR)/side/late.txt; tail -1 $(BENCH2K_DIR)/side/late.txt
	@echo "side: outputs one clock late detected"

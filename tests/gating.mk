# ===========================================================================
# gating.mk: clock gating check of the dtu-2k SRAM ports
# ===========================================================================

# ---------------------------------------------------------------------------
# Sources and runs
# ---------------------------------------------------------------------------

# The runs of the organization check (tests/derivative.mk, included before
# this file), each with the gating probe added
GATING_DIR      := $(BENCH2K_DIR)/gating
GATING_RUNS_DIR := $(GATING_DIR)/runs
GATING_SELF_DIR := $(GATING_DIR)/selftest
GATING_PROBE    := tests/gating/dtu_sram_2k_gating.sv
GATING_RUNS     := $(BENCH2K_RUNS) driver
GATING_JOBS     := 4
GATING_CASES    := $(wildcard tests/cases/d2k_gate_*.sed)
GATING_SELF_RUN := workload

.PHONY: bench-2k-gating bench-2k-gating-selftest

# One run with the organization probe and the gating probe. It passes on a
# clean exit, BENCH PASS as the last bench line where the bench runs, and
# both summaries with no error. The driver run is the side driver with
# seed 1.
# $(1): log, $(2): run name, $(3): RTL
gating_run = mkdir -p $(dir $(1)) && \
    ( $(call SIM_CELLS,$(if $(filter driver,$(2)),dtu_side_tb,dtu_tb)) $(BENCH2K_DEFINES) $(SRAM_2K_MODEL) $(3) \
        $(CELL_MODELS) \
        $(if $(filter driver,$(2)),$(SIDE_DRIVER) $(firstword $(ORGANIZATION)),$(BENCH2K_MODEL) $(BENCH2K_TB) $(ORGANIZATION)) \
        $(GATING_PROBE) \
        $(if $(filter driver,$(2)),+seed=1 +clocks=$(SIDE_CLOCKS),+test=$(2)) > $(1) 2>&1; \
      status=$$?; \
      gating=$$(grep -h '^dtu-2k SRAM gating: bank .* idle edges in all' $(1)); \
      organization=$$(grep -h '^dtu-2k SRAM organization' $(1)); \
      bench=$$(grep '^BENCH' $(1) | tail -1); \
      echo "$(2): $${gating:-no summary of the gating check}"; \
      echo "$(2): $${organization:-no summary of the organization check}$${bench:+ $$bench}"; \
      [ $$status -eq 0 ] && \
      case "$$gating" in *", 0 errors") true ;; *) false ;; esac && \
      case "$$organization" in *", 0 errors") true ;; *) false ;; esac && \
      { [ $(2) = driver ] || [ "$$bench" = "BENCH PASS" ]; } )

# ---------------------------------------------------------------------------
# Gating check
# ---------------------------------------------------------------------------

# Each run writes its summaries to NAME.txt and its status to NAME.result,
# so that the runs can go side by side and still be listed in order
.PRECIOUS: $(GATING_RUNS_DIR)/%.result

$(GATING_RUNS_DIR)/%.result:
	@$(call gating_run,$(GATING_RUNS_DIR)/$*.log,$*,$(D2K_RTL)) > $(GATING_RUNS_DIR)/$*.txt 2>&1; echo $$? > $@

bench-2k-gating: $(REVB_SRC)/sources.sha256
	@rm -rf $(GATING_RUNS_DIR) && mkdir -p $(GATING_RUNS_DIR)
	@$(MAKE) --no-print-directory -k -j$(GATING_JOBS) $(foreach run,$(GATING_RUNS),$(GATING_RUNS_DIR)/$(run).result)
	@status=0; \
	for run in $(GATING_RUNS); do \
	    if [ -f $(GATING_RUNS_DIR)/$$run.result ]; then cat $(GATING_RUNS_DIR)/$$run.txt; \
	    else echo "$$run: not run"; status=1; fi; \
	    [ "$$(cat $(GATING_RUNS_DIR)/$$run.result 2>/dev/null)" = 0 ] || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "dtu-2k SRAM gating: pass"; else echo "dtu-2k SRAM gating: FAIL"; fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Selftest
# ---------------------------------------------------------------------------

# Each case holds one gate of a copy of the derivative's RTL open, and the
# workload run must fail with the lines that the case expects
bench-2k-gating-selftest: $(REVB_SRC)/sources.sha256
	@[ -n "$(GATING_CASES)" ] || { echo "dtu-2k SRAM gating: no tests/cases/d2k_gate_*.sed"; exit 1; }
	@for case in $(GATING_CASES); do \
	    name=$$(basename $$case .sed); \
	    folder=$(GATING_SELF_DIR)/$$name; \
	    file=$$(sed -n 's/^# file: //p' $$case); \
	    [ -n "$$file" ] || { echo "$$name: the case names no file"; exit 1; }; \
	    [ -n "$$(sed -n 's/^# expect: //p' $$case)" ] || { echo "$$name: the case expects no line"; exit 1; }; \
	    rm -rf $$folder && mkdir -p $$folder; \
	    sed -f $$case $(REVB_SRC)/rtl/$$file > $$folder/$$file; \
	    if cmp -s $(REVB_SRC)/rtl/$$file $$folder/$$file; then echo "$$name: the case changed nothing"; exit 1; fi; \
	    rtl=$$(for source in $(D2K_RTL); do \
	        if [ $$(basename $$source) = $$file ]; then echo $$folder/$$file; else echo $$source; fi; done); \
	    if $(call gating_run,$$folder/sim.log,$(GATING_SELF_RUN),$$rtl) > $$folder/summary.txt; then \
	        cat $$folder/summary.txt; echo "$$name: not detected"; exit 1; fi; \
	    sed -n 's/^# expect: //p' $$case | while IFS= read -r line; do \
	        grep -qF -- "$$line" $$folder/sim.log || { echo "$$name: no line '$$line'"; exit 1; }; \
	    done || exit 1; \
	    grep -m 1 'dtu-2k SRAM gating: bank' $$folder/sim.log; \
	    echo "$$name: detected"; \
	done

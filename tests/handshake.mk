# ===========================================================================
# handshake.mk: COMMAND handshake bench across fabric and sample resets
# ===========================================================================

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

HANDSHAKE_DIR    := build/handshake
HANDSHAKE_TB     := tb/dtu_handshake_tb.sv
HANDSHAKE_TESTS  := fabric_snapshot fabric_segment sample_timeload sample_segment
HANDSHAKE_JOBS   := 4
# Release 5.0, whose handshake has the faults that the bench is written for
HANDSHAKE_COMMIT ?= 83b12ea
HANDSHAKE_OLD    := $(HANDSHAKE_DIR)/release-5.0

# The violation that each test must report on release 5.0's RTL
HANDSHAKE_EXPECT_fabric_snapshot := stale COUNT
HANDSHAKE_EXPECT_fabric_segment  := SEGMENT while PENDING answered OKAY
HANDSHAKE_EXPECT_sample_timeload := TIMELOAD answered ERROR after .*, but the load was armed
HANDSHAKE_EXPECT_sample_segment  := SEGMENT answered ERROR after .*, but PENDING is set

.PHONY: bench-handshake bench-handshake-selftest

# One test on the given sources. The first line of $(3)/$(1).done holds the
# exit status, the last bench line and the seconds taken.
# $(1): test, $(2): design sources, $(3): folder
handshake_sim = mkdir -p $(3) && start=$$(date +%s) && \
    { $(call SIM_CELLS,dtu_handshake_tb) $(RTL_SIM_DEFINES) $(SRAM_MODEL) $(2) $(CELL_MODELS) $(HANDSHAKE_TB) \
        +test=$(1) > $(3)/$(1).log 2>&1; status=$$?; } ; \
    bench=$$(grep '^BENCH' $(3)/$(1).log | tail -1 | cut -d' ' -f1-2); \
    echo "$$status $${bench:-NO BENCH} $$(( $$(date +%s) - start ))" > $(3)/$(1).done

# Exit 0 with BENCH PASS as the last bench line
handshake_passed = [ "$$(cut -d' ' -f1-3 $(1)/$(2).done 2>/dev/null)" = "0 BENCH PASS" ]

# Outcome lines of a test
handshake_lines = grep -h -e "^$(2): " $(1)/$(2).log | sed 's/^/    /'

# ---------------------------------------------------------------------------
# Present RTL
# ---------------------------------------------------------------------------

$(HANDSHAKE_DIR)/present/%.done:
	@$(call handshake_sim,$*,$(RTL),$(@D))

bench-handshake:
	@rm -rf $(HANDSHAKE_DIR)/present
	@$(MAKE) --no-print-directory -j$(HANDSHAKE_JOBS) \
	    $(foreach test,$(HANDSHAKE_TESTS),$(HANDSHAKE_DIR)/present/$(test).done)
	@status=0; \
	for test in $(HANDSHAKE_TESTS); do \
	    read code bench result seconds < $(HANDSHAKE_DIR)/present/$$test.done; \
	    if $(call handshake_passed,$(HANDSHAKE_DIR)/present,$$test); then \
	        echo "handshake $$test: pass in $$seconds s"; \
	    else \
	        echo "handshake $$test: FAIL (exit $$code, $$bench $${result:-none}) in $$seconds s, see $(HANDSHAKE_DIR)/present/$$test.log"; \
	        grep -m 5 "^FAIL $$test: " $(HANDSHAKE_DIR)/present/$$test.log | sed 's/^/    /'; \
	        status=1; \
	    fi; \
	    $(call handshake_lines,$(HANDSHAKE_DIR)/present,$$test); \
	done; \
	if [ $$status -eq 0 ]; then echo "command handshake bench: pass"; else echo "command handshake bench: FAIL"; fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Selftest
# ---------------------------------------------------------------------------

# Release 5.0's rtl/ and design.json come from the repository's history
# through history_src of tests/history.mk, which stops with a message where
# the history is absent. Each test must fail there, with its own violation.
$(HANDSHAKE_OLD)/runs/%.done:
	@$(call handshake_sim,$*,$$(cat $(HANDSHAKE_OLD)/src/files.txt),$(@D))

# $(1): test
handshake_detected = \
    log=$(HANDSHAKE_OLD)/runs/$(1).log; \
    read code bench result seconds < $(HANDSHAKE_OLD)/runs/$(1).done; \
    if $(call handshake_passed,$(HANDSHAKE_OLD)/runs,$(1)); then \
        echo "handshake $(1): release 5.0 passes, fault not detected"; status=1; \
    elif [ "$$code" = 0 ] || [ "$$bench $$result" != "BENCH FAIL" ]; then \
        echo "handshake $(1): exit $$code with '$$bench $$result' on release 5.0, see $$log"; status=1; \
    elif ! grep -q -- '^FAIL $(1): .*$(HANDSHAKE_EXPECT_$(1))' $$log; then \
        echo "handshake $(1): failed on release 5.0 without the violation '$(HANDSHAKE_EXPECT_$(1))', see $$log"; status=1; \
    else \
        echo "handshake $(1): detected on release 5.0 in $$seconds s, $$(grep -c '^FAIL $(1): ' $$log) violations, first:"; \
        grep -m 1 -- '^FAIL $(1): .*$(HANDSHAKE_EXPECT_$(1))' $$log | sed 's/^/    /'; \
    fi; \
    $(call handshake_lines,$(HANDSHAKE_OLD)/runs,$(1));

bench-handshake-selftest:
	@$(call history_src,$(HANDSHAKE_COMMIT),$(HANDSHAKE_OLD)/src)
	@rm -rf $(HANDSHAKE_OLD)/runs
	@$(MAKE) --no-print-directory -j$(HANDSHAKE_JOBS) \
	    $(foreach test,$(HANDSHAKE_TESTS),$(HANDSHAKE_OLD)/runs/$(test).done)
	@status=0; \
	$(foreach test,$(HANDSHAKE_TESTS),$(call handshake_detected,$(test))) \
	if [ $$status -eq 0 ]; then echo "command handshake selftest: every fault of release 5.0 detected"; \
	else echo "command handshake selftest: FAIL"; fi; \
	exit $$status

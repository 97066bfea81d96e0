# ===========================================================================
# handshake.mk: COMMAND handshake bench, its selftest and cases
# ===========================================================================

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

HANDSHAKE_DIR         := build/handshake
HANDSHAKE_TB          := tb/dtu_handshake_tb.sv
HANDSHAKE_TESTS       := fabric_snapshot fabric_segment fabric_cut_snapshot fabric_request_edge sample_timeload \
                         sample_segment command_waits reset_skew
HANDSHAKE_JOBS        := 4
# Release 5.0, whose handshake has the faults that the bench is written for
HANDSHAKE_COMMIT      ?= 83b12ea
HANDSHAKE_OLD         := $(HANDSHAKE_DIR)/release-5.0
# Release 5.0's cut SNAPSHOT loads nothing, so fabric_cut_snapshot is left
# to the cases. Its commands act two clk edges before the edge that
# reset_skew places rst_n against, so that run goes to release 6.0.
HANDSHAKE_OLD_TESTS   := $(filter-out fabric_cut_snapshot command_waits reset_skew,$(HANDSHAKE_TESTS))
# Release 6.0, whose handshake acts at a clk edge where the time base is
# already in reset once the layout's reset skew is applied
HANDSHAKE_SKEW_COMMIT ?= 83dce26
HANDSHAKE_SKEW_OLD    := $(HANDSHAKE_DIR)/release-6.0
HANDSHAKE_SKEW_TESTS  := reset_skew
HANDSHAKE_CASES       := $(wildcard tests/cases/handshake_*.sed)

# The violation that each test must report on release 5.0's RTL, and
# reset_skew on release 6.0's
HANDSHAKE_EXPECT_fabric_snapshot     := stale COUNT
HANDSHAKE_EXPECT_fabric_segment      := SEGMENT while PENDING answered OKAY
HANDSHAKE_EXPECT_sample_timeload     := TIMELOAD answered ERROR after .*, but the load was armed
HANDSHAKE_EXPECT_sample_segment      := SEGMENT answered ERROR after .*, but PENDING is set
HANDSHAKE_EXPECT_fabric_request_edge := after the SNAPSHOT that follows the cut
HANDSHAKE_EXPECT_reset_skew          := SNAPSHOT answered OKAY with COUNT

.PHONY: bench-handshake bench-handshake-selftest bench-handshake-cases

# One test on the given sources. The first line of $(3)/$(1).done holds the
# exit status, the last bench line and the seconds taken. DTU_RESET_SKEW
# lets the bench delay the reset of u_cdc for reset_skew.
# $(1): test, $(2): design sources, $(3): folder
handshake_sim = mkdir -p $(3) && start=$$(date +%s) && \
    { $(call SIM_CELLS,dtu_handshake_tb) $(RTL_SIM_DEFINES) $(call SIM_DEFINE,DTU_RESET_SKEW) $(SRAM_MODEL) $(2) \
        $(CELL_MODELS) $(HANDSHAKE_TB) \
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

# A test that must fail with the given violation, and with nothing else
# that stops it early. Sets status to 1 where it does not.
# $(1): name of the sources, $(2): folder, $(3): test, $(4): violation
handshake_detected = \
    log=$(2)/$(3).log; \
    read code bench result seconds < $(2)/$(3).done; \
    if $(call handshake_passed,$(2),$(3)); then \
        echo "handshake $(3): $(1) passes, fault not detected"; status=1; \
    elif [ "$$code" = 0 ] || [ "$$bench $$result" != "BENCH FAIL" ]; then \
        echo "handshake $(3): exit $$code with '$$bench $$result' on $(1), see $$log"; status=1; \
    elif ! grep -q -- "^FAIL $(3): .*$(4)" $$log; then \
        echo "handshake $(3): failed on $(1) without the violation '$(4)', see $$log"; status=1; \
    else \
        echo "handshake $(3): detected on $(1) in $$seconds s, $$(grep -c "^FAIL $(3): " $$log) violations, first:"; \
        grep -m 1 -- "^FAIL $(3): .*$(4)" $$log | sed 's/^/    /'; \
    fi; \
    $(call handshake_lines,$(2),$(3));

# The rtl/ and design.json of releases 5.0 and 6.0 come from the
# repository's history through history_src of tests/history.mk, which stops
# with a message where the history is absent. Each test must fail on its
# release, with its own violation.
$(HANDSHAKE_OLD)/runs/%.done:
	@$(call handshake_sim,$*,$$(cat $(HANDSHAKE_OLD)/src/files.txt),$(@D))

$(HANDSHAKE_SKEW_OLD)/runs/%.done:
	@$(call handshake_sim,$*,$$(cat $(HANDSHAKE_SKEW_OLD)/src/files.txt),$(@D))

bench-handshake-selftest:
	@$(call history_src,$(HANDSHAKE_COMMIT),$(HANDSHAKE_OLD)/src)
	@$(call history_src,$(HANDSHAKE_SKEW_COMMIT),$(HANDSHAKE_SKEW_OLD)/src)
	@rm -rf $(HANDSHAKE_OLD)/runs $(HANDSHAKE_SKEW_OLD)/runs
	@$(MAKE) --no-print-directory -j$(HANDSHAKE_JOBS) \
	    $(foreach test,$(HANDSHAKE_OLD_TESTS),$(HANDSHAKE_OLD)/runs/$(test).done) \
	    $(foreach test,$(HANDSHAKE_SKEW_TESTS),$(HANDSHAKE_SKEW_OLD)/runs/$(test).done)
	@status=0; \
	$(foreach test,$(HANDSHAKE_OLD_TESTS),\
	    $(call handshake_detected,release 5.0,$(HANDSHAKE_OLD)/runs,$(test),$(HANDSHAKE_EXPECT_$(test)))) \
	$(foreach test,$(HANDSHAKE_SKEW_TESTS),\
	    $(call handshake_detected,release 6.0,$(HANDSHAKE_SKEW_OLD)/runs,$(test),$(HANDSHAKE_EXPECT_$(test)))) \
	if [ $$status -eq 0 ]; then echo "command handshake selftest: every fault of releases 5.0 and 6.0 detected"; \
	else echo "command handshake selftest: FAIL"; fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

# Each case spoils one file of a copy of rtl/. Its comment lines name the
# file, the test to run and the violation that the test must report.
handshake_field = sed -n 's/^\# $(2): //p' $(1)

$(HANDSHAKE_DIR)/cases/%/case.done: tests/cases/%.sed
	@file=$$($(call handshake_field,$<,file)); test=$$($(call handshake_field,$<,run)); \
	rm -rf $(@D) && mkdir -p $(@D) && cp -r rtl $(@D)/ && \
	if [ -n "$$test" ] && [ -f "rtl/$$file" ] && sed -f $< rtl/$$file > $(@D)/rtl/$$file && \
	    ! cmp -s rtl/$$file $(@D)/rtl/$$file; then \
	    $(call handshake_sim,$$test,$(addprefix $(@D)/,$(RTL)),$(@D)); \
	fi; \
	touch $@

# A case that names no file, test or violation, or changes nothing, fails
bench-handshake-cases:
	@[ -n "$(HANDSHAKE_CASES)" ] || { echo "handshake cases: no tests/cases/handshake_*.sed"; exit 1; }
	@rm -rf $(HANDSHAKE_DIR)/cases
	@$(MAKE) --no-print-directory -j$(HANDSHAKE_JOBS) \
	    $(patsubst tests/cases/%.sed,$(HANDSHAKE_DIR)/cases/%/case.done,$(HANDSHAKE_CASES))
	@status=0; \
	for case in $(HANDSHAKE_CASES); do \
	    name=$$(basename $$case .sed); \
	    folder=$(HANDSHAKE_DIR)/cases/$$name; \
	    file=$$($(call handshake_field,$$case,file)); \
	    test=$$($(call handshake_field,$$case,run)); \
	    expect=$$($(call handshake_field,$$case,expect)); \
	    if [ -z "$$file" ] || [ -z "$$test" ] || [ -z "$$expect" ]; then \
	        echo "$$name: the case names no file, run or violation"; status=1; continue; \
	    fi; \
	    if [ ! -f "rtl/$$file" ] || cmp -s rtl/$$file $$folder/rtl/$$file; then \
	        echo "$$name: the case changed nothing"; status=1; continue; \
	    fi; \
	    $(call handshake_detected,$$name,$$folder,$$test,$$expect) \
	done; \
	if [ $$status -eq 0 ]; then echo "command handshake cases: every case detected"; \
	else echo "command handshake cases: FAIL"; fi; \
	exit $$status

# ===========================================================================
# handshake.mk: COMMAND handshake bench, its selftest and cases
# ===========================================================================

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

HANDSHAKE_DIR         := build/handshake
HANDSHAKE_TB          := tb/dtu_handshake_tb.sv
HANDSHAKE_TESTS       := fabric_snapshot fabric_segment fabric_cut_snapshot fabric_request_edge fabric_cut_waits \
                         sample_timeload sample_segment sample_pulse slow_fabric_97 slow_fabric_50 command_waits \
                         reset_skew sample_pulse_skew
HANDSHAKE_JOBS        := 4
# The plusargs of a run whose name is not its test's
HANDSHAKE_ARGS_slow_fabric_97 := +test=slow_fabric +hclk_period=97
HANDSHAKE_ARGS_slow_fabric_50 := +test=slow_fabric +hclk_period=50
# Release 5.0, whose handshake has the faults that the bench is written for
HANDSHAKE_COMMIT      ?= 83b12ea
HANDSHAKE_OLD         := $(HANDSHAKE_DIR)/release-5.0
# Release 5.0's cut SNAPSHOT loads nothing, so fabric_cut_snapshot is left
# to the cases. Its commands act two clk edges before the edge that
# reset_skew places rst_n against, so that run goes to release 6.0, and
# the runs of short rst_n pulses and a slow hclk go to release 7.0.
# fabric_cut_waits measures wait states and has no release to catch.
HANDSHAKE_OLD_TESTS   := $(filter-out fabric_cut_snapshot fabric_cut_waits command_waits reset_skew sample_pulse% \
                             slow_fabric_%,$(HANDSHAKE_TESTS))
# Release 6.0, whose handshake acts at a clk edge where the time base is
# already in reset once the layout's reset skew is applied
HANDSHAKE_SKEW_COMMIT ?= 83dce26
HANDSHAKE_SKEW_OLD    := $(HANDSHAKE_DIR)/release-6.0
HANDSHAKE_SKEW_TESTS  := reset_skew
# Release 7.0, whose handshake lets a command act across a short rst_n, and
# lets a request decided before the sequencer saw SRST act after the reset
HANDSHAKE_PULSE_COMMIT ?= 7ed1cba
HANDSHAKE_PULSE_OLD   := $(HANDSHAKE_DIR)/release-7.0
HANDSHAKE_PULSE_TESTS := sample_pulse sample_pulse_skew slow_fabric_97 slow_fabric_50
HANDSHAKE_CASES       := $(wildcard tests/cases/handshake_*.sed)

# The violation that each test must report on release 5.0's RTL,
# reset_skew on release 6.0's, and the pulse runs on release 7.0's
HANDSHAKE_EXPECT_fabric_snapshot     := stale COUNT
HANDSHAKE_EXPECT_fabric_segment      := SEGMENT while PENDING answered OKAY
HANDSHAKE_EXPECT_sample_timeload     := TIMELOAD answered ERROR after .*, but the load was armed
HANDSHAKE_EXPECT_sample_segment      := SEGMENT answered ERROR after .*, but PENDING is set
HANDSHAKE_EXPECT_fabric_request_edge := after the SNAPSHOT that follows the cut
HANDSHAKE_EXPECT_reset_skew          := SNAPSHOT answered OKAY with COUNT
HANDSHAKE_EXPECT_sample_pulse        := SNAPSHOT answered OKAY after .*, but rst_n fell .* before the action edge
HANDSHAKE_EXPECT_sample_pulse_skew   := SEGMENT answered ERROR after .*, PENDING set after the reset
HANDSHAKE_EXPECT_slow_fabric_97      := TIMELOAD answered ERROR after .*, the load armed after the reset
HANDSHAKE_EXPECT_slow_fabric_50      := SEGMENT answered ERROR after .*, PENDING set after the reset

.PHONY: bench-handshake bench-handshake-selftest bench-handshake-cases

# A run's plusargs, and the test that names its lines in the log
handshake_args = $(or $(HANDSHAKE_ARGS_$(1)),+test=$(1))
handshake_test = $(patsubst +test=%,%,$(filter +test=%,$(call handshake_args,$(1))))

# One run on the given sources. The first line of $(3)/$(1).done holds the
# exit status, the last bench line and the seconds taken. DTU_RESET_SKEW
# lets the bench delay the reset of u_cdc for reset_skew and
# sample_pulse_skew, and read the request's synchronizer to check where the
# pulse runs place rst_n.
# $(1): run, $(2): design sources, $(3): folder, $(4): plusargs in place
# of the run's own
handshake_sim = mkdir -p $(3) && start=$$(date +%s) && \
    { $(call SIM_CELLS,dtu_handshake_tb) $(RTL_SIM_DEFINES) $(call SIM_DEFINE,DTU_RESET_SKEW) $(SRAM_MODEL) $(2) \
        $(CELL_MODELS) $(HANDSHAKE_TB) \
        $(or $(4),$(call handshake_args,$(1))) > $(3)/$(1).log 2>&1; status=$$?; } ; \
    bench=$$(grep '^BENCH' $(3)/$(1).log | tail -1 | cut -d' ' -f1-2); \
    echo "$$status $${bench:-NO BENCH} $$(( $$(date +%s) - start ))" > $(3)/$(1).done

# Exit 0 with BENCH PASS as the last bench line
handshake_passed = [ "$$(cut -d' ' -f1-3 $(1)/$(2).done 2>/dev/null)" = "0 BENCH PASS" ]

# Outcome lines of a run, $(3) its test
handshake_lines = grep -h -e "^$(3): " $(1)/$(2).log | sed 's/^/    /'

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
	for pair in $(foreach run,$(HANDSHAKE_TESTS),$(run):$(call handshake_test,$(run))); do \
	    run=$${pair%%:*}; test=$${pair#*:}; \
	    read code bench result seconds < $(HANDSHAKE_DIR)/present/$$run.done; \
	    if $(call handshake_passed,$(HANDSHAKE_DIR)/present,$$run); then \
	        echo "handshake $$run: pass in $$seconds s"; \
	    else \
	        echo "handshake $$run: FAIL (exit $$code, $$bench $${result:-none}) in $$seconds s, see $(HANDSHAKE_DIR)/present/$$run.log"; \
	        grep -m 5 "^FAIL $$test: " $(HANDSHAKE_DIR)/present/$$run.log | sed 's/^/    /'; \
	        status=1; \
	    fi; \
	    $(call handshake_lines,$(HANDSHAKE_DIR)/present,$$run,$$test); \
	done; \
	if [ $$status -eq 0 ]; then echo "command handshake bench: pass"; else echo "command handshake bench: FAIL"; fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Selftest
# ---------------------------------------------------------------------------

# A run that must fail with the given violation, and with nothing else
# that stops it early. Sets status to 1 where it does not.
# $(1): name of the sources, $(2): folder, $(3): run, $(4): violation,
# $(5): the run's test
handshake_detected = \
    log=$(2)/$(3).log; \
    read code bench result seconds < $(2)/$(3).done; \
    if $(call handshake_passed,$(2),$(3)); then \
        echo "handshake $(3): $(1) passes, fault not detected"; status=1; \
    elif [ "$$code" = 0 ] || [ "$$bench $$result" != "BENCH FAIL" ]; then \
        echo "handshake $(3): exit $$code with '$$bench $$result' on $(1), see $$log"; status=1; \
    elif ! grep -q -- "^FAIL $(5): .*$(4)" $$log; then \
        echo "handshake $(3): failed on $(1) without the violation '$(4)', see $$log"; status=1; \
    else \
        echo "handshake $(3): detected on $(1) in $$seconds s, $$(grep -c "^FAIL $(5): " $$log) violations, first:"; \
        grep -m 1 -- "^FAIL $(5): .*$(4)" $$log | sed 's/^/    /'; \
    fi; \
    $(call handshake_lines,$(2),$(3),$(5));

# The rtl/ and design.json of releases 5.0, 6.0 and 7.0 come from the
# repository's history through history_src of tests/history.mk, which stops
# with a message where the history is absent. Each run must fail on its
# release, with its own violation.
$(HANDSHAKE_OLD)/runs/%.done:
	@$(call handshake_sim,$*,$$(cat $(HANDSHAKE_OLD)/src/files.txt),$(@D))

$(HANDSHAKE_SKEW_OLD)/runs/%.done:
	@$(call handshake_sim,$*,$$(cat $(HANDSHAKE_SKEW_OLD)/src/files.txt),$(@D))

$(HANDSHAKE_PULSE_OLD)/runs/%.done:
	@$(call handshake_sim,$*,$$(cat $(HANDSHAKE_PULSE_OLD)/src/files.txt),$(@D))

bench-handshake-selftest:
	@$(call history_src,$(HANDSHAKE_COMMIT),$(HANDSHAKE_OLD)/src)
	@$(call history_src,$(HANDSHAKE_SKEW_COMMIT),$(HANDSHAKE_SKEW_OLD)/src)
	@$(call history_src,$(HANDSHAKE_PULSE_COMMIT),$(HANDSHAKE_PULSE_OLD)/src)
	@rm -rf $(HANDSHAKE_OLD)/runs $(HANDSHAKE_SKEW_OLD)/runs $(HANDSHAKE_PULSE_OLD)/runs
	@$(MAKE) --no-print-directory -j$(HANDSHAKE_JOBS) \
	    $(foreach run,$(HANDSHAKE_OLD_TESTS),$(HANDSHAKE_OLD)/runs/$(run).done) \
	    $(foreach run,$(HANDSHAKE_SKEW_TESTS),$(HANDSHAKE_SKEW_OLD)/runs/$(run).done) \
	    $(foreach run,$(HANDSHAKE_PULSE_TESTS),$(HANDSHAKE_PULSE_OLD)/runs/$(run).done)
	@status=0; \
	$(foreach run,$(HANDSHAKE_OLD_TESTS),\
	    $(call handshake_detected,release 5.0,$(HANDSHAKE_OLD)/runs,$(run),$(HANDSHAKE_EXPECT_$(run)),$(call handshake_test,$(run)))) \
	$(foreach run,$(HANDSHAKE_SKEW_TESTS),\
	    $(call handshake_detected,release 6.0,$(HANDSHAKE_SKEW_OLD)/runs,$(run),$(HANDSHAKE_EXPECT_$(run)),$(call handshake_test,$(run)))) \
	$(foreach run,$(HANDSHAKE_PULSE_TESTS),\
	    $(call handshake_detected,release 7.0,$(HANDSHAKE_PULSE_OLD)/runs,$(run),$(HANDSHAKE_EXPECT_$(run)),$(call handshake_test,$(run)))) \
	if [ $$status -eq 0 ]; then echo "command handshake selftest: every fault of releases 5.0, 6.0 and 7.0 detected"; \
	else echo "command handshake selftest: FAIL"; fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

# Each case spoils one file of a copy of rtl/. Its comment lines name the
# file, the run and the violation that the run must report. An optional
# args line gives the run's plusargs, which are otherwise +test=RUN.
handshake_field = sed -n 's/^\# $(2): //p' $(1)
handshake_case_args = args=$$($(call handshake_field,$(1),args)); args=$${args:-+test=$$run}; \
    test=$$(echo " $$args " | sed -n 's/.* +test=\([^ ]*\) .*/\1/p')

$(HANDSHAKE_DIR)/cases/%/case.done: tests/cases/%.sed
	@file=$$($(call handshake_field,$<,file)); run=$$($(call handshake_field,$<,run)); \
	$(call handshake_case_args,$<); \
	rm -rf $(@D) && mkdir -p $(@D) && cp -r rtl $(@D)/ && \
	if [ -n "$$run" ] && [ -n "$$test" ] && [ -f "rtl/$$file" ] && sed -f $< rtl/$$file > $(@D)/rtl/$$file && \
	    ! cmp -s rtl/$$file $(@D)/rtl/$$file; then \
	    $(call handshake_sim,$$run,$(addprefix $(@D)/,$(RTL)),$(@D),$$args); \
	fi; \
	touch $@

# A case that names no file, run, test or violation, or changes nothing,
# fails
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
	    run=$$($(call handshake_field,$$case,run)); \
	    $(call handshake_case_args,$$case); \
	    expect=$$($(call handshake_field,$$case,expect)); \
	    if [ -z "$$file" ] || [ -z "$$run" ] || [ -z "$$expect" ]; then \
	        echo "$$name: the case names no file, run or violation"; status=1; continue; \
	    fi; \
	    if [ -z "$$test" ]; then \
	        echo "$$name: the case's args '$$args' name no +test"; status=1; continue; \
	    fi; \
	    if [ ! -f "rtl/$$file" ] || cmp -s rtl/$$file $$folder/rtl/$$file; then \
	        echo "$$name: the case changed nothing"; status=1; continue; \
	    fi; \
	    $(call handshake_detected,$$name,$$folder,$$run,$$expect,$$test) \
	done; \
	if [ $$status -eq 0 ]; then echo "command handshake cases: every case detected"; \
	else echo "command handshake cases: FAIL"; fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Crossing delays
# ---------------------------------------------------------------------------

# A copy of dtu_cdc delays the request and the acknowledge into their
# synchronizers by 0 to 12.5 ns, up to the constraints' bound of one sample
# period, and fabric_cut_waits holds the first access after a one-cycle
# hresetn to the wait states that Interface section 7 gives at the rated
# clocks.
HANDSHAKE_DELAY_DIR     := $(HANDSHAKE_DIR)/delays
HANDSHAKE_DELAYS        := 0 4 8.3 12.5
HANDSHAKE_DELAY_WRITE   ?= 6
HANDSHAKE_DELAY_COMMAND ?= 17
HANDSHAKE_DELAY_RUNS    := $(foreach req,$(HANDSHAKE_DELAYS),$(foreach ack,$(HANDSHAKE_DELAYS),delay_$(req)_$(ack)))
HANDSHAKE_DELAY_RTL     := $(patsubst rtl/dtu_cdc.sv,$(HANDSHAKE_DELAY_DIR)/rtl/dtu_cdc.sv,$(RTL))

$(foreach run,$(HANDSHAKE_DELAY_RUNS),$(eval HANDSHAKE_ARGS_$(run) := +test=fabric_cut_waits \
    +d_req=$(word 2,$(subst _, ,$(run))) +d_ack=$(word 3,$(subst _, ,$(run))) \
    +cut_write_waits=$(HANDSHAKE_DELAY_WRITE) +cut_command_waits=$(HANDSHAKE_DELAY_COMMAND)))

.PHONY: bench-handshake-delays

# Each substitution of the script must have taken
$(HANDSHAKE_DELAY_DIR)/rtl/dtu_cdc.sv: rtl/dtu_cdc.sv tests/handshake_delays.sed
	@mkdir -p $(@D)
	@sed -f tests/handshake_delays.sed $< > $@
	@[ "$$(grep -c -e '(req_late)' -e '(ack_late)' -e '_late <= #' $@)" = 4 ] || \
	    { echo "$@: the delays did not apply to $<"; rm -f $@; exit 1; }

$(HANDSHAKE_DELAY_DIR)/runs/%.done: $(HANDSHAKE_DELAY_DIR)/rtl/dtu_cdc.sv
	@$(call handshake_sim,$*,$(HANDSHAKE_DELAY_RTL),$(@D))

bench-handshake-delays: $(HANDSHAKE_DELAY_DIR)/rtl/dtu_cdc.sv
	@rm -rf $(HANDSHAKE_DELAY_DIR)/runs
	@$(MAKE) --no-print-directory -j$(HANDSHAKE_JOBS) \
	    $(foreach run,$(HANDSHAKE_DELAY_RUNS),$(HANDSHAKE_DELAY_DIR)/runs/$(run).done)
	@status=0; \
	for run in $(HANDSHAKE_DELAY_RUNS); do \
	    read code bench result seconds < $(HANDSHAKE_DELAY_DIR)/runs/$$run.done; \
	    if $(call handshake_passed,$(HANDSHAKE_DELAY_DIR)/runs,$$run); then \
	        echo "handshake $$run: pass in $$seconds s"; \
	    else \
	        echo "handshake $$run: FAIL (exit $$code, $$bench $${result:-none}), see $(HANDSHAKE_DELAY_DIR)/runs/$$run.log"; \
	        grep -m 3 "^FAIL fabric_cut_waits: " $(HANDSHAKE_DELAY_DIR)/runs/$$run.log | sed 's/^/    /'; \
	        status=1; \
	    fi; \
	    grep -h "^fabric_cut_waits: .*, most " $(HANDSHAKE_DELAY_DIR)/runs/$$run.log | sed 's/^/    /'; \
	done; \
	if [ $$status -eq 0 ]; then \
	    echo "handshake with crossing delays: pass, at most $(HANDSHAKE_DELAY_WRITE) and $(HANDSHAKE_DELAY_COMMAND) wait states"; \
	else echo "handshake with crossing delays: FAIL"; fi; \
	exit $$status

# ===========================================================================
# crossings.mk: reset crossings between the clk and hclk domains
# ===========================================================================

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

CROSSINGS_DIR    := build/crossings
CROSSINGS        := python3 scripts/reset_crossings.py
CROSSINGS_DESIGN := $(or $(D2K_DESIGN),designs/dtu_2k.json)
CROSSINGS_CASES  := $(wildcard tests/cases/crossings_*.sed)
# Release 5.0, whose command word hresetn still cleared
CROSSINGS_COMMIT ?= 83b12ea
CROSSINGS_EXPECT := VIOLATION u_cdc.cmd_q (hclk, reset hresetn) ->

.PHONY: reset-crossings reset-crossings-selftest reset-crossings-history

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# Revision A from rtl/, then dtu-2k from the patched sources of revb-src
reset-crossings: $(REVB_SRC)/sources.sha256
	@status=0; \
	$(CROSSINGS) design.json --name dtu --out $(CROSSINGS_DIR)/dtu || status=1; \
	$(CROSSINGS) $(CROSSINGS_DESIGN) --name dtu-2k --out $(CROSSINGS_DIR)/dtu-2k || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Selftests
# ---------------------------------------------------------------------------

# The check must fail on its violation line, and never for want of a
# netlist, so exit status 1 is required.
# $(1): name, $(2): log, $(3): check arguments, $(4): line expected
crossings_fail = $(CROSSINGS) $(3) > $(2); status=$$?; \
    if [ $$status -eq 0 ]; then cat $(2); echo "$(1): not detected"; exit 1; fi; \
    if [ $$status -ne 1 ] || ! grep -qF -- "$(4)" $(2); then \
        cat $(2); echo "$(1): no line \"$(4)\""; exit 1; fi; \
    grep -m 1 -F -- "$(4)" $(2); \
    echo "$(1): detected"

# Each case spoils one file of a copy of rtl/
reset-crossings-selftest:
	@[ -n "$(CROSSINGS_CASES)" ] || { echo "reset crossings: no tests/cases/crossings_*.sed"; exit 1; }
	@for case in $(CROSSINGS_CASES); do \
	    name=$$(basename $$case .sed); \
	    folder=$(CROSSINGS_DIR)/selftest/$$name; \
	    file=$$(sed -n 's/^# file: //p' $$case); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$file" ] && [ -n "$$expect" ] || { echo "$$name: the case names no file or line"; exit 1; }; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/; \
	    sed -f $$case rtl/$$file > $$folder/rtl/$$file; \
	    if cmp -s rtl/$$file $$folder/rtl/$$file; then echo "$$name: the case changed nothing"; exit 1; fi; \
	    $(call crossings_fail,$$name,$$folder/check.log,design.json --base $$folder --name $$name --out $$folder,$$expect); \
	done

# Release 5.0's rtl/ and design.json, read from the repository's history
# with history_src of tests/history.mk
reset-crossings-history:
	@$(call history_src,$(CROSSINGS_COMMIT),$(CROSSINGS_DIR)/release-5.0/src)
	@$(call crossings_fail,release-5.0,$(CROSSINGS_DIR)/release-5.0/check.log,$(CROSSINGS_DIR)/release-5.0/src/design.json \
	    --base $(CROSSINGS_DIR)/release-5.0/src --name release-5.0 --out $(CROSSINGS_DIR)/release-5.0,$(CROSSINGS_EXPECT))

# ===========================================================================
# Reset paths into the command handshake's crossing registers
# ===========================================================================

RESET_PATHS_DIR    := build/resetpaths
RESET_PATHS_RULES  := tests/reset_paths.toml
RESET_PATHS        := python3 scripts/reset_paths.py
RESET_PATHS_CASES  := $(wildcard tests/cases/resetpaths_*.sed)
# Release 6.0, whose request rose on the sequencer's state
RESET_PATHS_COMMIT ?= 83dce26
RESET_PATHS_EXPECT := VIOLATION u_cdc.req (hclk, reset u_cdc.u_rst_req) <- u_cdc.hs_state (hclk, reset hresetn)

.PHONY: reset-paths reset-paths-selftest reset-paths-history

# Revision A from rtl/, then dtu-2k as reset-crossings reads it
reset-paths: $(REVB_SRC)/sources.sha256
	@status=0; \
	$(RESET_PATHS) design.json --rules $(RESET_PATHS_RULES) --name dtu --out $(RESET_PATHS_DIR)/dtu || status=1; \
	$(RESET_PATHS) $(CROSSINGS_DESIGN) --rules $(RESET_PATHS_RULES) --name dtu-2k --out $(RESET_PATHS_DIR)/dtu-2k || status=1; \
	exit $$status

# $(1): name, $(2): log, $(3): check arguments, $(4): line expected
reset_paths_fail = $(RESET_PATHS) $(3) > $(2); status=$$?; \
    if [ $$status -eq 0 ]; then cat $(2); echo "$(1): not detected"; exit 1; fi; \
    if [ $$status -ne 1 ] || ! grep -qF -- "$(4)" $(2); then \
        cat $(2); echo "$(1): no line \"$(4)\""; exit 1; fi; \
    grep -m 1 -F -- "$(4)" $(2); \
    echo "$(1): detected"

# Each case spoils one file of a copy of rtl/. An exception that no path
# meets must stop the check too, so one is added to a copy of the rules.
reset-paths-selftest:
	@[ -n "$(RESET_PATHS_CASES)" ] || { echo "reset paths: no tests/cases/resetpaths_*.sed"; exit 1; }
	@for case in $(RESET_PATHS_CASES); do \
	    name=$$(basename $$case .sed); \
	    folder=$(RESET_PATHS_DIR)/selftest/$$name; \
	    file=$$(sed -n 's/^# file: //p' $$case); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$file" ] && [ -n "$$expect" ] || { echo "$$name: the case names no file or line"; exit 1; }; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/; \
	    sed -f $$case rtl/$$file > $$folder/rtl/$$file; \
	    if cmp -s rtl/$$file $$folder/rtl/$$file; then echo "$$name: the case changed nothing"; exit 1; fi; \
	    $(call reset_paths_fail,$$name,$$folder/check.log,design.json --rules $(RESET_PATHS_RULES) --base $$folder --name $$name --out $$folder,$$expect); \
	done
	@folder=$(RESET_PATHS_DIR)/selftest/stale_exception; \
	rm -rf $$folder && mkdir -p $$folder; \
	{ cat $(RESET_PATHS_RULES); printf '\n[[exception]]\ntarget  = "u_cdc.ack"\nsources = ["u_cdc.req_last"]\nreason  = "none"\n'; } > $$folder/rules.toml; \
	$(RESET_PATHS) design.json --rules $$folder/rules.toml --name stale_exception --out $$folder > $$folder/check.log; \
	status=$$?; \
	if [ $$status -ne 2 ] || ! grep -qF "exception u_cdc.req_last -> u_cdc.ack matches no path" $$folder/check.log; then \
	    cat $$folder/check.log; echo "stale_exception: status $$status, not refused"; exit 1; fi; \
	grep -m 1 -F "matches no path" $$folder/check.log; \
	echo "stale_exception: refused"

# Release 6.0's rtl/ and design.json, read from the repository's history
# with history_src of tests/history.mk
reset-paths-history:
	@$(call history_src,$(RESET_PATHS_COMMIT),$(RESET_PATHS_DIR)/release-6.0/src)
	@$(call reset_paths_fail,release-6.0,$(RESET_PATHS_DIR)/release-6.0/check.log,$(RESET_PATHS_DIR)/release-6.0/src/design.json \
	    --rules $(RESET_PATHS_RULES) --base $(RESET_PATHS_DIR)/release-6.0/src --name release-6.0 --out $(RESET_PATHS_DIR)/release-6.0,$(RESET_PATHS_EXPECT))

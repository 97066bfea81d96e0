# ===========================================================================
# Makefile: synthesis, equivalence and layout stages of dtu
# ===========================================================================

TOP          := dtu
# Sources in the order that sign-off reads them
RTL          := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
CONSTRAINTS  := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
SDC_FUNC     := constraints/dtu_func.sdc

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SRAM         := sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

SYNTH_DIR    := build/synth
EQUIV_DIR    := build/equiv
FLOW_DIR     := build/flow
VIEW_DIR     := build/flow/views
STAMP_DIR    := build/stamps

NETLIST      := $(SYNTH_DIR)/$(TOP).v
SRAM_LIBS    := $(VIEW_DIR)/$(SRAM)_slow.lib $(VIEW_DIR)/$(SRAM)_fast.lib
SRAM_LEF     := $(VIEW_DIR)/$(SRAM).lef

include tools/tools.mk

.PHONY: all synth equiv equiv-synth equiv-place views clean versions FORCE
.DELETE_ON_ERROR:

all: synth

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp holds the hashes of a step's inputs and its command. It is
# rewritten only when these change, so a step reruns on new content and
# never on a new date alone.
# $(1): stamp name, $(2): input files, $(3): command words
define stamp_rule
$(STAMP_DIR)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(eval $(call stamp_rule,synth,$(RTL) $(CONSTRAINTS) $(SYNTH_INPUTS),effort $(SYNTH_EFFORT)))

$(NETLIST): $(STAMP_DIR)/synth.sha256
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) $(SDC_FUNC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# ---------------------------------------------------------------------------
# Equivalence against the RTL
# ---------------------------------------------------------------------------

PLACED_NETLIST ?= $(FLOW_DIR)/$(TOP)_placed.v
EQUIV_INPUTS   := $(RTL) $(PROVE_INPUTS) scripts/drop_ports.py

$(eval $(call stamp_rule,equiv-synth,$(NETLIST) $(EQUIV_INPUTS),prove))
$(eval $(call stamp_rule,equiv-place,$(PLACED_NETLIST) $(EQUIV_INPUTS),prove))

$(EQUIV_DIR)/%.pass: $(STAMP_DIR)/equiv-%.sha256
	@mkdir -p $(EQUIV_DIR)
	$(PROVE) $(if $(filter synth,$*),$(NETLIST),$(PLACED_NETLIST)) $(SYNTH_DIR)/stages $(EQUIV_DIR)/$* $(RTL) \
	    > $(EQUIV_DIR)/$*.log 2>&1 || { tail -20 $(EQUIV_DIR)/$*.log; exit 1; }
	@$(PROVE_SUMMARY) $(EQUIV_DIR)/$*.log
	@touch $@

equiv-synth: $(EQUIV_DIR)/synth.pass
equiv-place: $(EQUIV_DIR)/place.pass
equiv: equiv-synth $(if $(wildcard $(PLACED_NETLIST)),equiv-place)

# ---------------------------------------------------------------------------
# Run-time SRAM views
# ---------------------------------------------------------------------------

$(eval $(call stamp_rule,sram-lib,$(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib scripts/relax_lib.py,relax_lib))
$(eval $(call stamp_rule,sram-lef,$(SRAM_DIR)/lef/$(SRAM).lef flow/macro_views.tcl flow/settings.tcl,macro_views))

# The kit has a typical view only, which each corner reads as a copy of
# its own. The LEF step writes these copies as well, so they come last.
$(SRAM_LEF): $(STAMP_DIR)/sram-lef.sha256
	tclsh flow/macro_views.tcl

$(VIEW_DIR)/$(SRAM)_%.lib: $(STAMP_DIR)/sram-lib.sha256 $(SRAM_LEF)
	python3 scripts/relax_lib.py --suffix _$* $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib $@

views: $(SRAM_LIBS) $(SRAM_LEF)

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# Each stage runs flow/NAME.tcl, which reads the database of the stage
# before it and writes $(FLOW_DIR)/NN_NAME.odb.
FLOW_SHARED  := flow/settings.tcl flow/common.tcl $(CONSTRAINTS) $(SRAM_LIBS) $(SRAM_LEF)

stage_name    = $(word 2,$(subst _, ,$(1)))

# $(1): stage, $(2): what it reads beside the shared files
define stage_rule
$(eval $(call stamp_rule,$(1),flow/$(call stage_name,$(1)).tcl $(FLOW_SHARED) $(2),layout))

$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha256
	@mkdir -p $(FLOW_DIR)
	DTU_FLOW_DIR=$(FLOW_DIR) DTU_NETLIST=$(NETLIST) $(LAYOUT) -log $(FLOW_DIR)/$(1).log flow/$(call stage_name,$(1)).tcl

.PHONY: $(call stage_name,$(1))
$(call stage_name,$(1)): $(FLOW_DIR)/$(1).odb
endef

$(eval $(call stage_rule,01_floorplan,$(NETLIST)))
$(eval $(call stage_rule,02_pdn,$(FLOW_DIR)/01_floorplan.odb))
$(eval $(call stage_rule,03_place,$(FLOW_DIR)/02_pdn.odb))
$(eval $(call stage_rule,04_cts,$(FLOW_DIR)/03_place.odb))
$(eval $(call stage_rule,05_route,$(FLOW_DIR)/04_cts.odb))
$(eval $(call stage_rule,06_finish,$(FLOW_DIR)/05_route.odb))

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(FLOW_DIR) $(STAMP_DIR)

versions:
	@$(TOOL_VERSIONS)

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

# Sample clock period of the grade, read by the constraints
CLK_PERIOD   ?= 12.5
export DTU_CLK_PERIOD := $(CLK_PERIOD)

SRAM         := sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_COUNT   := 8
# Delay buffer of the level, read by the layout settings, and the settings
# file that it adds (dtu-2k)
BUFFER       ?= 1k
export DTU_BUFFER := $(BUFFER)
LEVEL_SETTINGS ?=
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
	@new=$$@.$$$$$$$$.new; { sha256sum $(2); echo '$(3) period $(CLK_PERIOD)'; } > $$$$new && \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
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
$(eval $(call stamp_rule,sram-lef,$(SRAM_DIR)/lef/$(SRAM).lef flow/macro_views.tcl flow/settings.tcl $(LEVEL_SETTINGS),macro_views))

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
FLOW_SHARED  := flow/settings.tcl $(LEVEL_SETTINGS) flow/common.tcl $(CONSTRAINTS) $(SRAM_LIBS) $(SRAM_LEF)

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
$(eval $(call stage_rule,03_place,$(FLOW_DIR)/02_pdn.odb flow/spares.tcl flow/reports.tcl))
$(eval $(call stage_rule,04_cts,$(FLOW_DIR)/03_place.odb flow/reports.tcl flow/clock_cluster.tcl))
$(eval $(call stage_rule,05_route,$(FLOW_DIR)/04_cts.odb flow/reports.tcl flow/detail.tcl $(LAYOUT_HOOKS)))
$(eval $(call stage_rule,06_eco,$(FLOW_DIR)/05_route.odb flow/reports.tcl flow/detail.tcl))
$(eval $(call stage_rule,07_finish,$(FLOW_DIR)/06_eco.odb scripts/merge_gds.py flow/picture.tcl))

# The finish stage also writes the DEF, netlists, GDS and picture for sign-off
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(FLOW_DIR)/routed.png: $(FLOW_DIR)/07_finish.odb ;

.PHONY: gds layout
gds: $(FLOW_DIR)/final.gds
layout: gds picture

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(FLOW_DIR) $(STAMP_DIR)

versions:
	@$(TOOL_VERSIONS)

# ---------------------------------------------------------------------------
# Scan shift and reset X checks
# ---------------------------------------------------------------------------

SCAN_DIR      := build/scan
XCHECK_DIR    := build/xcheck
CELL_MODELS   := $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/,primitives.v sky130_fd_sc_hd.v)
SRAM_MODEL    := tb/models/$(SRAM).v
SCAN_FAULTS   := scan_swapped_scd scan_gate_enable_low scan_port_gate_tied
XCHECK_FAULTS := xcheck_state_reset

.PHONY: scan-shift scan-shift-selftest xcheck xcheck-selftest

# The RTL's macro definitions, for simulations that read the RTL
RTL_SIM_DEFINES = $(foreach define,$(SYNTH_DEFINES),$(call SIM_DEFINE,$(define)))

# $(1): netlist, $(2): folder for the chain report and the log
scan_shift = mkdir -p $(2) && \
    python3 scripts/scan_shift.py $(1) --plusargs $(2)/chains.args --report $(2)/chains.tsv && \
    ( $(call SIM_CELLS,scan_shift_tb) $(RTL_SIM_DEFINES) tests/scan/scan_shift_tb.sv $(1) $(CELL_MODELS) $(SRAM_MODEL) \
        $$(cat $(2)/chains.args) > $(2)/sim.log 2>&1; \
      status=$$?; grep -h '^chain' $(2)/sim.log; exit $$status )

# $(1): folder for the log, $(2): design sources
reset_x = mkdir -p $(1) && \
    ( $(call SIM_CELLS,reset_x_tb) $(RTL_SIM_DEFINES) tests/xcheck/reset_x_tb.sv $(2) $(CELL_MODELS) $(SRAM_MODEL) > $(1)/sim.log 2>&1; \
      status=$$?; grep -h -e ' ns  ' -e 'cycles checked' -e 'reset X check' $(1)/sim.log; exit $$status )

scan-shift: $(PLACED_NETLIST)
	@$(call scan_shift,$(PLACED_NETLIST),$(SCAN_DIR))

xcheck: $(NETLIST)
	@echo "Netlist $(NETLIST)"; $(call reset_x,$(XCHECK_DIR)/netlist,$(NETLIST))
	@echo "RTL"; $(call reset_x,$(XCHECK_DIR)/rtl,$(RTL))

# Every case in tests/cases must make its check fail
scan-shift-selftest: $(PLACED_NETLIST)
	@for case in $(SCAN_FAULTS); do \
	    python3 scripts/netlist_fault.py tests/cases/$$case.txt $(PLACED_NETLIST) $(SCAN_DIR)/$$case/dtu.v || exit 1; \
	    if $(call scan_shift,$(SCAN_DIR)/$$case/dtu.v,$(SCAN_DIR)/$$case); then echo "$$case: not detected"; exit 1; fi; \
	    echo "$$case: detected"; \
	done

xcheck-selftest: $(NETLIST)
	@for case in $(XCHECK_FAULTS); do \
	    python3 scripts/netlist_fault.py tests/cases/$$case.txt $(NETLIST) $(XCHECK_DIR)/$$case/dtu.v || exit 1; \
	    if $(call reset_x,$(XCHECK_DIR)/$$case,$(XCHECK_DIR)/$$case/dtu.v); then echo "$$case: not detected"; exit 1; fi; \
	    echo "$$case: detected"; \
	done

# ---------------------------------------------------------------------------
# Layout timing, picture and floorplan checks
# ---------------------------------------------------------------------------

REPORT_DIR     := $(FLOW_DIR)/reports
PLACED_DEF     := $(FLOW_DIR)/03_place.def
FLOORPLAN_DEF  := $(FLOW_DIR)/01_floorplan.def
PLACED_PICTURE := $(FLOW_DIR)/placed.png
SELFTEST_DIR   := $(FLOW_DIR)/selftest
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.sed)

.PHONY: timing picture check-floorplan check-floorplan-selftest check-floorplan-routed check-floorplan-routed-selftest

# Each stage writes its DEF beside its database
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;
$(PLACED_NETLIST): $(FLOW_DIR)/03_place.odb ;

$(eval $(call stamp_rule,timing,flow/timing.tcl $(FLOW_SHARED) $(FLOW_DIR)/03_place.odb,timing))
$(eval $(call stamp_rule,picture,flow/picture.tcl flow/settings.tcl $(SRAM_LEF) $(PLACED_DEF),picture))

# Slow corner in both modes, on placement parasitics
$(REPORT_DIR)/timing_func.summary $(REPORT_DIR)/timing_shift.summary &: $(STAMP_DIR)/timing.sha256
	DTU_FLOW_DIR=$(FLOW_DIR) DTU_MODE=func $(LAYOUT) -log $(FLOW_DIR)/timing_func.log flow/timing.tcl
	DTU_FLOW_DIR=$(FLOW_DIR) DTU_MODE=shift $(LAYOUT) -log $(FLOW_DIR)/timing_shift.log flow/timing.tcl

timing: $(REPORT_DIR)/timing_func.summary $(REPORT_DIR)/timing_shift.summary
	@cat $^

# Insertion delay, skew and tree size of each clock at both corners, on
# extracted wires once the stage is routed. CLOCK_REPORT_DIR may lie
# outside FLOW_DIR, so that a finished layout is only read.
CLOCK_STAGE      ?= 06_eco
CLOCK_REPORT_DIR ?= $(REPORT_DIR)

.PHONY: clock-report

clock-report: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	@mkdir -p $(CLOCK_REPORT_DIR)
	@for corner in slow fast; do \
	    log=$(CLOCK_REPORT_DIR)/clock_$(CLOCK_STAGE)_$$corner.log; \
	    DTU_FLOW_DIR=$(FLOW_DIR) DTU_STAGE=$(CLOCK_STAGE) DTU_CORNER=$$corner DTU_CLOCK_DIR=$(CLOCK_REPORT_DIR) \
	        $(LAYOUT) -log $$log flow/clock_report.tcl > /dev/null || { tail -20 $$log; exit 1; }; \
	    cat $(CLOCK_REPORT_DIR)/clock_$(CLOCK_STAGE)_$$corner.rpt; echo; \
	done

# Worst path of each timing group of the routed block on the sign-off
# parasitics, one session for each mode and corner. Revision B takes
# FLOW_DIR=build/revb/flow SIGNOFF_NAME=dtu-b. PATH_REPORT_DIR may lie
# outside FLOW_DIR, so that a finished layout is only read.
PATH_MODES      := func shift
PATH_CORNERS    := slow fast
PATH_REPORT_DIR ?= $(REPORT_DIR)
# A trial stage before the tree (03_place) is read with placement
# parasitics and ideal clocks
PATH_STAGE      ?= 07_finish

.PHONY: path-report

path-report:
	@mkdir -p $(PATH_REPORT_DIR)
	@for mode in $(PATH_MODES); do for corner in $(PATH_CORNERS); do \
	    name=paths_$${mode}_$$corner; \
	    DTU_FLOW_DIR=$(FLOW_DIR) DTU_SIGNOFF_DIR=build/signoff/$(SIGNOFF_NAME) DTU_PATHS_DIR=$(PATH_REPORT_DIR) \
	    DTU_MODE=$$mode DTU_CORNER=$$corner DTU_PATH_STAGE=$(PATH_STAGE) \
	        $(LAYOUT) -log $(PATH_REPORT_DIR)/$$name.log flow/path_report.tcl > /dev/null \
	        || { tail -20 $(PATH_REPORT_DIR)/$$name.log; exit 1; }; \
	    cat $(PATH_REPORT_DIR)/$$name.txt; echo; \
	done; done

$(PLACED_PICTURE): $(STAMP_DIR)/picture.sha256
	DTU_PICTURE_DEF=$(PLACED_DEF) DTU_PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -5 $(FLOW_DIR)/picture.log; exit 1; }

picture: $(PLACED_PICTURE)

# The router's global route of the placed block, before the tree, and a
# picture of the congestion from the picture tool's own global route
.PHONY: congestion congestion-picture

congestion: $(FLOW_DIR)/03_place.odb
	DTU_FLOW_DIR=$(FLOW_DIR) $(LAYOUT) -log $(FLOW_DIR)/congestion.log flow/congestion.tcl > /dev/null
	@grep -A10 'GRT-0096' $(FLOW_DIR)/congestion.log; grep -h -e 'GRT-9011' -e '^congestion:' $(FLOW_DIR)/congestion.log || true

congestion-picture: $(FLOW_DIR)/03_place.odb
	DTU_PICTURE_DEF=$(PLACED_DEF) DTU_PICTURE_PNG=$(FLOW_DIR)/congestion.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/congestion_picture.tcl > $(FLOW_DIR)/congestion_picture.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/congestion_picture.log; exit 1; }

# The supply points of the level's sign-off configuration must be those
# that scripts/power_sources.tcl finds on the level's routed grid
POWER_TOML       ?= signoff/dtu_base_power.toml
POWER_SOURCES_CASE := tests/cases/power_sources_moved.sed

.PHONY: power-sources power-sources-selftest

# $(1): configuration with the points
power_sources_compare = python3 -c 'import re, sys; \
    points = lambda text: re.findall(r"\[\"met5\", [0-9.]+, [0-9.]+\]", text); \
    grid, listed = points(open(sys.argv[1]).read()), points(open(sys.argv[2]).read()); \
    print("power sources: %d points on the grid, %d listed in %s" % (len(grid), len(listed), sys.argv[2])); \
    sys.exit(not grid or grid != listed)' $(REPORT_DIR)/power_sources.txt $(1)

$(REPORT_DIR)/power_sources.txt: $(FLOW_DIR)/final.def scripts/power_sources.tcl
	@mkdir -p $(REPORT_DIR)
	DTU_FLOW_DIR=$(FLOW_DIR) DTU_POWER_DEF=$(FLOW_DIR)/final.def openroad -no_init -exit scripts/power_sources.tcl \
	    > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	grep -e '^sources' -e '^    \[' -e '^\]' $@.log > $@

power-sources: $(REPORT_DIR)/power_sources.txt
	@$(call power_sources_compare,$(POWER_TOML))

# One point moved by a strap pitch must fail the comparison
power-sources-selftest: $(REPORT_DIR)/power_sources.txt
	@mkdir -p $(SELFTEST_DIR)
	sed -f $(POWER_SOURCES_CASE) $(POWER_TOML) > $(SELFTEST_DIR)/power_sources_moved.toml
	@if cmp -s $(POWER_TOML) $(SELFTEST_DIR)/power_sources_moved.toml; then echo "power sources: the case changed nothing"; exit 1; fi
	@if $(call power_sources_compare,$(SELFTEST_DIR)/power_sources_moved.toml); then \
	    echo "power sources: moved point not detected"; exit 1; \
	else echo "power sources: moved point detected"; fi

check-floorplan: $(FLOW_DIR)/03_place.odb
	$(CHECK_FLOORPLAN) --floorplan $(FLOORPLAN_DEF) $(PLACED_DEF)

# Each case spoils the placed DEF in one way, and the check must fail with
# the lines that the case expects
check-floorplan-selftest: $(FLOW_DIR)/03_place.odb
	@mkdir -p $(SELFTEST_DIR)
	@for case in $(FLOORPLAN_CASES); do \
	    name=$$(basename $$case .sed); \
	    sed -f $$case $(PLACED_DEF) > $(SELFTEST_DIR)/$$name.def; \
	    if $(CHECK_FLOORPLAN) $(SELFTEST_DIR)/$$name.def > $(SELFTEST_DIR)/$$name.log; then \
	        echo "$$name: not detected"; exit 1; fi; \
	    sed -n 's/^# expect: //p' $$case | while IFS= read -r line; do \
	        grep -qF -- "$$line" $(SELFTEST_DIR)/$$name.log || { echo "$$name: no line '$$line'"; exit 1; }; \
	    done || exit 1; \
	    echo "$$name: detected"; \
	done

# The routed DEF is read as it stands and never rebuilt from here. Beyond
# placement's checks, the routed block's wires and vias must keep to the
# signal layers, antenna diodes may stand in strips and channels, scan
# chains may pass port gates that timing repair remapped into a NAND and an
# inverter, and utilization is reported against the placement limits
# without being held to them.
ROUTED_DEF := $(FLOW_DIR)/final.def

check-floorplan-routed:
	@test -f $(ROUTED_DEF) || { echo "$(ROUTED_DEF): no routed DEF"; exit 1; }
	$(CHECK_FLOORPLAN) --floorplan $(FLOORPLAN_DEF) $(ROUTED_DEF)

# The case moves the first met4 wire of the signal nets onto met5
check-floorplan-routed-selftest:
	@test -f $(ROUTED_DEF) || { echo "$(ROUTED_DEF): no routed DEF"; exit 1; }
	@mkdir -p $(SELFTEST_DIR)
	@sed '0,/^ *NEW met4 (/s//      NEW met5 (/' $(ROUTED_DEF) > $(SELFTEST_DIR)/routed_wire_on_met5.def
	@if $(CHECK_FLOORPLAN) $(SELFTEST_DIR)/routed_wire_on_met5.def > $(SELFTEST_DIR)/routed_wire_on_met5.log; then \
	    echo "routed_wire_on_met5: not detected"; exit 1; fi
	@grep -qF -- "FAIL  1 signal nets outside met1-met4" $(SELFTEST_DIR)/routed_wire_on_met5.log || \
	    { echo "routed_wire_on_met5: no line 'FAIL  1 signal nets outside met1-met4'"; exit 1; }
	@echo "routed_wire_on_met5: detected"

# ---------------------------------------------------------------------------
# Local density
# ---------------------------------------------------------------------------

# A flow folder's own SRAM view is read where it has one
DENSITY_SRAM_LEF = $(firstword $(wildcard $(FLOW_DIR)/views/$(SRAM).lef) $(SRAM_LEF))
CHECK_DENSITY    = python3 scripts/check_density.py --settings flow/settings.tcl --sram-lef $(DENSITY_SRAM_LEF)
DENSITY_CASE    := tests/cases/density_crowded_window.sed

.PHONY: check-density check-density-selftest

# Placement of the build's own flow folder is brought up to date first.
# Any other FLOW_DIR, a release base among them, is only read, so that make
# never rebuilds it from here, and a missing placed DEF fails the check.
check-density: $(if $(filter build/flow,$(FLOW_DIR)),$(FLOW_DIR)/03_place.odb)
	$(CHECK_DENSITY) $(PLACED_DEF) $$(test -f $(FLOW_DIR)/final.def && echo $(FLOW_DIR)/final.def)

# The case piles 300 cells of the placed DEF into one window, and the
# check must fail with the lines that the case expects
check-density-selftest: $(FLOW_DIR)/03_place.odb
	@mkdir -p $(SELFTEST_DIR)
	@sed -f $(DENSITY_CASE) $(PLACED_DEF) > $(SELFTEST_DIR)/density_crowded_window.def
	@moved=$$(diff $(PLACED_DEF) $(SELFTEST_DIR)/density_crowded_window.def | grep -c '^>'); \
	if $(CHECK_DENSITY) $(SELFTEST_DIR)/density_crowded_window.def > $(SELFTEST_DIR)/density_crowded_window.log; then \
	    echo "density: $$moved cells moved, not detected"; exit 1; fi; \
	sed -n 's/^# expect: //p' $(DENSITY_CASE) | while IFS= read -r line; do \
	    grep -qF -- "$$line" $(SELFTEST_DIR)/density_crowded_window.log || { echo "density: no line '$$line'"; exit 1; }; \
	done || exit 1; \
	grep -h 'FAIL' $(SELFTEST_DIR)/density_crowded_window.log; \
	echo "density: $$moved cells moved, detected"

# ---------------------------------------------------------------------------
# Placement gate
# ---------------------------------------------------------------------------

# Fails on a constraint that matches nothing, an unconstrained endpoint,
# an illegal macro or an unconnected supply pin, in either mode.
PLACE_GATE_CASE := tests/cases/place_gate_misspelt_port.sed

.PHONY: place-gate place-gate-selftest

$(eval $(call stamp_rule,place-gate,flow/place_checks.tcl scripts/place_gate.py $(FLOW_SHARED) $(FLOW_DIR)/03_place.odb,gate))

$(REPORT_DIR)/place_gate.pass: $(STAMP_DIR)/place-gate.sha256
	@mkdir -p $(REPORT_DIR)
	DTU_FLOW_DIR=$(FLOW_DIR) DTU_MODE=func $(LAYOUT) -log $(REPORT_DIR)/place_gate_func.log flow/place_checks.tcl > /dev/null
	DTU_FLOW_DIR=$(FLOW_DIR) DTU_MODE=shift $(LAYOUT) -log $(REPORT_DIR)/place_gate_shift.log flow/place_checks.tcl > /dev/null
	python3 scripts/place_gate.py --macros $(SRAM_COUNT) $(REPORT_DIR)/place_gate_func.log $(REPORT_DIR)/place_gate_shift.log
	@touch $@

place-gate: $(REPORT_DIR)/place_gate.pass

place-gate-selftest: $(FLOW_DIR)/03_place.odb
	@mkdir -p $(SELFTEST_DIR)
	sed -f $(PLACE_GATE_CASE) $(SDC_FUNC) > $(SELFTEST_DIR)/misspelt_func.sdc
	DTU_FLOW_DIR=$(FLOW_DIR) DTU_MODE=func DTU_SDC_FUNC=$(SELFTEST_DIR)/misspelt_func.sdc \
	    $(LAYOUT) -log $(SELFTEST_DIR)/place_gate_func.log flow/place_checks.tcl > /dev/null
	@if python3 scripts/place_gate.py --macros $(SRAM_COUNT) $(SELFTEST_DIR)/place_gate_func.log; then \
	    echo "place gate: misspelt port not detected"; exit 1; \
	else echo "place gate: misspelt port detected"; fi

# ---------------------------------------------------------------------------
# Model number formats
# ---------------------------------------------------------------------------

.PHONY: model-check model-check-selftest

# Both generators over a whole 10 s segment against the exact cubic
model-check:
	python3 scripts/model_error.py

# Without the residues the same run must miss both bounds
model-check-selftest:
	@if python3 scripts/model_error.py --no-residues; then \
	    echo "model check: plain 48-bit generators not detected"; exit 1; \
	else echo "model check: plain 48-bit generators detected"; fi

# ---------------------------------------------------------------------------
# Reference model branches
# ---------------------------------------------------------------------------

BENCH_DIR     := build/bench
BENCH_SOURCES := $(SRAM_MODEL) $(RTL) $(CELL_MODELS) model/dtu_ref_pkg.sv tb/dtu_tb.sv
BRANCH_PERIOD := 10

.PHONY: bench-branches bench-branch-selftest

# The ahb run, the widest in branches, at the clk period of the 100 MHz
# grade. It passes on a clean exit whose last bench line is BENCH PASS.
# $(1): folder for the log, $(2): macro definitions
bench_ahb = mkdir -p $(1) && \
    ( $(call SIM_CELLS,dtu_tb) $(foreach define,$(2),$(call SIM_DEFINE,$(define))) $(BENCH_SOURCES) \
        +test=ahb +period_ns=$(BRANCH_PERIOD) > $(1)/sim.log 2>&1; \
      status=$$?; grep -h -e 'branches' -e '^BENCH' $(1)/sim.log; \
      [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(1)/sim.log && \
      [ "$$(grep '^BENCH' $(1)/sim.log | tail -1)" = "BENCH PASS" ] )

bench-branches:
	@$(call bench_ahb,$(BENCH_DIR)/branches)

# With the old limit of 64 branches the same run must stop on the overflow
bench-branch-selftest:
	@if $(call bench_ahb,$(BENCH_DIR)/branch_selftest,DTU_REF_MAX_BRANCH=64); then \
	    echo "model branches: limit of 64 not detected"; exit 1; fi; \
	if grep -q 'over the limit of 64 ' $(BENCH_DIR)/branch_selftest/sim.log; \
	then echo "model branches: limit of 64 detected"; \
	else echo "model branches: limit of 64 failed without the overflow message"; exit 1; fi

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

SIGNOFF := signoff run signoff/dtu.toml

.PHONY: ci ci-function ci-layout ci-checks ci-g100 ci-d2k

# Coverage joins the function checks from RTL freeze on
ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

ci-layout: place place-gate check-floorplan check-density equiv-synth equiv-place
	$(SIGNOFF) --early $(PLACED_DEF)

ci-checks: place-gate-selftest check-floorplan-selftest check-density-selftest scan-shift scan-shift-selftest \
           xcheck xcheck-selftest model-check model-check-selftest bench-branches bench-branch-selftest \
           reset-crossings reset-crossings-selftest reset-crossings-history bench-handshake bench-handshake-selftest \
           bench-handshake-cases bench-handshake-delays reset-paths reset-paths-selftest reset-paths-history

# The grade's bench at 10 ns, and its placed block
ci-g100:
	signoff run signoff/dtu_100.toml --only lock,design,bench --out build/signoff/dtu-100-function
	$(MAKE) g100-place g100-place-gate g100-check-floorplan
	signoff run signoff/dtu_100.toml --early $(G100_DIR)/flow/03_place.def

# The derivative's bench with its organization check, the side-by-side
# check against revision B, and its placed block. The released levels'
# netlists must equal release 8.0's.
ci-d2k: revb-src
	signoff run signoff/dtu_2k.toml --only lock,design,bench --out build/signoff/dtu-2k-function
	$(MAKE) bench-2k-organization bench-2k-organization-selftest bench-2k-side bench-2k-side-selftest
	$(MAKE) bench-2k-gating bench-2k-gating-selftest bench-history-side bench-history-side-selftest
	$(MAKE) d2k-place d2k-place-gate d2k-check-floorplan d2k-check-density d2k-equiv-synth
	signoff run signoff/dtu_2k.toml --early $(D2K_DIR)/flow/03_place.def --out build/signoff/dtu-2k-early
	$(MAKE) release-netlists release-netlists-selftest

ci: ci-function ci-layout ci-checks ci-g100 ci-d2k

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

FINAL_NETLIST := $(FLOW_DIR)/dtu_final.v

.PHONY: signoff signoff-run signoff-revb own-checks-grade idle-ratio idle-ratio-revb idle-ratio-selftest scan-shift-final equiv-final scan-enable scan-enable-selftest own-checks own-checks-revb handoff-revb revb-scan-enable

$(FINAL_NETLIST): $(FLOW_DIR)/final.gds ;

# The sign-off command on revision A, then its power check over the idle
# stretch, which the idle ratio compares with full load
signoff-run: gds
	signoff run signoff/dtu.toml --record || true
	signoff run signoff/dtu_idle.toml --only power --out build/signoff/dtu-idle || true

# The sign-off command on revision B, the ECO on revision A's routed block,
# then its own idle power check
signoff-revb: revb-eco
	signoff run signoff/dtu_b.toml --record || true
	signoff run signoff/dtu_b_idle.toml --only power --out build/signoff/dtu-b-idle || true

idle-ratio:
	python3 scripts/idle_ratio.py

idle-ratio-revb:
	python3 scripts/idle_ratio.py --full build/signoff/dtu-b/report.json \
	    --idle build/signoff/dtu-b-idle/report.json

# Full load against itself must miss the 15% bound
idle-ratio-selftest:
	@if python3 scripts/idle_ratio.py --idle build/signoff/dtu/report.json; then \
	    echo "idle ratio: full load taken as idle not detected"; exit 1; \
	else echo "idle ratio: full load taken as idle detected"; fi

scan-shift-final: $(FINAL_NETLIST)
	@$(call scan_shift,$(FINAL_NETLIST),$(SCAN_DIR)/final)

# The routed netlist against the RTL by proof. The sign-off command's own
# comparison settles a few compare points by random cycles only.
equiv-final: $(FINAL_NETLIST)
	@mkdir -p $(EQUIV_DIR)
	$(PROVE) $(FINAL_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR)/final $(RTL) \
	    > $(EQUIV_DIR)/final.log 2>&1 || { tail -20 $(EQUIV_DIR)/final.log; exit 1; }
	@$(PROVE_SUMMARY) $(EQUIV_DIR)/final.log

# Checks of one layout, for any level, the floorplan check on the routed
# DEF too, since the legalizations after placement may move logic
own-checks-grade: scan-shift-final xcheck check-floorplan check-floorplan-routed check-density equiv-final scan-enable \
    power-sources

own-checks: own-checks-grade model-check idle-ratio idle-ratio-selftest scan-enable-selftest reset-crossings \
    reset-paths bench-handshake bench-handshake-delays

own-checks-revb: revb-count revb-count-selftest revb-metal-selftest revb-equiv revb-equiv-reva revb-scan-shift \
    revb-xcheck idle-ratio-revb revb-scan-enable

revb-scan-enable: revb-eco
	$(MAKE) scan-enable FLOW_DIR=$(REVB_FLOW) HANDOFF_DIR=$(REVB_HANDOFF_DIR) SIGNOFF_NAME=dtu-b \
	    STAMP_DIR=$(REVB_DIR)/stamps -o $(REVB_FLOW)/07_finish.odb -o $(REVB_FLOW)/final.gds

# Hand-off views of revision B, from its ECO database and its sign-off
# parasitics. The ECO stage's results are taken as they are.
REVB_HANDOFF_DIR := build/views_b

handoff-revb: revb-eco
	$(MAKE) handoff FLOW_DIR=$(REVB_FLOW) HANDOFF_DIR=$(REVB_HANDOFF_DIR) SIGNOFF_NAME=dtu-b \
	    STAMP_DIR=$(REVB_DIR)/stamps -o $(REVB_FLOW)/07_finish.odb -o $(REVB_FLOW)/final.gds

# Both revisions from a clean checkout. Every step runs, and the verdicts
# are read at the end from the reports: the sign-off command's last line
# for each revision, and each own check's exit status.
signoff: signoff-run signoff-revb signoff-g100 signoff-d2k
	@status=0; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff-revb || status=1; \
	$(MAKE) g100-handoff || status=1; \
	$(MAKE) d2k-handoff || status=1; \
	$(MAKE) views-corners-selftest || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k own-checks-revb || status=1; \
	$(MAKE) own-checks-g100 || status=1; \
	$(MAKE) own-checks-d2k || status=1; \
	$(MAKE) release-netlists || status=1; \
	$(MAKE) path-report || status=1; \
	$(MAKE) path-report FLOW_DIR=$(REVB_FLOW) SIGNOFF_NAME=dtu-b || status=1; \
	$(MAKE) g100-path-report || status=1; \
	$(MAKE) d2k-path-report || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) g100-clock-report || status=1; \
	$(MAKE) d2k-clock-report || status=1; \
	for name in dtu dtu-b dtu-100 dtu-2k; do \
	    python3 -c "import json,sys; v=json.load(open('build/signoff/$$name/report.json'))['verdict']; print('sign-off verdict $$name:', v); sys.exit(v != 'PASS')" || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Hand-off views of the block
# ---------------------------------------------------------------------------

HANDOFF_DIR       := build/views
HANDOFF_CORNERS   := slow typical fast
HANDOFF_MODES     := func shift
SIGNOFF_NAME      ?= $(TOP)
SIGNOFF_SPEF      := $(wildcard build/signoff/$(SIGNOFF_NAME)/parasitics/*.spef)
TYPICAL_SRAM_LIB  := $(VIEW_DIR)/$(SRAM)_typical.lib

HANDOFF_TIMING    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SHIFT     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_shift_$(corner).lib)
HANDOFF_SDC       := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_VIEWS     := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_TIMING) \
                     $(HANDOFF_SHIFT) $(HANDOFF_SDC)
HANDOFF_LOG       := $(HANDOFF_DIR)/logs

# Sign-off's parasitics are copied where present, and extracted otherwise
$(eval $(call stamp_rule,handoff,flow/views.tcl $(FLOW_SHARED) $(TYPICAL_SRAM_LIB) $(FLOW_DIR)/07_finish.odb $(SIGNOFF_SPEF),views))

view_session = mkdir -p $(HANDOFF_LOG) && DTU_FLOW_DIR=$(FLOW_DIR) DTU_HANDOFF_DIR=$(HANDOFF_DIR) DTU_VIEW=$(1) \
    DTU_SIGNOFF_DIR=build/signoff/$(SIGNOFF_NAME) \
    $(LAYOUT) -log $(HANDOFF_LOG)/$(1).log flow/views.tcl > /dev/null || { tail -20 $(HANDOFF_LOG)/$(1).log; exit 1; }

$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef: $(STAMP_DIR)/handoff.sha256
	$(call view_session,abstract)

# Each corner in a session of its own, with only its views loaded
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(STAMP_DIR)/handoff.sha256
	$(call view_session,$*)

# Shift-mode models read the parasitics of their corner
$(HANDOFF_SHIFT): $(HANDOFF_DIR)/$(TOP)_shift_%.lib: $(STAMP_DIR)/handoff.sha256 $(HANDOFF_DIR)/$(TOP)_%.spef
	$(call view_session,shift_$*)

$(HANDOFF_SDC) &: $(STAMP_DIR)/handoff.sha256 $(HANDOFF_DIR)/$(TOP)_slow.spef $(HANDOFF_DIR)/$(TOP)_fast.spef
	$(call view_session,modes)

# Every view must be there and not empty, the abstract must read back with
# its pins on the edges, and the models and constraints must read in sta
$(HANDOFF_DIR)/views.pass: $(HANDOFF_VIEWS) flow/views_abstract_check.tcl flow/views_timing_check.tcl scripts/views_corners.py
	@for view in $(HANDOFF_VIEWS); do \
	    test -s $$view || { echo "views: $$view missing or empty"; exit 1; }; done
	DTU_HANDOFF_DIR=$(HANDOFF_DIR) openroad -no_init -exit flow/views_abstract_check.tcl > $(HANDOFF_LOG)/abstract_check.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOG)/abstract_check.log; exit 1; }
	DTU_HANDOFF_DIR=$(HANDOFF_DIR) sta -no_init -exit flow/views_timing_check.tcl > $(HANDOFF_LOG)/timing_check.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOG)/timing_check.log; exit 1; }
	@for mode in $(HANDOFF_MODES); do \
	    DTU_HANDOFF_DIR=$(HANDOFF_DIR) DTU_MODE=$$mode sta -no_init -exit flow/views_timing_check.tcl \
	        > $(HANDOFF_LOG)/sdc_check_$$mode.log 2>&1 || { tail -20 $(HANDOFF_LOG)/sdc_check_$$mode.log; exit 1; }; \
	    if grep -i 'not found' $(HANDOFF_LOG)/sdc_check_$$mode.log; then exit 1; fi; done
	python3 scripts/views_corners.py $(foreach corner,$(HANDOFF_CORNERS),--$(corner) $(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
	    > $(HANDOFF_LOG)/corners_check.log || { cat $(HANDOFF_LOG)/corners_check.log; exit 1; }
	python3 scripts/views_corners.py $(foreach corner,$(HANDOFF_CORNERS),--$(corner) $(HANDOFF_DIR)/$(TOP)_shift_$(corner).lib) \
	    > $(HANDOFF_LOG)/corners_check_shift.log || { cat $(HANDOFF_LOG)/corners_check_shift.log; exit 1; }
	@grep -h -e '^abstract check' -e '^timing check' -e '^views corners' $(HANDOFF_LOG)/*_check*.log
	@ls -l $(HANDOFF_VIEWS) | awk '{ printf "%12d  %s\n", $$5, $$9 }'
	@touch $@

.PHONY: handoff views-corners-selftest

handoff: $(HANDOFF_DIR)/views.pass

# The slow model in place of the fast one must be caught
views-corners-selftest: $(HANDOFF_DIR)/views.pass
	@if python3 scripts/views_corners.py --slow $(HANDOFF_DIR)/$(TOP)_slow.lib \
	        --typical $(HANDOFF_DIR)/$(TOP)_typical.lib --fast $(HANDOFF_DIR)/$(TOP)_slow.lib; then \
	    echo "views corners: slow model taken as fast not detected"; exit 1; \
	else echo "views corners: slow model taken as fast detected"; fi

# Scan enable against the shift-mode port budget, on the hand-off
# parasitics at both flow corners
SCAN_EN_CORNERS := slow fast
SCAN_EN_BUDGET  ?= 10.0
SCAN_EN_DIR     ?= $(FLOW_DIR)/scan_enable

scan-enable: $(FLOW_DIR)/07_finish.odb $(foreach corner,$(SCAN_EN_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
	@mkdir -p $(SCAN_EN_DIR)
	@for corner in $(SCAN_EN_CORNERS); do \
	    DTU_FLOW_DIR=$(FLOW_DIR) DTU_CORNER=$$corner DTU_SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef \
	    DTU_SCAN_EN_BUDGET=$(SCAN_EN_BUDGET) DTU_SCAN_EN_DIR=$(SCAN_EN_DIR) \
	    $(LAYOUT) -log $(SCAN_EN_DIR)/$$corner.log flow/scan_enable.tcl > /dev/null; status=$$?; \
	    grep -h '^scan enable' $(SCAN_EN_DIR)/$$corner.log || exit 1; \
	    [ $$status -eq 0 ] || exit 1; done

# A budget that leaves 1 ns of the shift period inside the block must fail
scan-enable-selftest:
	@$(MAKE) --no-print-directory scan-enable SCAN_EN_BUDGET=39.0 SCAN_EN_DIR=$(SCAN_EN_DIR)/selftest > /dev/null 2>&1; \
	if grep -q '^scan enable: setup slack -' $(SCAN_EN_DIR)/selftest/slow.log; \
	then echo "scan enable: 39 ns budget detected"; \
	else echo "scan enable: 39 ns budget not detected"; exit 1; fi

# ---------------------------------------------------------------------------
# Revision B
# ---------------------------------------------------------------------------

# Revision B is a functional ECO on revision A's signed-off routed block.
# REVA_DIR names the flow folder of that block, which is read and never
# written. REVB_BASE holds the rtl, tb and model folders that the patches
# apply to, and must be the sources that built REVA_DIR.
REVA_DIR         ?= $(FLOW_DIR)
REVB_BASE        ?= .
REVB_DIR         := build/revb
REVB_SRC         := $(REVB_DIR)/src
REVB_RTL_PATCH   ?= eco/rtl.patch
REVB_BENCH_PATCH ?= eco/testbench.patch
REVB_DESIGN      := $(REVB_DIR)/design.json
REVB_RTL         := $(addprefix $(REVB_SRC)/,$(RTL))
REVB_SYNTH_DIR   := $(REVB_DIR)/synth
REVB_NETLIST     := $(REVB_SYNTH_DIR)/$(TOP).v
REVB_FLOW        := $(REVB_DIR)/flow
REVB_FINAL       := $(REVB_FLOW)/$(TOP)_final.v
REVB_SOURCES     := $(shell find $(addprefix $(REVB_BASE)/,rtl tb model) -type f 2>/dev/null | sort)

.PHONY: revb-src revb-synth

# Sources
$(eval $(call stamp_rule,revb-src,$(REVB_SOURCES) $(wildcard $(REVB_RTL_PATCH) $(REVB_BENCH_PATCH)),patch -p1))

# The RTL patch must be there, the bench patch may follow later. Patches
# must apply exactly, without fuzz.
$(REVB_SRC)/sources.sha256: $(STAMP_DIR)/revb-src.sha256
	@test -f $(REVB_RTL_PATCH) || { echo "revb-src: no $(REVB_RTL_PATCH)"; exit 1; }
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r $(addprefix $(REVB_BASE)/,rtl tb model) $(REVB_SRC)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(REVB_SRC) -i $(abspath $(REVB_RTL_PATCH))
	@if [ -f $(REVB_BENCH_PATCH) ]; then \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(REVB_SRC) -i $(abspath $(REVB_BENCH_PATCH)) || exit 1; \
	else echo "revb-src: no $(REVB_BENCH_PATCH), bench and model as in revision A"; fi
	python3 -c 'import json, sys; fix = lambda v: {k: fix(x) for k, x in v.items()} if isinstance(v, dict) else \
	    [fix(x) for x in v] if isinstance(v, list) else sys.argv[2] + "/" + v \
	    if isinstance(v, str) and v.split("/")[0] in ("rtl", "tb", "model") else v; \
	    json.dump(fix(json.load(open(sys.argv[1]))), open(sys.argv[3], "w"), indent=2)' design.json $(REVB_SRC) $(REVB_DESIGN)
	cd $(REVB_SRC) && find rtl tb model -type f | sort | xargs sha256sum > sources.sha256

$(REVB_DESIGN) $(REVB_RTL): $(REVB_SRC)/sources.sha256 ;

revb-src: $(REVB_SRC)/sources.sha256

# Synthesis, with the script of revision A
$(eval $(call stamp_rule,revb-synth,$(REVB_SRC)/sources.sha256 $(CONSTRAINTS) $(SYNTH_INPUTS),effort $(SYNTH_EFFORT)))

$(REVB_NETLIST): $(STAMP_DIR)/revb-synth.sha256
	@mkdir -p $(REVB_SYNTH_DIR)
	$(SYNTHESIZE) $(REVB_SYNTH_DIR) $(SDC_FUNC) $(REVB_RTL) > $(REVB_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(REVB_SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(REVB_SYNTH_DIR)/synth.log

revb-synth: $(REVB_NETLIST)

# Revision A's files are hashed into stamps of revision B and are never
# prerequisites, so that make cannot rebuild revision A from here.
# $(1): stamp name, $(2): files of revision A, $(3): command words
define reva_stamp
$(REVB_DIR)/stamps/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) || exit 1; echo '$(3)'; } > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

REVA_NETLIST     := $(REVA_DIR)/$(TOP)_final.v
REVA_VIEWS       := $(addprefix $(REVA_DIR)/views/$(SRAM),.lef _slow.lib _fast.lib)
REVB_ECO_DIR     := $(REVB_DIR)/eco
REVB_PATCH       := $(REVB_ECO_DIR)/eco_patch.tcl
REVB_CELL_LIB    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: revb-patch revb-eco

$(eval $(call reva_stamp,reva-netlist,$(REVA_NETLIST) $(REVA_VIEWS),netlist))
$(eval $(call reva_stamp,reva-layout,$(REVA_DIR)/final.def $(REVA_DIR)/06_eco_slow.spef $(REVA_DIR)/06_eco_fast.spef $(REVA_VIEWS),layout))

# Points that revision B changes, from a comparison of the two netlists.
# The ECO stage times these and must cover each of them.
$(REVB_PATCH): $(REVB_DIR)/stamps/reva-netlist.sha256 $(REVB_NETLIST) scripts/eco_patch.py
	@mkdir -p $(REVB_ECO_DIR)
	python3 scripts/eco_patch.py $(REVA_NETLIST) $(REVB_NETLIST) \
	    --liberty $(REVB_CELL_LIB) --liberty $(REVA_DIR)/views/$(SRAM)_slow.lib \
	    --tcl $@ --points $(REVB_ECO_DIR)/points.txt --report $(REVB_ECO_DIR)/eco_patch.txt

revb-patch: $(REVB_PATCH)

# Nets of revision A that the metal patch names by their function
REVB_METAL       ?= eco/revb_metal.tcl
REVB_SIGNALS     := $(REVB_ECO_DIR)/signals.tcl
SIGNAL_LIBERTY   := --liberty $(REVB_CELL_LIB) --liberty $(REVA_DIR)/views/$(SRAM)_slow.lib

# Synthesis may fold GUARD into the gate before guard_sticky, so that no
# net carries it. The patch then takes its forms that build the flag anew.
REVB_OPTIONAL    := guard_hit

$(REVB_SIGNALS): $(REVB_DIR)/stamps/reva-netlist.sha256 $(REVB_METAL) scripts/eco_signals.py scripts/eco_patch.py
	@mkdir -p $(REVB_ECO_DIR)
	python3 scripts/eco_signals.py $(REVA_NETLIST) $(REVB_METAL) $(SIGNAL_LIBERTY) \
	    $(addprefix --optional ,$(REVB_OPTIONAL)) --tcl $@ --report $(REVB_ECO_DIR)/signals.txt

# Both runs require every signal. The control adds a gate that forms GUARD
# from the three registers to a copy of A's netlist, and the finder must
# list it among the nets that carry GUARD. Where A's own logic also forms
# GUARD, the finder takes that net, which feeds guard_sticky. The case then swaps two of the registers' outputs, so that the
# gate forms another function, and the finder must stop with the lines
# that the case expects.
REVB_SIGNAL_GATE := tests/cases/eco_signal_guard_gate.sed
REVB_SIGNAL_CASE := tests/cases/eco_signal_swapped_flags.sed
SIGNAL_SELFTEST  := $(REVB_DIR)/selftest/eco_signal_swapped_flags
SIGNAL_CONTROL   := $(REVB_DIR)/selftest/eco_signal_guard_gate

.PHONY: revb-metal-selftest

revb-metal-selftest: $(REVB_DIR)/stamps/reva-netlist.sha256
	@mkdir -p $(REVB_DIR)/selftest
	sed -f $(REVB_SIGNAL_GATE) $(REVA_NETLIST) > $(SIGNAL_CONTROL).v
	sed -f $(REVB_SIGNAL_CASE) $(SIGNAL_CONTROL).v > $(SIGNAL_SELFTEST).v
	@if cmp -s $(REVA_NETLIST) $(SIGNAL_CONTROL).v || cmp -s $(SIGNAL_CONTROL).v $(SIGNAL_SELFTEST).v; then \
	    echo "eco signals: a case changed nothing"; exit 1; fi
	@python3 scripts/eco_signals.py $(SIGNAL_CONTROL).v $(REVB_METAL) $(SIGNAL_LIBERTY) \
	        --tcl $(SIGNAL_CONTROL).tcl --report $(SIGNAL_CONTROL).txt > $(SIGNAL_CONTROL).log 2>&1 || \
	    { cat $(SIGNAL_CONTROL).log; echo "eco signals: the added GUARD gate was not found"; exit 1; }
	@grep -qE "^  (taken|also) +selftest_guard_hit " $(SIGNAL_CONTROL).txt || \
	    { cat $(SIGNAL_CONTROL).log; echo "eco signals: the added GUARD gate is not among the nets found"; exit 1; }
	@if python3 scripts/eco_signals.py $(SIGNAL_SELFTEST).v $(REVB_METAL) $(SIGNAL_LIBERTY) \
	        --tcl $(SIGNAL_SELFTEST).tcl --report $(SIGNAL_SELFTEST).txt > $(SIGNAL_SELFTEST).log 2>&1; then \
	    echo "eco signals: swapped flag registers not detected"; exit 1; fi
	@sed -n 's/^# expect: //p' $(REVB_SIGNAL_CASE) | while IFS= read -r line; do \
	    grep -qF -- "$$line" $(SIGNAL_SELFTEST).log || { echo "eco signals: no line '$$line'"; exit 1; }; \
	done
	@cat $(SIGNAL_CONTROL).log $(SIGNAL_SELFTEST).log
	@echo "eco signals: added GUARD gate found, swapped flag registers detected"

# ECO stage on A's routed block, into B's own flow folder: the patch on
# A's spare cells and a route of the changed nets alone, then those nets
# spliced into A's DEF, then timing and views of the result
$(REVB_FLOW)/eco_b_routed.def: $(REVB_DIR)/stamps/reva-layout.sha256 $(REVB_PATCH) $(REVB_METAL) $(REVB_SIGNALS) \
        flow/eco_b.tcl flow/eco_b_report.tcl flow/settings.tcl flow/common.tcl flow/reports.tcl $(CONSTRAINTS)
	@mkdir -p $(REVB_FLOW)
	DTU_FLOW_DIR=$(REVB_FLOW) DTU_REVA_DIR=$(REVA_DIR) DTU_ECO_PATCH=$(REVB_METAL) \
	    DTU_ECO_POINTS=$(REVB_ECO_DIR)/points.txt DTU_ECO_SIGNALS=$(REVB_SIGNALS) \
	    $(LAYOUT) -log $(REVB_FLOW)/eco_b.log flow/eco_b.tcl

$(REVB_FLOW)/final.def: $(REVB_FLOW)/eco_b_routed.def scripts/def_splice.py
	python3 scripts/def_splice.py $(REVA_DIR)/final.def $< $(REVB_FLOW)/eco_b_nets.txt $@

$(REVB_FLOW)/07_finish.odb: $(REVB_FLOW)/final.def flow/eco_b_finish.tcl flow/eco_b_report.tcl \
        flow/settings.tcl flow/common.tcl flow/reports.tcl $(CONSTRAINTS) scripts/merge_gds.py
	DTU_FLOW_DIR=$(REVB_FLOW) DTU_REVA_DIR=$(REVA_DIR) DTU_ECO_POINTS=$(REVB_ECO_DIR)/points.txt \
	    $(LAYOUT) -log $(REVB_FLOW)/eco_b_finish.log flow/eco_b_finish.tcl

$(REVB_FLOW)/final.gds $(REVB_FINAL): $(REVB_FLOW)/07_finish.odb ;

revb-eco: $(REVB_FLOW)/07_finish.odb
	@cat $(REVB_FLOW)/reports/eco_b.summary

# Cells added, removed, resized and moved against revision A. Over the
# budget the excess goes on the sign-off pending list.
REVB_COUNT_CASE := tests/cases/eco_count_moved.sed

.PHONY: revb-count revb-count-selftest

revb-count: $(REVB_FLOW)/final.def
	python3 scripts/eco_count.py --metal-only $(REVA_DIR)/final.def $(REVB_FLOW)/final.def \
	    --list $(REVB_FLOW)/reports/eco_cells.txt --pending signoff/pending

# The case moves 200 cells of revision A's own DEF, which must fail the
# count without touching the pending list
revb-count-selftest:
	@mkdir -p $(REVB_DIR)/selftest
	sed -f $(REVB_COUNT_CASE) $(REVA_DIR)/final.def > $(REVB_DIR)/selftest/eco_count_moved.def
	@if python3 scripts/eco_count.py --metal-only $(REVA_DIR)/final.def $(REVB_DIR)/selftest/eco_count_moved.def \
	        --pending $(REVB_DIR)/selftest/pending > $(REVB_DIR)/selftest/eco_count.log 2>&1; then \
	    echo "eco count: moved cells not detected"; exit 1; \
	else grep -h 'over the limit' $(REVB_DIR)/selftest/eco_count.log; echo "eco count: moved cells detected"; fi

# Equivalence of B's final netlist with B's RTL, and the same proof on
# revision A's final netlist, which must find the change
.PHONY: revb-equiv revb-equiv-reva

revb-equiv: $(REVB_FINAL) $(REVB_NETLIST)
	@mkdir -p $(REVB_DIR)/equiv
	$(PROVE) $(REVB_FINAL) $(REVB_SYNTH_DIR)/stages $(REVB_DIR)/equiv/final $(REVB_RTL) \
	    > $(REVB_DIR)/equiv/final.log 2>&1 || { tail -20 $(REVB_DIR)/equiv/final.log; exit 1; }
	@$(PROVE_SUMMARY) $(REVB_DIR)/equiv/final.log

revb-equiv-reva: $(REVB_DIR)/stamps/reva-netlist.sha256 $(REVB_NETLIST)
	@mkdir -p $(REVB_DIR)/equiv
	@$(PROVE) $(REVA_NETLIST) $(REVB_SYNTH_DIR)/stages $(REVB_DIR)/equiv/reva $(REVB_RTL) \
	    > $(REVB_DIR)/equiv/reva.log 2>&1; status=$$?; \
	$(PROVE_SUMMARY) $(REVB_DIR)/equiv/reva.log; \
	if [ $$status -eq $(PROVE_DIFFERS) ]; then echo "revision A against B's RTL: change detected"; \
	else echo "revision A against B's RTL: change not detected (status $$status)"; exit 1; fi

# Scan chains and the four-state reset check on B's final netlist
.PHONY: revb-scan-shift revb-xcheck

revb-scan-shift: $(REVB_FINAL)
	@$(call scan_shift,$(REVB_FINAL),$(REVB_DIR)/scan)

revb-xcheck: $(REVB_FINAL)
	@echo "Netlist $(REVB_FINAL)"; $(call reset_x,$(REVB_DIR)/xcheck,$(REVB_FINAL))

# ---------------------------------------------------------------------------
# Speed grade dtu-100
# ---------------------------------------------------------------------------

# The grade is its own layout of the same RTL at a 10 ns sample clock, in
# folders of its own. g100-TARGET runs any target above for the grade, for
# example g100-gds, g100-timing or g100-path-report.
G100_DIR   := build/g100
# Synthesis at high effort, which run 23 found to close the 10 ns paths
# between registers that medium effort left 0.2 ns short
G100_VARS  := CLK_PERIOD=10.0 SIGNOFF_NAME=dtu-100 SYNTH_EFFORT=high \
              SYNTH_DIR=$(G100_DIR)/synth EQUIV_DIR=$(G100_DIR)/equiv FLOW_DIR=$(G100_DIR)/flow \
              STAMP_DIR=$(G100_DIR)/stamps HANDOFF_DIR=$(G100_DIR)/views SCAN_DIR=$(G100_DIR)/scan \
              XCHECK_DIR=$(G100_DIR)/xcheck

.PHONY: signoff-g100 own-checks-g100 idle-ratio-g100

g100-%:
	$(MAKE) $* $(G100_VARS)

# The sign-off command on the grade, then its power over the idle stretch
signoff-g100:
	$(MAKE) gds $(G100_VARS)
	signoff run signoff/dtu_100.toml --record || true
	signoff run signoff/dtu_100_idle.toml --only power --out build/signoff/dtu-100-idle || true

idle-ratio-g100:
	python3 scripts/idle_ratio.py --full build/signoff/dtu-100/report.json \
	    --idle build/signoff/dtu-100-idle/report.json

own-checks-g100: idle-ratio-g100
	$(MAKE) -k own-checks-grade $(G100_VARS)

# ---------------------------------------------------------------------------
# Released netlists
# ---------------------------------------------------------------------------

# The released levels' synthesized netlists must stay equal, byte for byte,
# to those of release 8.0, whose hashes signoff/release_8.0.sha256 holds,
# so that work on dtu-2k alone cannot change them. The file was written by
# release-netlists-record from the RTL whose handshake refuses commands
# that meet a short rst_n.
RELEASE_HASHES   := signoff/release_8.0.sha256
RELEASE_NETLISTS ?= $(NETLIST) $(REVB_NETLIST) $(G100_DIR)/synth/$(TOP).v

.PHONY: release-netlists release-netlists-record release-netlists-selftest

release-netlists: $(filter-out $(G100_DIR)/%,$(RELEASE_NETLISTS))
	$(if $(filter $(G100_DIR)/%,$(RELEASE_NETLISTS)),$(MAKE) g100-synth)
	@for netlist in $(RELEASE_NETLISTS); do \
	    grep -q " $$netlist\$$" $(RELEASE_HASHES) || { echo "release netlists: no hash for $$netlist"; exit 1; }; \
	    grep " $$netlist\$$" $(RELEASE_HASHES) | sha256sum -c --strict || exit 1; done

release-netlists-record:
	@{ echo "# Synthesized netlists of release 8.0, written by make release-netlists-record"; \
	   sha256sum $(RELEASE_NETLISTS); } > $(RELEASE_HASHES)

# A netlist with one cell changed must fail the comparison
release-netlists-selftest: $(NETLIST)
	@mkdir -p $(SELFTEST_DIR)
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nand2_2 /' $(NETLIST) > $(SELFTEST_DIR)/netlist_changed.v
	@if grep " $(NETLIST)\$$" $(RELEASE_HASHES) | sed 's| $(NETLIST)$$| $(SELFTEST_DIR)/netlist_changed.v|' \
	        | sha256sum -c --strict > /dev/null 2>&1; then \
	    echo "release netlists: changed netlist not detected"; exit 1; \
	else echo "release netlists: changed netlist detected"; fi

# ---------------------------------------------------------------------------
# Derivative dtu-2k
# ---------------------------------------------------------------------------

# Revision B's function with the delay buffer on four 2 KB SRAMs: revision
# B's patched sources, the two bank files and the DTU_SRAM_2K definition
# that designs/dtu_2k.json lists, in folders of their own. d2k-TARGET runs
# any target above for the derivative, for example d2k-place.
D2K_DIR     := build/d2k
D2K_DESIGN  := designs/dtu_2k.json
SRAM_2K     := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_2K_MODEL := tb/models/$(SRAM_2K).v
D2K_RTL     := $(shell python3 -c 'import json; print(*json.load(open("$(D2K_DESIGN)"))["files"])')
D2K_DEFINES := $(shell python3 -c 'import json; print(*json.load(open("$(D2K_DESIGN)"))["defines"])')
D2K_VARS    := RTL="$(D2K_RTL)" SRAM=$(SRAM_2K) SYNTH_SRAM=$(SRAM_2K) SYNTH_DEFINES="$(D2K_DEFINES)" \
               BUFFER=2k LEVEL_SETTINGS=flow/settings_2k.tcl SIGNOFF_NAME=dtu-2k \
               SYNTH_DIR=$(D2K_DIR)/synth EQUIV_DIR=$(D2K_DIR)/equiv FLOW_DIR=$(D2K_DIR)/flow \
               STAMP_DIR=$(D2K_DIR)/stamps HANDOFF_DIR=$(D2K_DIR)/views SCAN_DIR=$(D2K_DIR)/scan \
               XCHECK_DIR=$(D2K_DIR)/xcheck POWER_TOML=signoff/dtu_2k_power.toml SRAM_COUNT=4

d2k-%: revb-src
	$(MAKE) $* $(D2K_VARS)

.PHONY: signoff-d2k own-checks-d2k idle-ratio-d2k

# The sign-off command on the derivative, then its power over the idle
# stretch
signoff-d2k:
	$(MAKE) d2k-gds
	signoff run signoff/dtu_2k.toml --record || true
	signoff run signoff/dtu_2k_idle.toml --only power --out build/signoff/dtu-2k-idle || true

# Sign-off folders of the derivative. A run with --out elsewhere, such as a
# trial beside the release build, gives its own on the command line.
D2K_SIGNOFF      ?= build/signoff/dtu-2k
D2K_SIGNOFF_IDLE ?= build/signoff/dtu-2k-idle

idle-ratio-d2k:
	python3 scripts/idle_ratio.py --full $(D2K_SIGNOFF)/report.json \
	    --idle $(D2K_SIGNOFF_IDLE)/report.json

own-checks-d2k: idle-ratio-d2k
	$(MAKE) -k d2k-own-checks-grade


# Testbench checks of the derivative dtu-2k
include tests/derivative.mk
include tests/history.mk
include tests/gating.mk
include tests/power.mk
include tests/crossings.mk
include tests/handshake.mk

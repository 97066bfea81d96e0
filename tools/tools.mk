# ===========================================================================
# tools.mk: commands and options of the team's tools
# ===========================================================================

# ---------------------------------------------------------------------------
# Synthesis (gatesyn)
# ---------------------------------------------------------------------------

SYNTH_THREADS  ?= 8
SYNTH_EFFORT   ?= medium
# SRAM macro of the delay buffer, and macro definitions of the RTL
SYNTH_SRAM     ?= sky130_sram_1kbyte_1rw1r_8x1024_8
SYNTH_DEFINES  ?=
SYNTHESIZE      = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SRAM=$(SYNTH_SRAM) \
                  SYNTH_DEFINES="$(SYNTH_DEFINES)" gatesyn tools/synth.tcl
SYNTH_SUMMARY   = grep -h 'FLOW-04[0-2]'
SYNTH_INPUTS    = tools/synth.tcl tools/tools.mk

# ---------------------------------------------------------------------------
# Equivalence (eqcheck, reference from gatesyn)
# ---------------------------------------------------------------------------

EQUIV_THREADS  ?= 4
PROVE           = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_SRAM=$(SYNTH_SRAM) EQUIV_DEFINES="$(SYNTH_DEFINES)" \
                  tools/eqcheck/prove.sh
PROVE_SUMMARY   = grep -h 'Verdict'
PROVE_INPUTS    = tools/eqcheck/job.yaml tools/eqcheck/prove.sh

# ---------------------------------------------------------------------------
# Layout (laypnr)
# ---------------------------------------------------------------------------

LAYOUT_THREADS ?= 4

# Hold repair (repair_hold in the flow) keeps to the endpoints under its
# margin. Without this option laypnr also pads endpoints that meet the
# margin narrowly (RSZ-9495), 128 buffers in revision A's ECO stage.
LAYOUT_HOLD     = -hold_missed_only
# The metal-only ECO route cures antennas with metal bridges alone, so that
# it adds no diode or repeater.
LAYOUT_BRIDGE   = -bridge_antennas
# Steps that need the router's own commands, as procs for the flow
LAYOUT_HOOKS    = tools/layout_hooks.tcl
LAYOUT          = DTU_HOLD_OPTIONS=$(LAYOUT_HOLD) DTU_BRIDGE_OPTIONS=$(LAYOUT_BRIDGE) DTU_LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
                  laypnr -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

# ---------------------------------------------------------------------------
# Simulation (poppy)
# ---------------------------------------------------------------------------

SIM_SEED       ?= 1
SIMULATE        = poppy sim --seed $(SIM_SEED)

# ---------------------------------------------------------------------------
# Versions, for tools/README.rst
# ---------------------------------------------------------------------------

TOOL_VERSIONS   = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# ---------------------------------------------------------------------------
# Gate-level simulation (poppy)
# ---------------------------------------------------------------------------

# The kit's functional cell models, without timing. Flops and latches get a
# unit delay, so that a flop behind a clock gate never samples a neighbour
# that a free clock has already changed.
SIM_CELLS       = $(SIMULATE) -nospecify -DFUNCTIONAL '-DUNIT_DELAY=\#1' --top $(1)

# A macro definition on the command line, $(1): NAME=VALUE
SIM_DEFINE      = -D$(1)

# ---------------------------------------------------------------------------
# Equivalence verdicts (eqcheck)
# ---------------------------------------------------------------------------

# Exit status of $(PROVE) when it finds the two designs different. Any
# other failure (no answer, refused input, crash) is not a verdict.
PROVE_DIFFERS   = 1

# ===========================================================================
# dtu_b_setup.toml: sign-off settings shared by the revision B runs
# ===========================================================================

# Revision B is a metal-only ECO on revision A's routed block. The settings
# are revision A's with B's sources, netlists and layout. The variable
# reva names revision A's flow folder (-D reva=...).
design   = "build/revb/design.json"
patience = 3

[vars]
reva = "build/flow"

[files]
synth = "build/revb/synth/dtu.v"
def   = "build/revb/flow/final.def"
gds   = "build/revb/flow/final.gds"

# ---------------------------------------------------------------------------
# Revision A's layout
# ---------------------------------------------------------------------------

# Revision B changes metal and via layers only. Every cell of revision A,
# fill, taps and decap included, stays in its place, and the clock tree,
# pins and outline stay as revision A signed them off. The change uses
# spare cells that revision A's base already holds.
[frozen]
start  = "$reva/final.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dtu_func.sdc"]
vars = { DTU_CLK_PERIOD = "12.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/dtu_shift.sdc"]
vars = { DTU_CLK_PERIOD = "12.5" }

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The layout's copy of the SRAM LEF adds the antenna gate area that the
# kit's LEF leaves out, so the antenna check sees the macro inputs.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "$reva/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["build/revb/src/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

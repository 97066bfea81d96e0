# ===========================================================================
# dtu_2k_setup.toml: sign-off settings shared by the dtu-2k runs
# ===========================================================================

design   = "designs/dtu_2k.json"
patience = 3

# The layout folders can be pointed elsewhere (-D flow=... -D synth=...)
# to measure a trial layout with the same settings
[vars]
synth = "build/d2k/synth"
flow  = "build/d2k/flow"

[files]
synth = "$synth/dtu.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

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
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/dtu_tb_sram_2k.sv", "tb/dtu_tb_sram_2k_window.sv"]

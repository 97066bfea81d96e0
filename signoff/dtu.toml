# ===========================================================================
# dtu.toml: sign-off configuration of the revision A layout
# ===========================================================================

include = "signoff/dtu.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/dtu.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dtu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dtu_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name   = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM view sets a 0.04 ns transition limit on address and mask pins that no cell meets; the constraints hold them to a realistic maximum transition"

# ---------------------------------------------------------------------------
# Scan, inserted after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added in the layout flow; the RTL ties the scan outputs low"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the sample-domain reset is asynchronous and reaches only its two reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in test modes"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the slave treats every transfer as a single access, so burst type, protection, lock and the SEQ/NONSEQ distinction do not change its answer"

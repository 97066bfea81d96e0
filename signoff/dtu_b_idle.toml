# ===========================================================================
# dtu_b_idle.toml: power of revision B with the input idle
# ===========================================================================

# Revision B's layout and settings, with the power taken over the idle
# stretch of the idle run (input invalid, model running). Only its power
# check is meant to be run; scripts/idle_ratio.py compares it with B's
# full load.
include = ["signoff/dtu.limits.toml", "signoff/dtu_b_setup.toml", "signoff/dtu_block.toml", "signoff/dtu_base_power.toml"]
name    = "dtu-b-idle"

[power]
workload = "test=idle"
from_ns  = "idle_from_ns"
to_ns    = "idle_to_ns"

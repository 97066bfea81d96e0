# ===========================================================================
# dtu_2k_idle.toml: power of the dtu-2k derivative with the input idle
# ===========================================================================

# The same layout and settings, with the power taken over the idle stretch
# of the idle run (input invalid, model running). Only its power check is
# meant to be run; scripts/idle_ratio.py compares it with full load.
include = ["signoff/dtu_2k.limits.toml", "signoff/dtu_2k_setup.toml", "signoff/dtu_block.toml", "signoff/dtu_2k_power.toml"]
name    = "dtu-2k-idle"

[power]
workload = "test=idle"
from_ns  = "idle_from_ns"
to_ns    = "idle_to_ns"

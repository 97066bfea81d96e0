# ===========================================================================
# dtu_2k.toml: sign-off configuration of the dtu-2k derivative
# ===========================================================================

include = ["signoff/dtu_2k.limits.toml", "signoff/dtu_2k_setup.toml", "signoff/dtu_block.toml", "signoff/dtu_2k_power.toml"]
name    = "dtu-2k"

# Full load: the steady part of the workload run
[power]
workload = "test=workload"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"

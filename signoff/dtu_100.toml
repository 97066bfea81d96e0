# ===========================================================================
# dtu_100.toml: sign-off configuration of the 100 MHz grade
# ===========================================================================

include = ["signoff/dtu_100.limits.toml", "signoff/dtu_100_setup.toml", "signoff/dtu_block.toml", "signoff/dtu_base_power.toml"]
name    = "dtu-100"

# Full load: the steady part of the workload run
[power]
workload = "test=workload"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"

# ===========================================================================
# dtu.toml: sign-off configuration of the revision A layout
# ===========================================================================

include = ["signoff/dtu.limits.toml", "signoff/dtu_setup.toml", "signoff/dtu_block.toml", "signoff/dtu_base_power.toml"]

# Full load: the steady part of the workload run
[power]
workload = "test=workload"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"

# ===========================================================================
# dtu_b.toml: sign-off configuration of the revision B layout
# ===========================================================================

include = ["signoff/dtu.limits.toml", "signoff/dtu_b_setup.toml", "signoff/dtu_block.toml", "signoff/dtu_base_power.toml"]
name    = "dtu-b"

# Full load: the steady part of the workload run
[power]
workload = "test=workload"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"

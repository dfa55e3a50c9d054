# Lacebark-TCE sign-off configuration

include = ["signoff/lacebark_tce.limits.toml", "signoff/lacebark_tce_common.toml"]

# Power over the span in which every lane correlates while capture averages
[power]
workload = "test=workload"
from_ns = "ir_window_start_ns"
to_ns = "ir_window_end_ns"

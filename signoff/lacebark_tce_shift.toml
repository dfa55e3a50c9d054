# Lacebark-TCE sign-off in scan shift

include = ["signoff/lacebark_tce.limits.toml", "signoff/lacebark_tce_common.toml"]

# Power over the two loads of the longest chain at the 100 MHz test clock
[power]
mode = "shift"
workload = "test=scan_shift"
from_ns = "shift_window_start_ns"
to_ns = "shift_window_end_ns"

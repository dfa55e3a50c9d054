# Lacebark-TCE sign-off configuration

include = "signoff/lacebark_tce.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/lacebark_tce/synth/lacebark_tce.v"
def = "build/lacebark_tce/final/lacebark_tce.def"
gds = "build/lacebark_tce/final/lacebark_tce.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Functional mode is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift and capture at the 100 MHz test clock
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memory BIST at the functional clock
[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Power over the span in which every lane correlates while capture averages
[power]
workload = "test=workload"
from_ns = "ir_window_start_ns"
to_ns = "ir_window_end_ns"

# Lockup latches between clock trees on the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch where a chain passes from the APB registers' test clock to the group clock"

# Inputs that the APB slave does not need
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are word-aligned, and the crossing starts in the setup phase, so the access phase adds nothing the slave must read"

# Lacebark-TCE sign-off settings shared by every mode

design = "design.json"
patience = 3

# Build folder of the layout; another can be given with -D build=FOLDER
[vars]
build = "build/lacebark_tce"

[files]
synth = "$build/synth/lacebark_tce.v"
def = "$build/final/lacebark_tce.def"
gds = "$build/final/lacebark_tce.gds"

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

# Handshake requests and status into two-stage synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.hs_req", "u_regs.hs_ack", "u_regs.irq_source", "u_mbist.done", "u_mbist.fail", "u_mbist.fail_flags"]
reason = "the APB request and acknowledge, the interrupt, and the BIST status that the TAP reads"

# Handshake payload
[[crossing]]
scheme = "qualified"
from = ["u_apb.hs_addr", "u_apb.hs_wdata", "u_apb.hs_write", "u_regs.hs_rdata", "u_regs.hs_error"]
reason = "held from the request until the acknowledge returns, and taken only on the synchronized request or acknowledge"

# TAP configuration
[[crossing]]
scheme = "static"
from = ["u_tap.bist_background_q"]
reason = "the BIST background is written through the TAP before the start, which crosses through a synchronizer, and does not change while BIST runs"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through the reset synchronizer of each clock"

# presetn clears its synchronizer alone. The APB slave takes the synchronizer's
# output as data only through a synchronizer of its own, which the crossing
# check does not follow (make reset-paths does).
[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_scan.u_presetn_sync.stage1", "u_scan.u_presetn_sync.stage2"]
reason = "asserted asynchronously and released through the reset synchronizer of pclk, whose two flip-flops are the only registers that the pin clears"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's test reset, asynchronous as IEEE 1149.1 defines it; it is released while TMS is high, so the controller stays in Test-Logic-Reset"

# Scan shift and capture
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn", "psel", "paddr", "pwrite", "pwdata", "u_apb.prdata", "u_apb.pready", "u_apb.pslverr", "u_apb.u_irq_sync.stage2"]
reason = "in scan mode every register resets straight from rst_n and the APB registers shift on the group 0 clock; the tester holds these inputs and does not strobe the APB outputs during shift and capture"

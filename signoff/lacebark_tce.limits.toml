# Lacebark-TCE sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 100,000 cells
cells = 200000

[limits]
# 2% at 1.25 times the workload's power is 1.6% at that power
ir_drop_pct = 1.6

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock, functional and BIST
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 6.4516
uncertainty_ns = [0.05, 0.2]

# Core clock pin in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

# APB clock
[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# TAP clock
[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# Any other clock the constraints define
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# Receive stream, south edge
[[timing.port]]
name = ["rx_valid", "rx_data"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 3.5]

# Firing-code bus, in on the west edge
[[timing.port]]
name = ["fb_in_valid", "fb_in_code"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 2.6]

# Firing-code bus, out on the east edge
[[timing.port]]
name = ["fb_out_valid", "fb_out_code"]
modes = ["func", "shift", "bist"]
output_ns = [0.0, 2.6]

# Sequencer link, north edge
[[timing.port]]
name = ["seq_valid", "seq_data", "seq_ready", "seq_burst"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# APB, north edge
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr", "irq"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# TAP, north edge
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan ports in shift, 40% of the 10 ns shift period
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Clock drivers
[[timing.port]]
name = ["clk", "pclk", "tck"]
driver = "sg13g2_buf_8"

# Drivers and loads at chip integration
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 30.0

# Element time within the 100 us firing interval at 155 MHz
[[goal]]
figure = "bench_element_cycles"
max = 15500

# Outline at RTL freeze: 3:2, long axis west to east. At 63% utilization the
# core would be narrower than two rows of six macros need, so the rows set the
# core at 2,568.0 x 1,712.3 um and the die at 2,647.7 x 1,765.3 um.
[[goal]]
figure = "die_area_um2"
max = 4674000

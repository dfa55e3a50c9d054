# Clocks and crossings

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]

# TAP clock
create_clock -name tck -period 50.0 [get_ports tck]

# Uncertainty on every clock
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# APB crossing: the request, address, data and direction are held until the
# acknowledge returns through a synchronizer, so one core period bounds them.
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# APB crossing back: acknowledge, read data and irq are held until the request
# falls, and their enables pass synchronizers, so one core period bounds them.
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# TAP configuration and BIST start are static or pass synchronizers into the
# core domain, so one core period bounds them.
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST status passes synchronizers into the TAP domain, so one core period bounds it.
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

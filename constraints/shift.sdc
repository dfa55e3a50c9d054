# Scan shift mode
source /opt/signoff/sdc.tcl
set clk_period 10.0
source constraints/clocks.tcl

# Scan mode on, from its TAP register
set_case_analysis 1 [get_pins u_tap.scan_mode_q*/Q]

# BIST stopped, from its TAP start register
set_case_analysis 0 [get_pins u_tap.bist_start_q*/Q]

source constraints/ports.tcl

# Scan ports. The enable is timed like the chains, so that the switch from the
# last shift edge to the capture edge is checked too.
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.0 $scan_in
set_input_delay {*}$core -max 4.0 $scan_in
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -max 4.0 [get_ports {scan_out[*]}]

# In scan mode the APB registers run on the core clock, and the tester holds
# the APB inputs steady, so bound those by one APB period.
set_max_delay 20.0 -ignore_clock_latency -from $apb_in -to [get_clocks clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to $apb_out

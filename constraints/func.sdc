# Functional mode
source /opt/signoff/sdc.tcl
set clk_period 6.4516
source constraints/clocks.tcl

# Scan mode off, from its TAP register
set_case_analysis 0 [get_pins u_tap.scan_mode_q*/Q]

# BIST stopped, from its TAP start register
set_case_analysis 0 [get_pins u_tap.bist_start_q*/Q]

# Scan enable held low outside shift
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.tcl

# Scan inputs reach only the scan data pins, which the held scan enable keeps
# off every path here. They get the shift budget so that no input is left
# without a delay.
set scan_in [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 $scan_in
set_input_delay {*}$core -max 4.0 $scan_in

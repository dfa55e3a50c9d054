# Memory BIST mode
source /opt/signoff/sdc.tcl
set clk_period 6.4516
source constraints/clocks.tcl

# Scan mode off, from its TAP register
set_case_analysis 0 [get_pins u_tap.scan_mode_q*/Q]

# BIST running, from its TAP start register
set_case_analysis 1 [get_pins u_tap.bist_start_q*/Q]

# Scan enable held low outside shift
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.tcl

# Scan inputs held low outside shift. They reach only the scan data pins,
# which the held scan enable keeps off every path, and the specification
# gives them a budget in shift alone.
set_case_analysis 0 [get_ports {scan_in[*]}]

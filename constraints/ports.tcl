# Port budgets by interface

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk tck}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.03 [all_outputs]

# Receive stream, south edge
set core [at_mean_arrival clk]
set receive [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$core -min 0.0 $receive
set_input_delay {*}$core -max 3.5 $receive

# Firing-code bus, west in and east out
set bus_in [get_ports {fb_in_valid fb_in_code[*]}]
set_input_delay {*}$core -min 0.0 $bus_in
set_input_delay {*}$core -max 2.6 $bus_in
set bus_out [get_ports {fb_out_valid fb_out_code[*]}]
set_output_delay {*}$core -min 0.0 $bus_out
set_output_delay {*}$core -max 2.6 $bus_out

# Sequencer link, north edge
set link_in [get_ports {seq_ready seq_burst}]
set_input_delay {*}$core -min 0.0 $link_in
set_input_delay {*}$core -max 2.9 $link_in
set link_out [get_ports {seq_valid seq_data[*]}]
set_output_delay {*}$core -min 0.0 $link_out
set_output_delay {*}$core -max 2.9 $link_out

# APB, north edge
set apb [at_mean_arrival pclk]
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb -min 0.0 $apb_in
set_input_delay {*}$apb -max 10.0 $apb_in
set apb_out [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb -min 0.0 $apb_out
set_output_delay {*}$apb -max 10.0 $apb_out

# TAP, north edge. TDO is launched on the falling edge of tck and taken on
# the rising one, so it gets half a period less its budget.
set tap [at_mean_arrival tck]
set tap_in [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 $tap_in
set_input_delay {*}$tap -max 20.0 $tap_in
set_output_delay {*}$tap -min 0.0 [get_ports tdo]
set_output_delay {*}$tap -max 20.0 [get_ports tdo]

# The resets are asynchronous. rst_n and presetn pass reset synchronizers,
# trst_n clears the TAP at once, and in scan mode rst_n reaches every register
# straight, so bound them by one core period and skip hold.
set resets [get_ports {rst_n presetn trst_n}]
set_max_delay 6.4516 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

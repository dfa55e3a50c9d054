# Router hooks

# Commands and options that the layout tool has beyond OpenROAD's. The flow's
# scripts call these procedures, so that another tool can take the steps by
# changing this file alone.

# Keep nets to a range of routing layers
proc keep_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Route in detail, stopped after a time limit so that a route that does not
# converge ends with its violations counted
proc route_in_detail {report seconds} {
    detailed_route -output_drc $report -verbose 1 -droute_time_limit $seconds
}

# Run the router's checker on the wires as they stand, routing nothing
proc check_routes {} {
    detailed_route -check_only
}

# Repair setup, hold and limits on the routed layout with extracted wires,
# rerouting each round incrementally; a round that makes timing worse is
# taken back. Limit repairs take the options of repair_design given.
proc repair_routed {rounds setup_margin hold_margin rules report {design_options {}}} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args $design_options \
        -route_args [list -output_drc $report]
}

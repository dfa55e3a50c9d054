# Router violation count

source tools/router.tcl

# Violations that the router's checker finds on the layout as it stands. A
# check that returns no count fails.
proc router_violations {} {
    check_routes
    set count [drt::detailed_route_num_drvs]
    if {![string is integer -strict $count]} {
        error "router check returned no count: '$count'"
    }
    return $count
}

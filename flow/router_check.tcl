# Router violation count

# Violations that the router's checker finds on the layout as it stands. A
# check that returns no count fails.
proc router_violations {} {
    detailed_route -check_only
    set count [drt::detailed_route_num_drvs]
    if {![string is integer -strict $count]} {
        error "router check returned no count: '$count'"
    }
    return $count
}

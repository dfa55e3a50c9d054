# Routing

source flow/setup.tcl
source flow/router_check.tcl
set out $::env(FLOW_OUTPUT)
set ::clock_tree_built 1
source flow/modes.tcl

# Routing capacity. The tracks lie on the cells' grid, so a light adjustment
# serves. At 0.3 a global route with 276 tracks of overflow still routed in
# detail with 32 violations, all on the memory grid's vias, so the global
# router keeps 15% of each layer for the detailed router.
set_global_routing_layer_adjustment Metal2-Metal5 0.15

# TopMetal1 has a pitch of 3.28 um, so a gcell holds two of its tracks, and
# 15% of two rounds down to one: the layer lost half its capacity over the
# macros, which the plan keeps as the reserve for wires crossing the rows.
# No pin lies on it, so it keeps no share for the detailed router.
set_global_routing_layer_adjustment TopMetal1 0

# Firing-code bus on Metal3 to Metal5 over the control band, between its pins
# and the two pipeline stages
set bus_nets {}
foreach net [$block getNets] {
    set name [string map {\\ {}} [$net getName]]
    if {[regexp {^(fb_in_|fb_out_|u_fb\.stage[12]_)} $name]} { lappend bus_nets $name }
}
keep_net_layers Metal3-Metal5 [get_nets $bus_nets]
puts "route: [llength $bus_nets] bus nets kept to Metal3 to Metal5"

# Delay wires of the group clocks on Metal4 and Metal5, with the lower
# layers to reach the pins. Metal2 to Metal5 have the same sheet resistance,
# and the channels' pin escapes need Metal3; on TopMetal1 the delay would
# fall by more than half.
set delay_wires [get_nets -quiet {group_clock_wire_net_*}]
keep_net_layers Metal4-Metal5 $delay_wires
puts "route: [llength $delay_wires] delay wires kept to Metal4 and Metal5"

# Memory clock branches on Metal4 to TopMetal1, from the roots through the
# repeaters to the buffer at each macro. Thick upper metal keeps their wire
# delay, which the fast corner barely cuts, small against the repeaters'
# cell delay.
set memory_branches [get_nets -quiet {memory_clock_root_net_* memory_clock_repeater_net_*}]
keep_net_layers Metal4-TopMetal1 $memory_branches
puts "route: [llength $memory_branches] memory clock branch nets kept to Metal4 to TopMetal1"

# Global route; stop here if it overflows
file delete $out/congestion.rpt
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
set overflow 0
set crowded 0
if {[file exists $out/congestion.rpt]} {
    set channel [open $out/congestion.rpt]
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
        incr overflow $tracks
        incr crowded
    }
    close $channel
}
puts "route: global route overflow $overflow tracks on $crowded gcell edges"
set channel [open $out/overflow.txt w]
puts $channel "$overflow $crowded"
close $channel

# Timing on the global routes
estimate_parasitics -global_routing
source flow/report_slack.tcl
file rename -force $out/slack.rpt $out/slack_global.rpt

# Antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement -verbose
write_db $out/global.odb

# An overflowing global route stops here, unless a trial route is asked for
# (ROUTE_OVERFLOW_TRIAL=1) to count the detailed router's violations
set trial [expr {[info exists ::env(ROUTE_OVERFLOW_TRIAL)] && $::env(ROUTE_OVERFLOW_TRIAL) eq "1"}]
if {$overflow > 0 && !$trial} {
    error "route: global routing overflows by $overflow tracks, see $out/congestion.rpt; detailed routing skipped"
}
if {$overflow > 0} {
    puts "route: trial detailed route on a global route with $overflow tracks of overflow"
}

# Detailed route, stopped after 40 minutes so that a route that does not
# converge ends with its violations counted
route_in_detail $out/drc.rpt 2400
set violations [router_violations]
puts "route: $violations router violations"
set channel [open $out/violations.txt w]
puts $channel $violations
close $channel

# Antennas after routing
check_antennas -report_file $out/antenna.rpt

# Save the stage
write_db $out/routed.odb
write_def $out/routed.def
puts "route: wrote $out/routed.odb"

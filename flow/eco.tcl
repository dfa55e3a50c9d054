# Timing ECO on the routed layout

source flow/setup.tcl
source flow/router_check.tcl
set out $::env(FLOW_OUTPUT)
set ::clock_tree_built 1
source flow/modes.tcl
set rules $platform/rcx_patterns.rules

# Memory clock branches trimmed to the slow-corner window on extracted wires
source flow/clock_trim.tcl

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair setup, hold and limits on extracted wires, routing each round
# incrementally. A round that makes timing worse is taken back.
# Sign-off extracts 12% more capacitance at the slow corner than these rules
# give, and on long wires behind small cells its delays run further ahead.
# The BIST compare into u_mbist.fail timed +0.294 ns here and +0.031 ns there
# on the layout of commit e8eee48, and +0.320 ns against -0.038 ns on that of
# commit 363201b, so setup aims 0.4 ns high and the limits keep a margin.
repair_routed 3 0.4 $::env(HOLD_MARGIN) $rules $out/drc.rpt {-slew_margin 10 -cap_margin 15}

# Count what changed
set added 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        incr kept
    }
}
set removed [expr {[dict size $before] - $resized - $kept}]
puts "eco: $added cells added, $resized resized, $removed removed"
set channel [open $out/changes.rpt w]
puts $channel "added $added\nresized $resized\nremoved $removed"
close $channel

# Router violations left
set violations [router_violations]
puts "eco: $violations router violations"
set channel [open $out/violations.txt w]
puts $channel $violations
close $channel

# Save the stage
write_db $out/eco.odb
write_def $out/eco.def
puts "eco: wrote $out/eco.odb"

# Timing on the repaired layout
extract_parasitics -for_timing -ext_model_file $rules
source flow/report_slack.tcl

# Placement reports

set reports $::env(FLOW_OUTPUT)
estimate_parasitics -placement

# Setup at the slow corner, with the constraints' derates and uncertainty
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 3 > $reports/timing_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/hold_fast.rpt
puts "report: slow corner setup"
report_worst_slack -max -digits 3
report_tns -max -digits 2

# Unit of an instance: the top-level instance, and below the engines the
# next level too (u_corr.u_lane[3], u_cal.u_rx)
proc unit_of {name} {
    set parts [regexp -all -inline {[^.\[]+(?:\[\d+\])?} $name]
    set unit [lindex $parts 0]
    if {[llength $parts] > 2 && $unit in {u_corr u_cal u_mem}} {
        append unit . [lindex $parts 1]
    }
    if {[llength $parts] < 2 || ![string match u_* $unit]} { set unit top }
    return $unit
}

# Worst setup slack by unit, over register and macro data pins
set worst [dict create]
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} continue
    set unit [unit_of [get_full_name [$pin instance]]]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack [get_full_name $pin] [expr {[dict exists $worst $unit] ? [lindex [dict get $worst $unit] 2] : 0}]]
    }
    if {$slack < 0} {
        dict set worst $unit [lreplace [dict get $worst $unit] 2 2 [expr {[lindex [dict get $worst $unit] 2] + 1}]]
    }
}
set channel [open $reports/units.rpt w]
puts $channel [format "%-22s %10s %9s  %s" unit slack_ns failing worst_endpoint]
foreach unit [lsort -dictionary [dict keys $worst]] {
    lassign [dict get $worst $unit] slack endpoint failing
    puts $channel [format "%-22s %10.3f %9d  %s" $unit $slack $failing $endpoint]
}
close $channel
puts "report: worst slack by unit in $reports/units.rpt"

# Utilization per band: cell area over the free row area in the band
set bands [odb::dbStringProperty_find $block bands]
set bands [$bands getValue]
set channel [open $reports/bands.rpt w]
puts $channel [format "%-12s %9s %9s %12s %12s %7s" band from_um to_um cells_um2 rows_um2 percent]
foreach {band bottom top} $bands {
    set low [units $bottom]
    set high [units $top]
    set free 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set overlap [expr {min([$box yMax], $high) - max([$box yMin], $low)}]
        if {$overlap > 0} { set free [expr {$free + double([$box dx]) * $overlap}] }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set box [$inst getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre >= $low && $centre < $high} { set used [expr {$used + double([$master getWidth]) * [$master getHeight]}] }
    }
    set share [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
    puts $channel [format "%-12s %9.1f %9.1f %12.0f %12.0f %7.1f" $band $bottom $top \
        [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] $share]
}
close $channel
puts "report: utilization per band in $reports/bands.rpt"
report_design_area

# Congestion estimate from a global route that may overflow
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
puts "report: congestion in $reports/congestion.rpt"

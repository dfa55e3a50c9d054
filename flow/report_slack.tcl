# Worst slack by scene

set slack_file $out/slack.rpt
set channel [open $slack_file w]
puts $channel [format "%-12s %10s %10s" scene setup_ns hold_ns]
foreach scene {func_slow func_fast shift_slow shift_fast bist_slow bist_fast} {
    set row [list $scene]
    foreach kind {max min} {
        # Take the worst path over every path group; the list holds one path
        # of each group, in group order, not by slack
        set worst ""
        foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        lappend row [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
        report_checks -path_delay $kind -scenes $scene -group_path_count 3 -digits 3 > $out/${kind}_$scene.rpt
    }
    puts $channel [format "%-12s %10s %10s" {*}$row]
}
close $channel
puts [exec cat $slack_file]
report_tns -digits 3

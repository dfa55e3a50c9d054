# Timing and limits of a routed stage on sign-off's wires

source flow/setup.tcl
set out $::env(FLOW_OUTPUT)
set ::clock_tree_built 1

# Wires as sign-off extracts them, each corner's bound to its scenes. Files
# read under a name stay with the scenes that name them, which a session
# with one plain read_spef does not give the fast corner.
source flow/parasitics.tcl
write_signoff_parasitics $out/wires {slow fast}
foreach corner {slow fast} {
    read_spef -name wires_$corner $out/wires_$corner.spef
}
set ::scene_wires [dict create slow wires_slow fast wires_fast]
source flow/modes.tcl
file delete $out/wires_typical.spef $out/wires_slow.spef $out/wires_fast.spef

# Slack of every scene
source flow/report_slack.tcl

# Slew, capacitance and fanout against the limits in every scene
set channel [open $out/limits.rpt w]
foreach scene {func_slow func_fast shift_slow shift_fast bist_slow bist_fast} {
    sta::redirect_string_begin
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -digits 3
    puts $channel "$scene\n[sta::redirect_string_end]"
}
close $channel
puts [exec cat $out/limits.rpt]

# Flow timing on the paths that sign-off reports

source flow/setup.tcl
set out $::env(FLOW_OUTPUT)
set ::clock_tree_built 1

# Sign-off's wires at each corner, bound to the scenes of that corner
source flow/parasitics.tcl
write_signoff_parasitics $out/wires {slow fast}
foreach corner {slow fast} {
    read_spef -name wires_$corner $out/wires_$corner.spef
}
set ::scene_wires [dict create slow wires_slow fast wires_fast]
source flow/modes.tcl

# Paths from sign-off's reports: mode, corner, side, endpoint, startpoint, slack
set paths {}
set channel [open $::env(CORRELATE_PATHS)]
while {[gets $channel line] >= 0} {
    if {[llength $line] != 6} { error "correlate: cannot read '$line'" }
    lappend paths $line
}
close $channel
puts "correlate: [llength $paths] paths read"

proc worst_slack {scene side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Slack of each listed path and the worst of each scene, on the wires read
proc time_paths {label} {
    global paths out
    set channel [open $out/paths_$label.tsv w]
    foreach path $paths {
        lassign $path mode corner side endpoint startpoint reference
        set through [get_pins -quiet $startpoint]
        if {![llength $through]} { set through [get_ports -quiet $startpoint] }
        set to [get_pins -quiet $endpoint]
        if {![llength $to]} { set to [get_ports -quiet $endpoint] }
        if {![llength $through] || ![llength $to]} {
            error "correlate: no pin or port $startpoint or $endpoint"
        }
        set found [find_timing_paths -path_delay $side -scenes ${mode}_$corner -through $through -to $to]
        set slack [expr {[llength $found] ? [format %.4f [get_property [lindex $found 0] slack]] : "none"}]
        puts $channel [join [list $mode $corner $side $endpoint $startpoint $reference $slack] \t]
    }
    close $channel
    set channel [open $out/worst_$label.tsv w]
    foreach mode {func shift bist} {
        foreach corner {slow fast} {
            foreach side {max min} {
                puts $channel [join [list $mode $corner $side [format %.4f [worst_slack ${mode}_$corner $side]]] \t]
            }
        }
    }
    close $channel
    puts "correlate: timed on $label wires"
}
time_paths signoff

# The flow's own extraction, as the repair reads it, replaces the files
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
time_paths flow

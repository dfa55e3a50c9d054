# Clock arrival report

# Arrival of the rising clock edge at a pin: slow corner late, fast corner early
proc arrival {pin corner} {
    get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
}

# Mean arrival at the clock pins of a memory wrapper's output register
proc neighbour_arrival {memory corner} {
    regsub {\.u_macro$} [string map {\\ {}} [$memory getName]] {} wrapper
    set times {}
    foreach pin [get_pins -quiet "[string map {[ \\[ ] \\]} $wrapper].dout_q*/CLK"] {
        lappend times [arrival $pin $corner]
    }
    if {![llength $times]} { error "report_clock: no output register found for [$memory getName]" }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Memories against their registers, and the spread of register arrivals by clock root
proc report_clock_arrivals {path} {
    global block memory early_low early_high early_fast
    set channel [open $path w]
    puts $channel [format "%-34s %8s %8s %7s %8s %8s %7s  %s" memory slow_mem slow_reg early fast_mem fast_reg early verdict]
    set failing 0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $memory} continue
        set name [string map {\\ {}} [$inst getName]]
        set row [list $name]
        set verdict ok
        foreach corner {slow fast} {
            set own [arrival [get_pins $name/A_CLK] $corner]
            set registers [neighbour_arrival $inst $corner]
            set early [expr {$registers - $own}]
            lappend row $own $registers $early
            if {$corner eq "slow" && ($early < $early_low || $early > $early_high)} { set verdict FAIL }
            if {$corner eq "fast" && $early < $early_fast} { set verdict FAIL }
        }
        if {$verdict ne "ok"} { incr failing }
        incr count
        puts $channel [format "%-34s %8.3f %8.3f %7.3f %8.3f %8.3f %7.3f  %s" {*}$row $verdict]
    }
    puts $channel [format "\n%d of %d memories outside %.1f to %.1f ns early at the slow corner or under %.1f ns at the fast corner\n" \
        $failing $count $early_low $early_high $early_fast]

    # Flip-flop arrivals by clock, both corners, the memories left out. A
    # pin's arrival is the earliest or latest over every clock that reaches
    # it, in any mode, so registers that more than one clock reaches are
    # counted apart and left out of the spread: the pclk registers, which the
    # scan-mode clock multiplexer gives a clk group clock in the test modes.
    set clocks_of [dict create]
    foreach clock {clk pclk tck} {
        foreach cell [all_registers -rise_clock $clock -edge_triggered] {
            dict lappend clocks_of [get_full_name $cell] $clock
        }
    }
    puts $channel [format "%-8s %-6s %7s %8s %8s %8s %8s %7s" clock corner sinks min_ns mean_ns max_ns skew_ns shared]
    foreach clock {clk pclk tck} {
        set cells {}
        set shared 0
        foreach cell [all_registers -rise_clock $clock -edge_triggered] {
            if {[get_property $cell ref_name] eq $memory} continue
            if {[llength [dict get $clocks_of [get_full_name $cell]]] > 1} {
                incr shared
                continue
            }
            lappend cells $cell
        }
        set pins [get_pins -quiet -of_objects $cells -filter "is_register_clock"]
        if {![llength $pins]} {
            puts $channel [format "%-8s %-6s %7d %8s %8s %8s %8s %7d" $clock both 0 - - - - $shared]
            continue
        }
        foreach corner {slow fast} {
            set times [lmap pin $pins { arrival $pin $corner }]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $channel [format "%-8s %-6s %7d %8.3f %8.3f %8.3f %8.3f %7d" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}] $shared]
        }
    }
    close $channel
    puts "report_clock: $failing of $count memories outside the window, see $path"
    return $failing
}

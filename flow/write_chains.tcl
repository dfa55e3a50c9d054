# Scan chain description

# Loads reached from a net through buffers and pairs of inverters. Loads
# behind an odd number of inverters are returned with a marker.
proc buffered_loads {net} {
    set loads {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        lassign $current current inverted
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} { lappend nets [list $next $inverted] }
            } elseif {[string match sg13g2_inv_* $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} { lappend nets [list $next [expr {!$inverted}]] }
            } elseif {$inverted} {
                lappend loads [list inverted $iterm]
            } else {
                lappend loads $iterm
            }
        }
        foreach term [$current getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} { lappend loads [expr {$inverted ? [list inverted $term] : $term}] }
        }
    }
    return $loads
}

# Clock root of a flip-flop or latch: the group gate, through the test clock mux if any
proc clock_root {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    set tree ""
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "port" }
        set master [[$driver getMaster] getName]
        set name [string map {\\ {}} [$driver getName]]
        if {$master eq "sg13g2_slgcp_1" && [regexp {group\[(\d)\]} $name -> group]} {
            return [expr {$tree eq "" ? "group$group" : "$tree/group$group"}]
        }
        if {[string match sg13g2_mux2* $master]} {
            set tree pclk
            set net [[$driver findITerm A1] getNet]
            continue
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return "unknown" }
        set net [$input getNet]
    }
    return "unknown"
}

# Trace each chain from its scan input
set chain_file $::env(FLOW_OUTPUT)/chains.txt
set channel [open $chain_file w]
puts $channel "# Scan chains of lacebark_tce, written by flow/write_chains.tcl from the layout database"
puts $channel "# Shift order: the first flip-flop listed is next to scan_in. Tree: the clock gate behind each cell."
set traced 0
set scanned [dict create]
for {set index 0} {$index < 16} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set cells {}
    set end ""
    set latches 0
    while {1} {
        set next {}
        foreach load [buffered_loads $net] {
            if {[lindex $load 0] eq "inverted"} {
                set load [lindex $load 1]
                if {[string match *BTerm* $load] || [[$load getMTerm] getName] eq "SCD"
                    || ([[$load getMTerm] getName] eq "D" && [string match sg13g2_dllrq* [[[$load getInst] getMaster] getName]])} {
                    error "write_chains: chain $index reaches [expr {[string match *BTerm* $load] ? [$load getName] : [[$load getInst] getName]}] through an odd number of inverters"
                }
                continue
            }
            if {[string match *BTerm* $load]} {
                if {[string match scan_out* [$load getName]]} { lappend next [list port [$load getName]] }
                continue
            }
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            set pin [[$load getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend next [list flop $inst]
            } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
                lappend next [list latch $inst]
            } elseif {[string match sg13g2_and2* $master]} {
                foreach port [buffered_loads [[$inst findITerm X] getNet]] {
                    if {[llength $port] == 1 && [string match *BTerm* $port] && [string match scan_out* [$port getName]]} {
                        lappend next [list gate $inst [$port getName]]
                    }
                }
            }
        }
        if {[llength $next] != 1} {
            error "write_chains: chain $index breaks after [llength $cells] cells ([lindex $cells end 1]): [llength $next] scan successors $next"
        }
        lassign [lindex $next 0] kind inst port
        if {$kind eq "gate"} {
            set end $port
            break
        }
        if {$kind eq "port"} {
            error "write_chains: chain $index reaches port $inst without the scan-mode gate"
        }
        if {$kind eq "latch"} {
            incr latches
            lappend cells [list latch [$inst getName] [clock_root $inst GATE_N]]
        } else {
            lappend cells [list flop [$inst getName] [clock_root $inst CLK]]
        }
        set net [[$inst findITerm Q] getNet]
    }
    set flops [llength [lsearch -all -index 0 $cells flop]]
    set trees [lsort -unique [lmap cell $cells { lindex [split [lindex $cell 2] /] end }]]
    puts $channel "chain $index group [string map {group {}} [join $trees ,]] length $flops lockup $latches scan_in scan_in\[$index\] scan_out $end"
    foreach cell $cells {
        lassign $cell kind name tree
        puts $channel "  $kind [string map {\\ {}} $name] $tree"
        dict set scanned [string map {\\ {}} $name] 1
    }
    incr traced
}

# List the registers and clock gates that no chain holds
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(s?df|dll|dlh|slgcp|lgcp)} $master]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $scanned $name]} { lappend unscanned [list $name $master] }
}
puts $channel "# Not on any chain: [llength $unscanned] registers and clock gates"
foreach cell [lsort -index 0 $unscanned] {
    puts $channel "unscanned [join $cell { }]"
}
close $channel
puts "write_chains: $traced chains traced into $chain_file, [llength $unscanned] cells not scanned"

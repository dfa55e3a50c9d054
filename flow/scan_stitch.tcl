# Scan stitching

source flow/setup.tcl
set db [ord::get_db]
set out $::env(FLOW_OUTPUT)
set band_height 30.0

# Follow a clock net down through buffers and the test clock mux. Each scan
# flip-flop found is kept with its tree: the group's own, or pclk behind the mux.
proc clock_sinks {net tree} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdf* $master] && $pin eq "CLK"} {
            lappend found [list $inst $tree]
        } elseif {[string match sg13g2_mux2* $master] && $pin eq "A1"} {
            lappend found {*}[clock_sinks [[$inst findITerm X] getNet] pclk]
        } elseif {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} $master]} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend found {*}[clock_sinks [$term getNet] $tree]
                }
            }
        }
    }
    return $found
}

# Find the four group clock gates and the flip-flops under each
set groups [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {![regexp {^u_scan\.group\[(\d)\]\.} $name -> group]} continue
    dict set groups $group [clock_sinks [[$inst findITerm GCLK] getNet] g$group]
}
if {[lsort [dict keys $groups]] ne {0 1 2 3}} {
    error "scan_stitch: group clock gates found: [dict keys $groups]"
}

# Unit of a flip-flop, for the balance report
proc unit_of {name} {
    set parts [regexp -all -inline {[^.\[]+(?:\[\d+\])?} [string map {\\ {}} $name]]
    set unit [lindex $parts 0]
    if {[llength $parts] > 2 && $unit in {u_corr u_cal u_mem}} {
        append unit . [lindex $parts 1]
    }
    return $unit
}

# Report the group counts and the units in each group
set counts [lmap group {0 1 2 3} { llength [dict get $groups $group] }]
set spread [expr {double([tcl::mathfunc::max {*}$counts]) / [tcl::mathfunc::min {*}$counts] - 1}]
puts [format "scan_stitch: flip-flops by group %s, spread %.1f%%" $counts [expr {100 * $spread}]]
set channel [open $out/scan_groups.rpt w]
puts $channel [format "%-22s %6s %6s %6s %6s" unit group0 group1 group2 group3]
set units [dict create]
foreach group {0 1 2 3} {
    foreach sink [dict get $groups $group] {
        set unit [unit_of [[lindex $sink 0] getName]]
        set row [expr {[dict exists $units $unit] ? [dict get $units $unit] : {0 0 0 0}}]
        lset row $group [expr {[lindex $row $group] + 1}]
        dict set units $unit $row
    }
}
foreach unit [lsort -dictionary [dict keys $units]] {
    puts $channel [format "%-22s %6d %6d %6d %6d" $unit {*}[dict get $units $unit]]
}
puts $channel [format "%-22s %6d %6d %6d %6d" total {*}$counts]
close $channel
if {$spread > 0.10} {
    puts "scan_stitch: group spread over 10%, see $out/scan_groups.rpt for the units to move"
}

# Location of an instance's centre in microns
proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a strip of flip-flops as a U: down the west half in serpentine bands,
# back up the east half, so that both chain ends lie to the north
proc order_strip {items} {
    global band_height
    set items [lsort -real -index 1 $items]
    set half [expr {[llength $items] / 2}]
    set top [tcl::mathfunc::max {*}[lmap item $items { lindex $item 2 }]]
    set bottom [tcl::mathfunc::min {*}[lmap item $items { lindex $item 2 }]]
    set ordered {}
    foreach part [list [lrange $items 0 $half-1] [lrange $items $half end]] direction {down up} {
        set banded {}
        foreach item $part {
            set band [expr {$direction eq "down" ? int(($top - [lindex $item 2]) / $band_height) : int(([lindex $item 2] - $bottom) / $band_height)}]
            set key [expr {$band % 2 ? -[lindex $item 1] : [lindex $item 1]}]
            lappend banded [list $band $key {*}$item]
        }
        foreach item [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
            lappend ordered [lrange $item 2 end]
        }
    }
    return $ordered
}

# Move a synchronizer's first stage away from either end of a chain
proc clear_ends {chain} {
    foreach end {0 end} step {1 -1} {
        set index [expr {$end eq "end" ? [llength $chain] - 1 : 0}]
        if {![string match *.stage1* [[lindex $chain $index 0] getName]]} continue
        for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $chain]} {incr other $step} {
            if {![string match *.stage1* [[lindex $chain $other 0] getName]]} break
        }
        set moved [lindex $chain $index]
        lset chain $index [lindex $chain $other]
        lset chain $other $moved
    }
    return $chain
}

# Split each group into four chains of equal length by x. The pclk flip-flops
# stay together as one block in the chain whose strip holds their centre.
set chains {}
foreach group {0 1 2 3} {
    set own {}
    set block_items {}
    foreach sink [dict get $groups $group] {
        lassign $sink inst tree
        lassign [centre $inst] x y
        if {$tree eq "pclk"} {
            lappend block_items [list $inst $x $y $tree]
        } else {
            lappend own [list $inst $x $y $tree]
        }
    }
    set own [lsort -real -index 1 $own]
    set total [expr {[llength $own] + [llength $block_items]}]
    set lengths [lmap k {0 1 2 3} { expr {($total * ($k + 1)) / 4 - ($total * $k) / 4} }]
    set holder -1
    if {[llength $block_items]} {
        set block_x [expr {[tcl::mathop::+ {*}[lmap item $block_items { lindex $item 1 }]] / [llength $block_items]}]
        set start 0
        foreach k {0 1 2 3} {
            set last [lindex $own [expr {min($start + [lindex $lengths $k], [llength $own]) - 1}] 1]
            if {$holder < 0 && ($block_x <= $last || $k == 3)} { set holder $k }
            incr start [lindex $lengths $k]
        }
    }
    set start 0
    foreach k {0 1 2 3} {
        set count [expr {[lindex $lengths $k] - ($k == $holder ? [llength $block_items] : 0)}]
        set strip [order_strip [lrange $own $start [expr {$start + $count - 1}]]]
        incr start $count
        if {$k == $holder} {
            set strip [concat [order_strip $block_items] $strip]
        }
        lappend chains [list [expr {4 * $group + $k}] $group [clear_ends $strip]]
    }
}

# Cells and nets added by the stitch
proc new_inst {master name x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [units $x] [units $y]
    $inst setPlacementStatus PLACED
    return $inst
}
proc new_net {name} {
    odb::dbNet_create $::block $name
}
proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    if {[$term getNet] eq "NULL"} {
        $term connect [new_net "[string map {\\ {}} [$inst getName]]_$pin"]
    }
    $term getNet
}
proc port_net {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} { error "scan_stitch: no port $name" }
    $term getNet
}
proc port_location {name} {
    set box [[$::block findBTerm $name] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {min([$box yMin], [[$::block getCoreArea] yMax])}]]
}

# Scan mode from its TAP register
set mode_net ""
foreach inst [$block getInsts] {
    if {[string match {u_tap.scan_mode_q*} [string map {\\ {}} [$inst getName]]]} {
        set mode_net [[$inst findITerm Q] getNet]
    }
}
if {$mode_net eq ""} { error "scan_stitch: no scan-mode register in u_tap" }

# Stitch each chain: port buffer, flip-flops Q to SCD, a lockup latch where the
# clock tree changes, then an AND with scan mode ahead of the output buffer
set latches 0
foreach chain $chains {
    lassign $chain index group members
    set in_name "scan_in\[$index\]"
    set out_name "scan_out\[$index\]"

    # Buffer the scan input at its port
    lassign [port_location $in_name] x y
    set buffer [new_inst sg13g2_buf_2 scan_in_buf_$index $x [expr {$y - 4}]]
    [$buffer findITerm A] connect [port_net $in_name]
    set previous [new_net scan_in_$index]
    [$buffer findITerm X] connect $previous

    # Flip-flops in order
    set previous_tree [lindex $members 0 3]
    set previous_inst ""
    foreach item $members {
        lassign $item inst x y tree
        if {$previous_inst ne "" && $tree ne $previous_tree} {
            lassign [centre $previous_inst] lx ly
            set latch [new_inst sg13g2_dllrq_1 scan_lockup_$index $lx $ly]
            set tie [new_inst sg13g2_tiehi scan_lockup_tie_$index $lx $ly]
            [$tie findITerm L_HI] connect [new_net scan_lockup_tie_net_$index]
            [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [new_net scan_lockup_out_$index]
            [$latch findITerm Q] connect $previous
            incr latches
        }
        set term [$inst findITerm SCD]
        $term disconnect
        $term connect $previous
        set previous [output_net $inst Q]
        set previous_tree $tree
        set previous_inst $inst
    }

    # Gate the output with scan mode so that it stays low outside scan mode
    set port [[$block findBTerm $out_name] getNet]
    set driver ""
    foreach iterm [$port getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "scan_stitch: no buffer drives $out_name" }
    set input [$driver findITerm A]
    set tie [$input getNet]
    $input disconnect
    lassign [centre $previous_inst] x y
    set gate [new_inst sg13g2_and2_1 scan_out_gate_$index $x $y]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $mode_net
    set gated [new_net scan_out_$index]
    [$gate findITerm X] connect $gated
    $input connect $gated

    # Drop the tie-low cell once nothing uses it
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
        set cell [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $tie
    }
    puts [format "scan_stitch: chain %2d group %d, %4d flip-flops" $index $group [llength $members]]
}
puts "scan_stitch: [llength $chains] chains, $latches lockup latches"

# Legalize the new cells, and buffer the long scan nets
detailed_placement
estimate_parasitics -placement
repair_design {*}[expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : ""}]
detailed_placement
check_placement -verbose

# Save the stage
write_db $out/scan.odb
write_def $out/scan.def
puts "scan_stitch: wrote $out/scan.odb"

source flow/write_chains.tcl

# Timing ECO on the routed layout

source flow/setup.tcl
source flow/router_check.tcl
set out $::env(FLOW_OUTPUT)
set ::clock_tree_built 1
source flow/modes.tcl
set rules $platform/rcx_patterns.rules

# Memory clock branches trimmed to the slow-corner window on extracted wires
source flow/clock_trim.tcl

# Registers on the ungated clock trimmed to the mean arrival of the clk
# registers on extracted wires
source flow/ungated_trim.tcl

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair setup, hold and limits on the slow corner's wires as sign-off
# extracts them, routing each round incrementally. A round that makes timing
# worse is taken back. One extraction serves every scene, so the fast
# scenes see the slow corner's capacitance too; their hold slack read so
# stayed within 0.004 ns of that on the fast corner's wires (run n70-c).
source flow/parasitics.tcl
set database_vias [lef_via_resistance]
set rules [write_corner_rules $out/rules_slow.rules slow]

# On these wires the flow's timer reads less setup slack than sign-off: on
# the final layout of commit 75aa0b9 the twenty worst sign-off paths of each
# mode read 0.095 to 0.287 ns less at both corners, and none read more (run
# n70-a). Hold read within 0.042 ns below and 0.001 ns above. The constant
# trees below are routed again after the repair, and on the layout of run
# n71-d the report after them read up to 0.164 ns less than the repair's last
# round (-0.099 against +0.065 ns at an aim of 0.05, +0.056 against +0.218 ns
# at 0.15). The aim of 0.25 ns covers that loss.
set setup_aim 0.25
repair_routed 3 $setup_aim $::env(HOLD_MARGIN) $rules $out/drc.rpt {-slew_margin 10 -cap_margin 15}

# Constant trees. The repairs buffer some tie cells' nets like any other, and
# the flow's timer checks no slew on a constant, while sign-off does: on the
# layout of commit fe3b3aa a sg13g2_buf_1 behind a tie cell drove 0.13 pF to
# a memory's BIST mask pin and three reset pins, at 1.22 ns against 0.595 ns.
# Each load behind a buffer or inverter of such a tree gets a tie cell of its
# own beside it, and the tree's buffers and inverters go.
proc constant_tree {net value} {
    if {[llength [$net getBTerms]]} { set ::constant_port 1 }
    set leaves {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
            lappend gates $inst
            set next [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            if {$next eq "NULL"} continue
            lassign [constant_tree $next [expr {$kind eq "buf" ? $value : !$value}]] more inner
            lappend leaves {*}$more
            lappend gates {*}$inner
        } else {
            lappend leaves [list $iterm $value]
        }
    }
    return [list $leaves $gates]
}
set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} { lappend ties $inst }
}
set db [ord::get_db]
open_edits
set retied 0
set dropped 0
foreach tie $ties {
    set high [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi"}]
    set net [[$tie findITerm [expr {$high ? "L_HI" : "L_LO"}]] getNet]
    if {$net eq "NULL"} continue
    set ::constant_port 0
    set leaves {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} continue
        lappend gates $inst
        set next [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        if {$next eq "NULL"} continue
        lassign [constant_tree $next [expr {$kind eq "buf" ? $high : !$high}]] more inner
        lappend leaves {*}$more
        lappend gates {*}$inner
    }
    # A tree that reaches a port keeps its buffers
    if {$::constant_port} {
        puts "eco: the constant tree of [$tie getName] reaches a port and stays"
        continue
    }
    foreach leaf $leaves {
        lassign $leaf iterm value
        set load [$iterm getInst]
        set name constant_tie_[incr retied]
        set cell [odb::dbInst_create $block [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] $name]
        set box [$load getBBox]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        set wire [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $wire
        [$cell findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $wire
    }
    foreach gate $gates {
        set outputs {}
        foreach iterm [$gate getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
        }
        odb::dbInst_destroy $gate
        foreach output $outputs { odb::dbNet_destroy $output }
        incr dropped
    }
    # A tie cell left with no load goes too
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
set result [route_edits $rules $out/drc_constants.rpt]
puts "eco: $retied loads of constant trees on tie cells of their own, $dropped buffers and inverters removed, routed again: $result"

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

# Save the stage with the database's via values
restore_via_resistance $database_vias
file delete $rules
write_db $out/eco.odb
write_def $out/eco.def
puts "eco: wrote $out/eco.odb"

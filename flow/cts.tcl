# Clock trees

source flow/setup.tcl
set out $::env(FLOW_OUTPUT)
set db [ord::get_db]

# Group clock gates by index
set gates [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[regexp {^u_scan\.group\[(\d)\]\.} [string map {\\ {}} [$inst getName]] -> group]} {
        dict set gates $group $inst
    }
}

# Move each gate to the centre of the registers that it clocks, so that its
# tree covers its own slice
dict for {group gate} $gates {
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $gate setLocation $x $y
    puts [format "cts: gate of group %d moved to %.1f, %.1f um" $group [microns $x] [microns $y]]
}
detailed_placement

# Take the memory clock pins off the group clocks. They are hung higher up
# each tree once it is built, because the tree builder ignores pin latencies.
set memory_group [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $memory} continue
    set net [[$inst findITerm A_CLK] getNet]
    set group ""
    dict for {index gate} $gates {
        if {[[$gate findITerm GCLK] getNet] eq $net} { set group $index }
    }
    if {$group eq ""} { error "cts: [$inst getName] is not clocked by a group gate" }
    dict set memory_group $inst $group
    foreach pin {A_CLK A_BIST_CLK} {
        [$inst findITerm $pin] disconnect
    }
}
puts "cts: [dict size $memory_group] memories taken off the group clocks"

# Build the trees: the trunk from the clk port to the group gates, a tree
# under each gate, and the pclk and tck trees. Clusters stay within the
# kit's fanout limit of 8. The tree is built in the functional constraints
# of the setup; the modes are read once the tree stands.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
estimate_parasitics -placement

source flow/report_clock.tcl
set early_low 0.8
set early_high 1.0
set early_fast 0.4

# The register tree under a group gate is about 1.2 ns deep at the slow
# corner, too shallow for the memories to lead their registers by 1 ns. The
# memory branches therefore come from strong buffers of their own on each
# gate's output, and a delay wire and a strong buffer stand between the gate
# and its register tree. Cells keep only about 0.36 of their slow-corner
# delay at the fast corner, with the derates, while wire keeps about half,
# so a lead made of cell delay alone keeps under 0.4 ns at the fast corner
# (run record "Memory clock taps"). The delay wire runs 1,500 um along the
# gate's row, toward the wider side of the core and back, twice, each leg
# driven by a strong buffer and held inside the core (run record "Delay wire
# in the register clock path"). A group that is early gets a small buffer
# more.
set tree_stage sg13g2_buf_1
set delay_wire_length 1500.0
set delay_wire_turns 4
set delay_wire_cell sg13g2_buf_16
proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [$iterm getMTerm]
        set inst [$iterm getInst]
        $iterm disconnect
        [$inst findITerm [$pin getName]] connect $to
    }
}
proc clock_cell {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# Gates as the tree builder left them; it may copy a gate to share its load
set group_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[regexp {^u_scan\.group\[(\d)\]\.} [string map {\\ {}} [$inst getName]] -> group]} {
        lappend group_gates [list $group $inst]
    }
}
puts "cts: [llength $group_gates] group clock gates after the tree is built"

# Balance stage between a group's delay wire and its driver
proc add_stage {copy} {
    global block tree_stage
    set driver [$block findInst group_clock_driver_$copy]
    set input [[$driver findITerm A] getNet]
    set stage 0
    while {[$block findInst group_clock_delay_${copy}_$stage] ne "NULL"} { incr stage }
    set box [$driver getBBox]
    set inst [clock_cell group_clock_delay_${copy}_$stage $tree_stage [$box xMin] [$box yMin]]
    set net [clock_net group_clock_delay_net_${copy}_$stage]
    [$driver findITerm A] disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    [$driver findITerm A] connect $net
}

# Delay wire between a gate and its driver, out toward the wider side of
# the core and back, clamped 20 um inside the core
proc add_delay_wire {copy} {
    global block delay_wire_length delay_wire_turns delay_wire_cell
    set driver [$block findInst group_clock_driver_$copy]
    set source [[$driver findITerm A] getNet]
    set box [$driver getBBox]
    set core [$block getCoreArea]
    set x [$box xMin]
    set y [$box yMin]
    set span [expr {round($delay_wire_length * [$block getDbUnitsPerMicron])}]
    set far_x [expr {$x - [$core xMin] > [$core xMax] - $x ? $x - $span : $x + $span}]
    set edge [expr {round(20 * [$block getDbUnitsPerMicron])}]
    set far_x [expr {max([$core xMin] + $edge, min([$core xMax] - 2 * $edge, $far_x))}]
    [$driver findITerm A] disconnect
    for {set turn 0} {$turn < $delay_wire_turns} {incr turn} {
        set cell_x [expr {$turn % 2 ? $far_x : $x}]
        set inst [clock_cell group_clock_wire_${copy}_$turn $delay_wire_cell $cell_x $y]
        set net [clock_net group_clock_wire_net_${copy}_$turn]
        [$inst findITerm A] connect $source
        [$inst findITerm X] connect $net
        set source $net
    }
    [$driver findITerm A] connect $source
    puts [format "cts: delay wire of copy %d, %d turns at %.1f um" $copy $delay_wire_turns [microns $far_x]]
}
set copy 0
foreach entry $group_gates {
    lassign $entry group gate
    set gated [[$gate findITerm GCLK] getNet]
    set x [[$gate getBBox] xMin]
    set y [[$gate getBBox] yMin]
    set tree_net [clock_net group_clock_tree_net_$copy]
    move_loads $gated $tree_net
    set driver [clock_cell group_clock_driver_$copy sg13g2_buf_16 $x $y]
    [$driver findITerm A] connect $gated
    [$driver findITerm X] connect $tree_net
    add_delay_wire $copy
    incr copy
}
detailed_placement

# Even out the groups: a group whose registers see the edge more than
# 0.1 ns before the latest group's gets another stage
proc group_arrival {net} {
    set times {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend times [arrival [get_pins [string map {\\ {}} [$inst getName]]/CLK] slow]
            }
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set means {}
    for {set index 0} {$index < $copy} {incr index} {
        lappend means [group_arrival [$block findNet group_clock_tree_net_$index]]
    }
    set latest [tcl::mathfunc::max {*}$means]
    puts "cts: group register arrivals [lmap mean $means { format %.3f $mean }] ns at the slow corner"
    set changed 0
    for {set index 0} {$index < $copy} {incr index} {
        if {$latest - [lindex $means $index] > 0.1} {
            add_stage $index
            incr changed
        }
    }
    if {!$changed} break
    detailed_placement
}

# Memory roots on the output of each group's original gate, seven memory
# branches at most on each, for the kit's fanout limit of 8
set memory_root [dict create]
dict for {group gate} $gates {
    set members [lsort -real -index 1 [lmap {macro owner} $memory_group {
        if {$owner != $group} continue
        list $macro [[$macro getBBox] xMin]
    }]]
    set x [[$gate getBBox] xMin]
    set y [[$gate getBBox] yMin]
    set part 0
    for {set first 0} {$first < [llength $members]} {incr first 7} {
        set net [clock_net memory_clock_root_net_${group}_$part]
        set root [clock_cell memory_clock_root_${group}_$part sg13g2_buf_16 $x $y]
        [$root findITerm A] connect [[$gate findITerm GCLK] getNet]
        [$root findITerm X] connect $net
        foreach member [lrange $members $first [expr {$first + 6}]] {
            dict set memory_root [lindex $member 0] $root
        }
        incr part
    }
}

# With the delay wire in the register path, the memory roots come too early
# for the window. Put small buffers in front of each group's roots, one at a
# time, while the group's middle memory would still see its edge more than
# half a stage beyond root_lead at its root. The branch from the root to the
# macro, with its repeaters and buffer, takes about 0.6 ns of that.
set root_lead 1.6
set memory_delay_cell sg13g2_buf_1
set memory_delay_step 0.13
proc root_leads {group} {
    global memory_group memory_root
    set leads {}
    dict for {macro owner} $memory_group {
        if {$owner != $group} continue
        set root [dict get $memory_root $macro]
        lappend leads [expr {[neighbour_arrival $macro slow] - [arrival [get_pins [$root getName]/X] slow]}]
    }
    lsort -real $leads
}
set delay_stages 0
estimate_parasitics -placement
dict for {group gate} $gates {
    for {set stage 0} {$stage < 12} {incr stage} {
        set leads [root_leads $group]
        set middle [lindex $leads [expr {[llength $leads] / 2}]]
        if {$middle <= $root_lead + $memory_delay_step / 2} break
        set source [[$gate findITerm GCLK] getNet]
        set box [$gate getBBox]
        set inst [clock_cell memory_clock_delay_${group}_$stage $memory_delay_cell [$box xMin] [$box yMin]]
        set net [clock_net memory_clock_delay_net_${group}_$stage]
        foreach iterm [$source getITerms] {
            set load [$iterm getInst]
            if {![string match memory_clock_root_* [$load getName]] && ![string match memory_clock_delay_* [$load getName]]} continue
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm A] connect $source
        [$inst findITerm X] connect $net
        incr delay_stages
        estimate_parasitics -placement
    }
    puts [format "cts: memory roots of group %d lead by %s ns at the slow corner" $group [lmap lead [root_leads $group] { format %.2f $lead }]]
}
puts "cts: $delay_stages delay stages in front of the memory roots"
detailed_placement
estimate_parasitics -placement

# The few registers on the ungated clock (the phase counter and the reset
# synchronizer) get a chain of delay cells of about the same delay as the
# gated registers' tree, so that they stay in step with the registers that
# they talk to.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
set ungated 0
set ungated_registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL"} continue
    set source $net
    while {[set driver [clock_driver $source]] ne ""} {
        if {![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} break
        set source [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver ne "" || "clk" ni [lmap term [$source getBTerms] { $term getName }]} continue
    set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
    set leaf [odb::dbNet_create $block ungated_clock_net_$name]
    $leaf setSigType CLOCK
    $clock disconnect
    $clock connect $leaf
    set box [$inst getBBox]
    set delay [clock_cell ungated_clock_delay_$name sg13g2_dlygate4sd3_1 [$box xMin] [$box yMin]]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $leaf
    lappend ungated_registers [list $inst $delay $net]
    incr ungated
}
estimate_parasitics -placement
set gated_arrivals {}
for {set index 0} {$index < $copy} {incr index} {
    lappend gated_arrivals [group_arrival [$block findNet group_clock_tree_net_$index]]
}
set gated_mean [expr {[tcl::mathop::+ {*}$gated_arrivals] / [llength $gated_arrivals]}]
set ungated_delays 0
foreach entry $ungated_registers {
    lassign $entry inst delay net
    set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
    set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
    for {set stage 1} {$stage < 8 && $gated_mean - [arrival $pin slow] > 0.25} {incr stage} {
        set box [$inst getBBox]
        set extra [clock_cell ungated_clock_delay_${name}_$stage sg13g2_dlygate4sd3_1 [$box xMin] [$box yMin]]
        set wire [clock_net ungated_clock_net_${name}_$stage]
        [$delay findITerm A] disconnect
        [$extra findITerm A] connect $net
        [$extra findITerm X] connect $wire
        [$delay findITerm A] connect $wire
        set delay $extra
        incr ungated_delays
        estimate_parasitics -placement
    }
    puts [format "cts: %s at %.3f ns, the gated registers at %.3f ns at the slow corner" \
        [string map {\\ {}} [$inst getName]] [arrival $pin slow] $gated_mean]
}
puts "cts: delay cells before $ungated registers of the ungated clock, $ungated_delays more to meet the gated tree"
detailed_placement
estimate_parasitics -placement

# Repeaters on a memory branch, about one every 250 um from the driver of the
# tapped net to the memory's own buffer. An unbuffered branch of a
# millimetre keeps some 0.2 ns of wire delay at both corners, while the cells
# of the register tree lose nearly 60% of theirs at the fast corner, so the
# wire took most of the fast-corner lead. Cell delay in the branch scales
# with the corner as the register tree does.
set repeater_pitch 250.0
set repeaters [dict create]
proc hang_branch {macro buffer net drop} {
    global block repeaters repeater_pitch
    if {[dict exists $repeaters $macro]} {
        foreach {inst wire} [dict get $repeaters $macro] {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $wire
        }
    }
    set driver [[clock_driver $net] getInst]
    set from [$driver getBBox]
    set to [$buffer getBBox]
    set x0 [$from xMin]
    set y0 [$from yMin]
    set x1 [$to xMin]
    set y1 [$to yMin]
    set length [expr {abs([microns [expr {$x1 - $x0}]]) + abs([microns [expr {$y1 - $y0}]])}]
    set count [expr {max(int($length / $repeater_pitch) - $drop, 0)}]
    set name [string map {\\ {} . _ [ _ ] _} [$macro getName]]
    set source $net
    set chain {}
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / ($count + 1)}]
        set y [expr {$y0 + ($y1 - $y0) * $index / ($count + 1)}]
        set inst [clock_cell memory_clock_repeater_${name}_$index sg13g2_buf_8 $x $y]
        set wire [clock_net memory_clock_repeater_net_${name}_$index]
        [$inst findITerm A] connect $source
        [$inst findITerm X] connect $wire
        lappend chain $inst $wire
        set source $wire
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source
    dict set repeaters $macro $chain
    return $count
}

# Hang each memory on a buffer of its own, fed from its memory root. A tap
# lower down would share the delay wire with the registers and lose what it
# gains at the fast corner.
set chosen [dict create]
dict for {macro group} $memory_group {
    set root [dict get $memory_root $macro]
    set name [string map {\\ {} . _ [ _ ] _} [$macro getName]]
    set pin_box [[$macro findITerm A_CLK] getBBox]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] memory_clock_buffer_$name]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block memory_clock_net_$name]
    [$buffer findITerm X] connect $branch
    foreach pin {A_CLK A_BIST_CLK} {
        [$macro findITerm $pin] connect $branch
    }
    set net [[$root findITerm X] getNet]
    hang_branch $macro $buffer $net 0
    dict set chosen $macro [list $buffer $net 0]
}
detailed_placement
estimate_parasitics -placement

# Where a memory sees its edge outside the window, trim its branch: a slower
# or faster buffer for a small step, a repeater more or fewer for a large
# one. With the delay wire the fast corner keeps about 0.4 ns of a
# slow-corner lead of 0.8 ns and half of any lead above that, and the routed
# layout comes 0.03 to 0.09 ns later than these estimates, so the trim aims
# above the middle of the window and the routed trim brings the highest
# back. The steps are coarser than the aim, so a branch that comes back to a
# setting it has had takes the best one it has seen and stays there.
set speeds {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
set aim_low 0.95
set aim_high 1.04
proc window_miss {early early_at_fast} {
    global aim_low aim_high early_fast
    expr {10 * (max($aim_low - $early, 0) + max($early - $aim_high, 0)) + max($early_fast - $early_at_fast, 0)}
}
# A branch that stays under the aim with the fastest buffer is held back by
# its group's delay stages, which the group's middle memory set: on the
# 2,568 um core, bank 13 stayed at 0.88 ns here and came to 0.39 ns at the
# fast corner on the final layout. Its group then loses the delay stage
# next to the gate (about 0.13 ns at the slow corner), and the trim runs
# again for every memory of the group, which brings the others back with
# slower buffers or more repeaters. A second root fed from further up the
# chain loaded the stage that fed it with a strong buffer's input and made
# the whole group later.
proc drop_delay_stage {group} {
    global gates
    set source [[[dict get $gates $group] findITerm GCLK] getNet]
    foreach iterm [$source getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match memory_clock_delay_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        move_loads $net $source
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        return 1
    }
    return 0
}
set seen [dict create]
set settled [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
    for {set round 1} {$round <= 16} {incr round} {
        set moved 0
        dict for {macro branch} $chosen {
            if {[dict exists $settled $macro]} continue
            lassign $branch buffer net drop
            set name [string map {\\ {}} [$macro getName]]
            set early [expr {[neighbour_arrival $macro slow] - [arrival [get_pins $name/A_CLK] slow]}]
            set early_at_fast [expr {[neighbour_arrival $macro fast] - [arrival [get_pins $name/A_CLK] fast]}]
            set speed [lsearch $speeds [[$buffer getMaster] getName]]
            set miss [window_miss $early $early_at_fast]
            dict set seen $macro [list $speed $drop] $miss
            if {$miss == 0} {
                dict set settled $macro 1
                continue
            }
            set count [expr {[llength [dict get $repeaters $macro]] / 2}]
            set next_speed $speed
            set next_drop $drop
            if {$early > $aim_high} {
                if {$early - $aim_high > 0.08 || $speed == [llength $speeds] - 1} {
                    incr next_drop -1
                } else {
                    incr next_speed
                }
            } elseif {$speed > 0 && ($aim_low - $early < 0.15 || $count == 0)} {
                incr next_speed -1
            } elseif {$count > 0} {
                incr next_drop
            }
            set next [list $next_speed $next_drop]
            if {[dict exists $seen $macro $next] || $next eq [list $speed $drop]} {
                set best ""
                dict for {setting value} [dict get $seen $macro] {
                    if {$best eq "" || $value < [lindex $best 1]} { set best [list $setting $value] }
                }
                lassign [lindex $best 0] next_speed next_drop
                dict set settled $macro 1
            }
            if {$next_speed != $speed} {
                $buffer swapMaster [$db findMaster [lindex $speeds $next_speed]]
            }
            if {$next_drop != $drop} {
                hang_branch $macro $buffer $net $next_drop
            }
            dict set chosen $macro [list $buffer $net $next_drop]
            if {[list $next_speed $next_drop] ne [list $speed $drop]} { incr moved }
        }
        puts "cts: round $round trimmed $moved memory clock branches, [dict size $settled] of [dict size $chosen] settled"
        if {!$moved} break
        detailed_placement
        estimate_parasitics -placement
    }
    if {$pass == 3} break
    set late_groups {}
    dict for {macro branch} $chosen {
        lassign $branch buffer net drop
        set name [string map {\\ {}} [$macro getName]]
        set lead [expr {[neighbour_arrival $macro slow] - [arrival [get_pins $name/A_CLK] slow]}]
        if {$lead >= $aim_low || [[$buffer getMaster] getName] ne [lindex $speeds 0]} continue
        set group [dict get $memory_group $macro]
        puts [format "cts: %s %.3f ns early at slow with %s, held back by the delay stages of group %d" $name $lead [lindex $speeds 0] $group]
        if {$group ni $late_groups} { lappend late_groups $group }
    }
    set dropped 0
    foreach group $late_groups {
        if {![drop_delay_stage $group]} continue
        incr dropped
        incr delay_stages -1
        dict for {macro owner} $memory_group {
            if {$owner != $group} continue
            dict unset settled $macro
            dict unset seen $macro
        }
    }
    puts "cts: pass $pass dropped a delay stage in $dropped groups, $delay_stages stages left"
    if {!$dropped} break
    estimate_parasitics -placement
}

# Report where each branch ended
dict for {macro branch} $chosen {
    lassign $branch buffer net drop
    set name [string map {\\ {}} [$macro getName]]
    puts [format "cts: %s through %d repeaters and %s, %.3f ns early at slow, %.3f at fast" $name \
        [expr {[llength [dict get $repeaters $macro]] / 2}] [[$buffer getMaster] getName] \
        [expr {[neighbour_arrival $macro slow] - [arrival [get_pins $name/A_CLK] slow]}] \
        [expr {[neighbour_arrival $macro fast] - [arrival [get_pins $name/A_CLK] fast]}]]
}

# Constraints again with the trees built, so that the port delays count from
# the registers' mean clock arrival
set ::clock_tree_built 1
source flow/modes.tcl
foreach mode {func shift bist} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
report_clock_arrivals $out/clock_before_repair.rpt

# Repair setup, then hold in every mode at both corners with a margin. The
# limits get a margin too, since sign-off extracts 12% more capacitance at
# the slow corner than the flow's estimates.
set hold_margin $::env(HOLD_MARGIN)
repair_design -slew_margin 10 -cap_margin 15
repair_timing -setup -setup_margin 0.05

# Cell area, without the memories
proc cell_area {} {
    set total 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set total [expr {$total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $total
}
set area_before [cell_area]
set count_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set hold_area [expr {[cell_area] - $area_before}]
puts [format "cts: hold repair added %d cells, %.0f um2, %.2f%% of %.0f um2 of cells (limit 2%%)" \
    [expr {[llength [$block getInsts]] - $count_before}] $hold_area [expr {100 * $hold_area / [cell_area]}] [cell_area]]
detailed_placement
check_placement -verbose

# Save the stage
write_db $out/cts.odb
write_def $out/cts.def
puts "cts: wrote $out/cts.odb"

# Reports
estimate_parasitics -placement
report_clock_arrivals $out/clock.rpt
source flow/report_slack.tcl

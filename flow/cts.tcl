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
# corner, too shallow for the memories to lead their registers by 1 ns and
# keep 0.4 ns at the fast corner. Put a chain of small buffers and a strong
# buffer between each gate and its register tree, and feed the memory
# branches from strong buffers of their own on the gate's output, so that
# their wires load no register path. The lead at the fast corner is what
# that part keeps: in the kit's Liberty views buffers and delay cells keep
# 0.40 to 0.43 of their slow-corner delay, and the derates, late at the slow
# corner and early at the fast one, make that about 0.36 (run record "Memory
# clock taps").
set tree_stage sg13g2_buf_1
set tree_stages 4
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

# Delay chain and driver under each gate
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
    for {set stage 0} {$stage < $tree_stages} {incr stage} { add_stage $copy }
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

# The few registers on the ungated clock (the phase counter and the reset
# synchronizer) get a delay cell of about the same delay, so that they stay
# in step with the gated registers that they talk to.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
set ungated 0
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
    incr ungated
}
puts "cts: delay cells before $ungated registers of the ungated clock"
detailed_placement
estimate_parasitics -placement

# Nets from the clock leaf of a register up its tree, to the buffer right
# after the group gate. The gate is a weak cell and takes no more load. Only
# nets in phase with the leaf are kept, in case the tree has inverters.
proc ancestors {register} {
    set nets {}
    set phase 0
    set net [[$register findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $master]} break
        if {!$phase && ![string match sg13g2_dlygate* $master] && ![string match group_clock_delay_* [[$driver getInst] getName]]} {
            set time [arrival [get_pins [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]] slow]
            set loads [expr {[llength [$net getITerms]] - 1}]
            lappend nets [list $net $time $loads]
        }
        if {[string match sg13g2_inv_* $master]} {
            set phase [expr {!$phase}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $nets
}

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

# Hang each memory on a buffer of its own, fed from its memory root or from
# the net above its output register's leaf whose edge comes about 1.1 ns
# early at the slow corner. Those registers sit at the memory's pins, so
# their branch passes nearby. The buffer takes about 0.15 ns of the lead,
# which leaves the memory near the top of the window, where the fast corner
# still sees 0.4 ns.
set tap_lead 1.12
set chosen [dict create]
dict for {macro group} $memory_group {
    regsub {\.u_macro$} [string map {\\ {}} [$macro getName]] {} wrapper
    set register ""
    foreach inst [$block getInsts] {
        if {[string first "$wrapper.dout_q" [string map {\\ {}} [$inst getName]]] == 0} { set register $inst; break }
    }
    if {$register eq ""} { error "cts: no output register of $wrapper" }
    set register_time [neighbour_arrival $macro slow]
    set root [dict get $memory_root $macro]
    set path [ancestors $register]
    lappend path [list [[$root findITerm X] getNet] [arrival [get_pins [$root getName]/X] slow] 0]
    set best ""
    set level 0
    foreach entry $path {
        lassign $entry net time loads
        set cost [expr {abs($register_time - $time - $tap_lead) + ($loads >= 8 ? 10 : 0)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $level] }
        incr level
    }
    set level [lindex $best 1]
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
    hang_branch $macro $buffer [lindex $path $level 0] 0
    dict set chosen $macro [list $buffer $path $level 0]
}
detailed_placement
estimate_parasitics -placement

# Where a memory still sees its edge outside the window, trim its branch: a
# slower or faster buffer first, then a net one level down or up the tree,
# and last a repeater more or fewer. A repeater fewer also serves a branch
# that meets the slow window low and misses the fast bound, since it raises
# the lead at both corners. The steps are coarser than the window,
# so a branch that comes back to a setting it has had takes the best one it
# has seen and stays there.
set speeds {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
# Even with repeaters the fast corner sees only about 0.4 of the slow
# corner's lead, so both limits hold only near the top of the slow window.
# The slow window counts first.
proc window_miss {early early_at_fast} {
    global early_low early_high early_fast
    expr {10 * (max($early_low - $early, 0) + max($early - $early_high, 0)) + max($early_fast - $early_at_fast, 0)}
}
set seen [dict create]
set settled [dict create]
for {set round 1} {$round <= 16} {incr round} {
    set moved 0
    dict for {macro branch} $chosen {
        if {[dict exists $settled $macro]} continue
        lassign $branch buffer path level drop
        set name [string map {\\ {}} [$macro getName]]
        set early [expr {[neighbour_arrival $macro slow] - [arrival [get_pins $name/A_CLK] slow]}]
        set early_at_fast [expr {[neighbour_arrival $macro fast] - [arrival [get_pins $name/A_CLK] fast]}]
        set speed [lsearch $speeds [[$buffer getMaster] getName]]
        set miss [window_miss $early $early_at_fast]
        dict set seen $macro [list $level $speed $drop] $miss
        if {$miss == 0} {
            dict set settled $macro 1
            continue
        }
        set last [expr {[llength $path] - 1}]
        set count [expr {[llength [dict get $repeaters $macro]] / 2}]
        set next_level $level
        set next_speed $speed
        set next_drop $drop
        if {$early > $early_high} {
            if {$drop > 0 && $early - $early_high > 0.08} {
                incr next_drop -1
            } elseif {($early - $early_high < 0.15 || $level == 0) && $speed < [llength $speeds] - 1} {
                incr next_speed
            } elseif {$level > 0} {
                incr next_level -1
            }
        } elseif {($early_low - $early < 0.15 || $level == $last) && $speed > 0} {
            incr next_speed -1
        } elseif {$level < $last} {
            incr next_level
        } elseif {$count > 0 && $early < $early_high - 0.1} {
            incr next_drop
        }
        set next [list $next_level $next_speed $next_drop]
        if {[dict exists $seen $macro $next] || $next eq [list $level $speed $drop]} {
            set best ""
            dict for {setting value} [dict get $seen $macro] {
                if {$best eq "" || $value < [lindex $best 1]} { set best [list $setting $value] }
            }
            lassign [lindex $best 0] next_level next_speed next_drop
            dict set settled $macro 1
        }
        if {$next_speed != $speed} {
            $buffer swapMaster [$db findMaster [lindex $speeds $next_speed]]
        }
        if {$next_level != $level || $next_drop != $drop} {
            hang_branch $macro $buffer [lindex $path $next_level 0] $next_drop
        }
        dict set chosen $macro [list $buffer $path $next_level $next_drop]
        if {[list $next_level $next_speed $next_drop] ne [list $level $speed $drop]} { incr moved }
    }
    puts "cts: round $round trimmed $moved memory clock branches, [dict size $settled] of [dict size $chosen] settled"
    if {!$moved} break
    detailed_placement
    estimate_parasitics -placement
}

# Report where each branch ended
dict for {macro branch} $chosen {
    lassign $branch buffer path level drop
    set name [string map {\\ {}} [$macro getName]]
    puts [format "cts: %s on level %d of %d through %d repeaters and %s, %.3f ns early at slow, %.3f at fast" $name $level \
        [expr {[llength $path] - 1}] [expr {[llength [dict get $repeaters $macro]] / 2}] [[$buffer getMaster] getName] \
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

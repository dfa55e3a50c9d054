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
# kit's fanout limit of 8.
source flow/modes.tcl
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
estimate_parasitics -placement

source flow/report_clock.tcl
set early_low 0.8
set early_high 1.0
set early_fast 0.4

# Nets from the clock leaf of a register up its tree, to the first buffer
# below the group gate. The gate is a weak cell and takes no more load. Only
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
        if {![regexp {^sg13g2_(buf|inv)_} $master]} break
        if {!$phase} {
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

# Hang each memory on a buffer of its own, fed from the net above its output
# register's leaf whose edge comes 0.8 to 1.0 ns early at the slow corner.
# Those registers sit at the memory's pins, so their branch passes nearby.
set chosen [dict create]
dict for {macro group} $memory_group {
    regsub {\.u_macro$} [string map {\\ {}} [$macro getName]] {} wrapper
    set register ""
    foreach inst [$block getInsts] {
        if {[string first "$wrapper.dout_q" [string map {\\ {}} [$inst getName]]] == 0} { set register $inst; break }
    }
    if {$register eq ""} { error "cts: no output register of $wrapper" }
    set register_time [neighbour_arrival $macro slow]
    set path [ancestors $register]
    set best ""
    set level 0
    foreach entry $path {
        lassign $entry net time loads
        set cost [expr {abs($register_time - $time - 1.0) + ($loads >= 8 ? 10 : 0)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $level] }
        incr level
    }
    set level [lindex $best 1]
    set name [string map {\\ {} . _ [ _ ] _} [$macro getName]]
    set pin_box [[$macro findITerm A_CLK] getBBox]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] memory_clock_buffer_$name]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lindex $path $level 0]
    set branch [odb::dbNet_create $block memory_clock_net_$name]
    [$buffer findITerm X] connect $branch
    foreach pin {A_CLK A_BIST_CLK} {
        [$macro findITerm $pin] connect $branch
    }
    dict set chosen $macro [list $buffer $path $level]
}
detailed_placement
estimate_parasitics -placement

# Where a memory still sees its edge outside the window, trim its branch: a
# slower or faster buffer first, then a net one level down or up the tree
set speeds {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
for {set round 1} {$round <= 8} {incr round} {
    set moved 0
    dict for {macro branch} $chosen {
        lassign $branch buffer path level
        set name [string map {\\ {}} [$macro getName]]
        set early [expr {[neighbour_arrival $macro slow] - [arrival [get_pins $name/A_CLK] slow]}]
        if {$early >= $early_low && $early <= $early_high} continue
        set speed [lsearch $speeds [[$buffer getMaster] getName]]
        set last [expr {[llength $path] - 1}]
        if {$early > $early_high && ($early - $early_high < 0.15 || $level == 0) && $speed < [llength $speeds] - 1} {
            $buffer swapMaster [$db findMaster [lindex $speeds $speed+1]]
        } elseif {$early > $early_high && $level > 0} {
            incr level -1
        } elseif {$early < $early_low && ($early_low - $early < 0.15 || $level == $last) && $speed > 0} {
            $buffer swapMaster [$db findMaster [lindex $speeds $speed-1]]
        } elseif {$early < $early_low && $level < $last} {
            incr level
        } else {
            continue
        }
        if {$level != [lindex $branch 2]} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [lindex $path $level 0]
        }
        dict set chosen $macro [list $buffer $path $level]
        incr moved
    }
    puts "cts: round $round trimmed $moved memory clock branches"
    if {!$moved} break
    detailed_placement
    estimate_parasitics -placement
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

# Repair setup, then hold in every mode at both corners with a margin
set hold_margin $::env(HOLD_MARGIN)
repair_design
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

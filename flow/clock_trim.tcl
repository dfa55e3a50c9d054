# Memory clock trim on the routed layout
#
# The clock tree stage sets each memory's branch on wires estimated from the
# placement. Routed and extracted, the leads move by -0.03 to +0.05 ns (run
# signoff-5f1ea34: 0.88 to 0.99 ns at the tree stage, 0.85 to 1.04 ns on the
# final layout), so a few memories end above the slow-corner window of the
# specification's section "Memories". Here, on the slow-corner wires of the
# routed layout as sign-off extracts them, each memory whose lead lies
# outside the window, less a
# margin for the rerouted nets, gets the buffer that drives its clock pins
# changed for the cell that brings the lead highest inside the narrowed
# window: the highest keeps the most lead at the fast corner. The changed
# cells are then placed and their nets routed again in detail. The trim
# writes clock_trim.rpt; the memory clock report of the final layout (make
# clock-final) judges the window.
#
# Sourced by flow/eco.tcl with the modes read and $rules, $out set.

source flow/report_clock.tcl
source tools/edits.tcl
set early_low 0.8
set early_high 1.0
set early_fast 0.4

# Window that the trim aims at, and the cells it may put on a branch
set trim_margin 0.01
set trim_low 0.88
set trim_high [expr {$early_high - 2 * $trim_margin}]
set trim_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Slow-corner wires as sign-off extracts them. On the flow's own wires the
# leads came 0.02 to 0.08 ns lower than on sign-off's (run signoff-49dbc10),
# so eight memories that the flow put inside the window lay above it. Read
# from a file, the wires reach the session's first scene alone, func_slow,
# which is the scene the window is judged in; the fast scene keeps the
# flow's extraction.
source flow/parasitics.tcl
proc read_signoff_slow_wires {} {
    global out
    write_signoff_parasitics $out/clock_trim slow
    read_spef $out/clock_trim_slow.spef
    file delete $out/clock_trim_typical.spef $out/clock_trim_slow.spef
}
set_mode func
extract_parasitics -for_timing -ext_model_file $rules
read_signoff_slow_wires

proc memory_leads {macro} {
    set name [string map {\\ {}} [$macro getName]]
    set slow [expr {[neighbour_arrival $macro slow] - [arrival [get_pins $name/A_CLK] slow]}]
    set fast [expr {[neighbour_arrival $macro fast] - [arrival [get_pins $name/A_CLK] fast]}]
    return [list $slow $fast]
}

# Repeaters of a memory's branch, from the root down
proc branch_repeaters {name} {
    global block
    set repeaters {}
    for {set index 1} {[set inst [$block findInst memory_clock_repeater_${name}_$index]] ne "NULL"} {incr index} {
        lappend repeaters [$inst getName]
    }
    return $repeaters
}

set channel [open $out/clock_trim.rpt w]
puts $channel "# Memory clock trim on the routed layout (flow/clock_trim.tcl)"
puts $channel [format "# aim %.2f to %.2f ns early at the slow corner; trimmed where outside %.2f to %.2f" \
    $trim_low $trim_high [expr {$trim_low - 2 * $trim_margin}] [expr {$early_high - $trim_margin}]]

# Each round trims the memories outside the window and routes their nets
# again. Rerouting moves a lead by up to 0.05 ns, so a second round takes
# the memories that it left outside.
set memories 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] eq $memory} { incr memories }
}
if {$memories != 22} { error "clock_trim: found $memories memories, not 22" }
proc outside_trim {macro} {
    global trim_low trim_margin early_high
    set slow [lindex [memory_leads $macro] 0]
    expr {$slow < $trim_low - 2 * $trim_margin || $slow > $early_high - $trim_margin}
}
for {set round 1} {$round <= 2} {incr round} {
    set candidates 0
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] eq $memory && [outside_trim $macro]} { incr candidates }
    }
    if {!$candidates} {
        puts $channel "\nRound $round: no memory outside the trim window"
        break
    }
    puts $channel "\nRound $round"
    puts $channel [format "%-34s %-22s %-22s %7s %7s %7s %7s" memory cell_before cell_after slow_bef fast_bef slow_aft fast_aft]
    open_edits
    set trimmed 0
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ne $memory} continue
        set name [string map {\\ {} . _ [ _ ] _} [$macro getName]]
        set buffer [$block findInst memory_clock_buffer_$name]
        if {$buffer eq "NULL"} { error "clock_trim: no clock buffer memory_clock_buffer_$name" }
        set buffer_name [$buffer getName]
        set before [[$buffer getMaster] getName]
        set repeaters [branch_repeaters $name]
        lassign [memory_leads $macro] slow fast
        set row [list [string map {\\ {}} [$macro getName]] $before]
        if {![outside_trim $macro]} {
            if {$round == 1} { puts $channel [format "%-34s %-22s %-22s %7.3f %7.3f %7s %7s" {*}$row - $slow $fast - -] }
            continue
        }

        # Try each cell and keep the one with the highest lead inside the
        # aim, or, if none lands there, the one nearest to it. A branch that
        # comes too late with every cell tries its repeaters as strong
        # buffers as well.
        set repeater_cells [list [expr {[llength $repeaters] ? [[[$block findInst [lindex $repeaters 0]] getMaster] getName] : ""}]]
        if {$slow < $trim_low && [llength $repeaters]} { lappend repeater_cells sg13g2_buf_16 }
        set best ""
        foreach repeater_cell $repeater_cells {
            foreach repeater $repeaters { replace_cell $repeater $repeater_cell }
            foreach cell $trim_cells {
                replace_cell $buffer_name $cell
                lassign [memory_leads $macro] try_slow try_fast
                set inside [expr {$try_slow >= $trim_low && $try_slow <= $trim_high}]
                set miss [expr {max($trim_low - $try_slow, 0) + max($try_slow - $trim_high, 0)}]
                set score [expr {$inside ? -$try_slow : 10 + $miss}]
                puts "clock_trim: $buffer_name as $cell, repeaters as $repeater_cell, [format {%.3f ns early at slow, %.3f at fast} $try_slow $try_fast]"
                if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $cell $repeater_cell] }
            }
        }
        lassign $best score after repeater_after
        foreach repeater $repeaters { replace_cell $repeater $repeater_after }
        replace_cell $buffer_name $after
        lassign [memory_leads $macro] new_slow new_fast
        set label $after
        if {$repeater_after ne [lindex $repeater_cells 0]} { append label " +rep" }
        puts $channel [format "%-34s %-22s %-22s %7.3f %7.3f %7.3f %7.3f" {*}$row $label $slow $fast $new_slow $new_fast]
        if {$after ne $before || $repeater_after ne [lindex $repeater_cells 0]} { incr trimmed }
    }

    # Place the changed cells and route their nets again
    set result [route_edits $rules $out/drc_trim.rpt]
    puts "clock_trim: round $round, $trimmed of $memories branches trimmed, routed again: $result"
    puts $channel "\n$trimmed of $memories branches changed in round $round"

    # Leads on the rerouted wires
    read_signoff_slow_wires
    set outside 0
    puts $channel "\nAfter routing the changed nets again:"
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ne $memory} continue
        lassign [memory_leads $macro] slow fast
        set verdict [expr {$slow >= $early_low && $slow <= $early_high ? "inside" : "OUTSIDE"}]
        if {$verdict ne "inside"} { incr outside }
        puts $channel [format "%-34s %7.3f %7.3f  %s" [string map {\\ {}} [$macro getName]] $slow $fast $verdict]
    }
    puts $channel "\n$outside of $memories memories outside $early_low to $early_high ns early at the slow corner"
    puts "clock_trim: round $round, $outside of $memories memories outside the slow-corner window, see $out/clock_trim.rpt"
}
close $channel

# Ungated clock trim on the routed layout
#
# The clock tree stage puts a chain of delay cells in front of each register
# on the ungated clk (the stagger phase counter and the reset synchronizer),
# adding cells while the gated registers' mean arrival, estimated on the
# placement, lies more than 0.25 ns later. On placement wires the gated
# trees, with their long delay wires, read about 0.3 ns later than routed and
# extracted, while a chain of cells reads nearly the same. On the layout of
# run n71-f the tree stage put u_scan.phase[1] at 3.48 ns against a gated
# mean of 3.15 ns, and sign-off's slow-corner shift port skew then read
# u_scan.phase[1] at 3.33 ns against a mean of 2.81 ns (0.520 ns against the
# limit of 0.5 ns).
#
# Here, on the slow-corner wires as sign-off extracts them, each ungated
# register whose arrival lies more than trim_band from the mean arrival of
# the clk registers gets the cells of its chain changed, one at a time, for
# the delay cell or buffer that brings it nearest that mean, until no single
# change brings it nearer. The changed cells are then placed and their nets
# routed again, and the arrivals on the new wires go into the report.
#
# Sourced by flow/eco.tcl after flow/clock_trim.tcl, which sets the func
# mode and reads the slow-corner wires; $rules and $out are set.

set trim_band 0.15
set ungated_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
    sg13g2_buf_1 sg13g2_buf_2}

# Mean slow-corner arrival at the clock pins of the clk registers, the
# memories left out
proc clk_register_mean {} {
    global memory
    set times {}
    foreach cell [all_registers -rise_clock clk -edge_triggered] {
        if {[get_property $cell ref_name] eq $memory} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
            lappend times [arrival $pin slow]
        }
    }
    if {[llength $times] < 1000} { error "ungated_trim: only [llength $times] clk register clock pins found" }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Delay chains that the tree stage made: each register's chain, from the
# register back to the tree
set chains [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ungated_clock_delay_* $name]} continue
    # The cell next to the register drives the register's clock net
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set register [$iterm getInst]
        set chain {}
        set cell $inst
        while {$cell ne "" && [string match ungated_clock_delay_* [$cell getName]]} {
            lappend chain [$cell getName]
            set cell ""
            set input [[$block findInst [lindex $chain end]] findITerm A]
            foreach driver [[$input getNet] getITerms] {
                if {[$driver isOutputSignal]} { set cell [$driver getInst] }
            }
        }
        dict set chains [string map {\\ {}} [$register getName]] $chain
    }
}
if {[dict size $chains] == 0} { error "ungated_trim: no ungated delay chain found" }

set channel [open $out/ungated_trim.rpt w]
puts $channel "# Ungated clock trim on the routed layout (flow/ungated_trim.tcl)"
set mean [clk_register_mean]
puts $channel [format "# mean clk register arrival %.3f ns at the slow corner; trimmed where more than %.2f ns from it" $mean $trim_band]
puts $channel [format "\n%-40s %-6s %8s %8s %8s %8s  %s" register stages slow_bef fast_bef slow_aft fast_aft cells]

open_edits
set trimmed 0
dict for {register chain} $chains {
    set pin [get_pins $register/CLK]
    set slow [arrival $pin slow]
    set fast [arrival $pin fast]
    if {abs($slow - $mean) <= $trim_band} {
        puts $channel [format "%-40s %-6d %8.3f %8.3f %8s %8s  unchanged" $register [llength $chain] $slow $fast - -]
        continue
    }
    set best [expr {abs($slow - $mean)}]
    set improved 1
    while {$improved} {
        set improved 0
        foreach cell_name $chain {
            set cell [$block findInst $cell_name]
            set kept [[$cell getMaster] getName]
            foreach master $ungated_cells {
                if {$master eq [[$cell getMaster] getName]} continue
                replace_cell $cell_name $master
                set miss [expr {abs([arrival $pin slow] - $mean)}]
                if {$miss < $best - 0.001} {
                    set best $miss
                    set kept $master
                    set improved 1
                }
            }
            replace_cell $cell_name $kept
        }
    }
    set masters [lmap cell_name $chain { [[$block findInst $cell_name] getMaster] getName }]
    puts $channel [format "%-40s %-6d %8.3f %8.3f %8.3f %8.3f  %s" $register [llength $chain] $slow $fast \
        [arrival $pin slow] [arrival $pin fast] [join $masters]]
    incr trimmed
}
set result [route_edits $rules $out/drc_ungated_trim.rpt]
puts "ungated_trim: $trimmed of [dict size $chains] ungated registers trimmed, routed again: $result"

# Arrivals on the rerouted wires
read_signoff_slow_wires
set mean [clk_register_mean]
puts $channel [format "\nAfter routing the changed nets again, mean clk register arrival %.3f ns at the slow corner:" $mean]
set outside 0
dict for {register chain} $chains {
    set pin [get_pins $register/CLK]
    set slow [arrival $pin slow]
    if {abs($slow - $mean) > $trim_band} { incr outside }
    puts $channel [format "%-40s %8.3f %+8.3f %8.3f" $register $slow [expr {$slow - $mean}] [arrival $pin fast]]
}
puts $channel "\n$trimmed of [dict size $chains] ungated registers trimmed; $outside more than $trim_band ns from the mean after routing"
close $channel
puts "ungated_trim: $outside of [dict size $chains] ungated registers more than $trim_band ns from the mean, see $out/ungated_trim.rpt"

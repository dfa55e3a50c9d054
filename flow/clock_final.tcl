# Clock arrivals at one corner on the routed layout

set_thread_count $::env(THREADS)
set corner $::env(CLOCK_CORNER)
set out $::env(FLOW_OUTPUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory RM_IHPSG13_1P_256x32_c2_bm_bist

# Cell and memory views of the corner. Only this corner is loaded: in a
# session with a scene for each corner, parasitics read from a file reach the
# first scene alone, and the fast corner would be timed without wires.
set views [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${memory}_slow_1p08V_125C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${memory}_fast_1p32V_m55C]]
if {![dict exists $views $corner]} {
    error "clock-final: unknown corner '$corner', expected one of [dict keys $views]"
}
lassign [dict get $views $corner] cells memories
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$memories.lib

# Layout and functional constraints on the built tree
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Wires as sign-off extracts them at this corner
source flow/parasitics.tcl
set prefix $out/clock_final_$corner
write_signoff_parasitics $prefix $corner
read_spef ${prefix}_$corner.spef
file delete ${prefix}_typical.spef ${prefix}_$corner.spef

# Fail on a driver without wires
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "clock-final: drivers without parasitics at the $corner corner"
}

# Memory and register arrivals
source flow/report_clock.tcl
set channel [open $out/clock_$corner.txt w]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $memory} continue
    set name [string map {\\ {}} [$inst getName]]
    puts $channel [format "memory %s %.4f %.4f" $name [arrival [get_pins $name/A_CLK] $corner] [neighbour_arrival $inst $corner]]
    incr count
}

# Register spread by clock, the memories left out. A pin's arrival is the
# earliest or latest over every clock that reaches it, so registers that
# more than one clock reaches are counted apart: the pclk registers, which
# the scan clock multiplexer also gives a clk group clock.
set clocks_of [dict create]
foreach clock {clk pclk tck} {
    foreach cell [all_registers -rise_clock $clock -edge_triggered] {
        dict lappend clocks_of [get_full_name $cell] $clock
    }
}
foreach clock {clk pclk tck} {
    set pins {}
    set shared 0
    foreach cell [all_registers -rise_clock $clock -edge_triggered] {
        if {[get_property $cell ref_name] eq $memory} continue
        if {[llength [dict get $clocks_of [get_full_name $cell]]] > 1} {
            incr shared
            continue
        }
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    }
    set times [lmap pin $pins { arrival $pin $corner }]
    if {![llength $times]} {
        puts $channel [format "clock %s 0 - - - %d" $clock $shared]
        continue
    }
    puts $channel [format "clock %s %d %.4f %.4f %.4f %d" $clock [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] $shared]
}
close $channel
puts "clock-final: $count memories and three clocks at the $corner corner in $out/clock_$corner.txt"

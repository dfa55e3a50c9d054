# Hand-off views

source flow/setup.tcl
set out $::env(FLOW_OUTPUT)

# Abstract LEF. Every layer that the block uses, Metal1 to TopMetal1, is
# blocked over the whole die apart from the pins, so only TopMetal2 is left
# to the chip.
write_abstract_lef -bloat_occupied_layers $out/lacebark_tce.lef
puts "handoff: wrote $out/lacebark_tce.lef"

# Netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
puts "handoff: leaving out [join $physical { }]"
write_verilog -remove_cells $physical $out/lacebark_tce.v
puts "handoff: wrote $out/lacebark_tce.v"

# Constraints of each mode, as the flow reads them
set ::clock_tree_built 1
source flow/modes.tcl
foreach mode {func shift bist} {
    set_mode $mode
    set constraints $out/lacebark_tce_$mode.sdc
    write_sdc -mode $mode $constraints

    # Drop the library name from the drivers. The writer names the slow
    # library, which would put slow drivers on the ports at the fast corner.
    set channel [open $constraints]
    set text [read $channel]
    close $channel
    set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
    set channel [open $constraints w]
    puts -nonewline $channel $text
    close $channel
    puts "handoff: wrote $constraints, $drivers drivers"
}

# Parasitics at each corner, as sign-off extracts them
source flow/parasitics.tcl
write_signoff_parasitics $out/lacebark_tce {slow fast}

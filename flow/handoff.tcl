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

# Via resistance from the technology LEF. The flow's wire values leave a
# tenth of the LEF's figure in the database, and sign-off extracts with the
# LEF's, so put those back first.
set technology [open $platform/lef/sg13g2_tech.lef]
set cut 0
while {[gets $technology line] >= 0} {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\M} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
        puts "handoff: $name $ohms ohm a cut"
    }
}
close $technology

# Parasitics at each corner. The kit's extraction rules for the flow are
# nominal only, so the slow and fast files scale their capacitance by 1.12
# and 0.88, the spread that sign-off timing gives them (max and min RC).
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/lacebark_tce_typical.spef
puts "handoff: wrote $out/lacebark_tce_typical.spef"
foreach {corner scale} {slow 1.12 fast 0.88} {
    set nominal [open $out/lacebark_tce_typical.spef]
    set scaled [open $out/lacebark_tce_$corner.spef w]
    while {[gets $nominal line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            if {![regexp {^\*C_UNIT\s+([\d.eE+-]+)\s+(\S+)$} $line -> unit name]} {
                error "handoff: cannot read the capacitance unit '$line'"
            }
            puts $scaled "*C_UNIT [expr {$unit * $scale}] $name"
            break
        }
        puts $scaled $line
    }
    if {[eof $nominal]} {
        error "handoff: $out/lacebark_tce_typical.spef has no capacitance unit"
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    puts "handoff: wrote $out/lacebark_tce_$corner.spef"
}

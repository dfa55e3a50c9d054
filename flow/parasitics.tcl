# Parasitics as sign-off extracts them

# Extract the layout with the kit's nominal rules and write
# PREFIX_CORNER.spef for each corner given, with the capacitance scaled by
# 1.12 at the slow corner and 0.88 at the fast one, the spread that sign-off
# timing gives these rules (max and min RC). The via resistances are put
# back to the technology LEF's for the extraction: the flow's wire values
# leave a tenth of the LEF's figure in the database, and sign-off extracts
# with the LEF's. The database keeps its own values afterwards.
proc write_signoff_parasitics {prefix corners} {
    global platform

    # Via resistance from the technology LEF
    set technology [open $platform/lef/sg13g2_tech.lef]
    set cut 0
    set kept [dict create]
    while {[gets $technology line] >= 0} {
        regsub {#.*} $line {} line
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\M} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
            set layer [[ord::get_db_tech] findLayer $name]
            dict set kept $name [$layer getResistance]
            $layer setResistance $ohms
            puts "parasitics: $name $ohms ohm a cut"
        }
    }
    close $technology
    if {![dict size $kept]} {
        error "parasitics: no via resistance found in $platform/lef/sg13g2_tech.lef"
    }

    # Nominal extraction, then the database's via values again
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef ${prefix}_typical.spef
    puts "parasitics: wrote ${prefix}_typical.spef"
    dict for {name ohms} $kept {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }

    # Scaled copies
    set scales [dict create slow 1.12 fast 0.88]
    foreach corner $corners {
        set nominal [open ${prefix}_typical.spef]
        set scaled [open ${prefix}_$corner.spef w]
        while {[gets $nominal line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                if {![regexp {^\*C_UNIT\s+([\d.eE+-]+)\s+(\S+)$} $line -> unit name]} {
                    error "parasitics: cannot read the capacitance unit '$line'"
                }
                puts $scaled "*C_UNIT [expr {$unit * [dict get $scales $corner]}] $name"
                break
            }
            puts $scaled $line
        }
        if {[eof $nominal]} {
            error "parasitics: ${prefix}_typical.spef has no capacitance unit"
        }
        fcopy $nominal $scaled
        close $nominal
        close $scaled
        puts "parasitics: wrote ${prefix}_$corner.spef"
    }
}

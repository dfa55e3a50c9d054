# Parasitics as sign-off extracts them

# Sign-off extracts the layout with the kit's nominal rules, with the via
# resistances of the technology LEF, and scales the capacitance by 1.12 at
# the slow corner and 0.88 at the fast one (max and min RC of these rules).
# The flow's wire values leave a tenth of the LEF's via resistance in the
# database, so the LEF's values are set for the extraction and the
# database's put back afterwards.
set signoff_capacitance [dict create slow 1.12 typical 1.0 fast 0.88]
set signoff_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Set the LEF's via resistances and return the database's
proc lef_via_resistance {} {
    global platform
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
    return $kept
}

# Put the database's via resistances back
proc restore_via_resistance {kept} {
    dict for {name ohms} $kept {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
}

# Write a run-time copy of the kit's rules with the capacitance of a corner,
# for an extraction that hands its wires straight to the timer. Resistance
# tables stay as they are.
proc write_corner_rules {path corner} {
    global signoff_rules signoff_capacitance
    set scale [dict get $signoff_capacitance $corner]
    set source [open $signoff_rules]
    set target [open $path w]
    set resistance 0
    set scaled 0
    while {[gets $source line] >= 0} {
        if {[regexp {^Metal\s+\d+\s+(\S+)} $line -> kind]} {
            set resistance [expr {$kind eq "RESOVER"}]
        }
        if {!$resistance && [regexp {^\s*([\d.eE+-]+)\s+([\d.eE+-]+)\s+([\d.eE+-]+)\s+([\d.eE+-]+)\s*$} $line -> distance coupling fringe ohms]} {
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $ohms]
            incr scaled
        }
        puts $target $line
    }
    close $source
    close $target
    if {!$scaled} {
        error "parasitics: no capacitance table found in $signoff_rules"
    }
    puts "parasitics: wrote $path, $scaled rows of capacitance times $scale"
    return $path
}

# Extract the layout once and write PREFIX_CORNER.spef for each corner given,
# with the capacitance unit scaled
proc write_signoff_parasitics {prefix corners} {
    global signoff_rules signoff_capacitance

    # Nominal extraction, then the database's via values again
    set kept [lef_via_resistance]
    extract_parasitics -ext_model_file $signoff_rules
    write_spef ${prefix}_typical.spef
    puts "parasitics: wrote ${prefix}_typical.spef"
    restore_via_resistance $kept

    # Scaled copies
    foreach corner $corners {
        set nominal [open ${prefix}_typical.spef]
        set scaled [open ${prefix}_$corner.spef w]
        while {[gets $nominal line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                if {![regexp {^\*C_UNIT\s+([\d.eE+-]+)\s+(\S+)$} $line -> unit name]} {
                    error "parasitics: cannot read the capacitance unit '$line'"
                }
                puts $scaled "*C_UNIT [expr {$unit * [dict get $signoff_capacitance $corner]}] $name"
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

# Static IR drop in scan shift

set_thread_count $::env(THREADS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory RM_IHPSG13_1P_256x32_c2_bm_bist
set out $::env(FLOW_OUTPUT)
set started [clock seconds]
proc progress {message} {
    puts [format "shift-ir: %4d s  %s" [expr {[clock seconds] - $::started}] $message]
}

# Typical corner, as in the sign-off power and IR checks
set cell_library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $cell_library
read_liberty $kit/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib

# Take the nominal supply from the cell library
set channel [open $cell_library]
set header [read $channel 20000]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> supply]} {
    error "no nom_voltage in $cell_library"
}
progress "typical corner, nominal supply $supply V"

# Routed layout
set database $::env(FLOW_INPUT)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
progress "read $database"

# Shift constraints. The tree is built, so port budgets count from the
# mean clock arrival.
set clock_tree_built 1
read_sdc -mode shift constraints/shift.sdc

# Parasitics of the routed wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
progress "extracted parasitics"

# Activity over both loads. The dump holds the top-level nets only, so each
# net gives its value to all of its pins.
set vcd $::env(SHIFT_IR_VCD)
set begin_ps $::env(SHIFT_IR_BEGIN_PS)
set end_ps $::env(SHIFT_IR_END_PS)
read_vcd -scope tb_scan_shift/dut -nets -mode shift -begin_time $begin_ps -end_time $end_ps $vcd
report_activity_annotation
progress "read $vcd from $begin_ps to $end_ps ps"

# Count nets by where their activity comes from. Nets of the constraints'
# clocks take the clock's rate whatever the dump says.
set nets 0
set from_dump 0
set others [open $out/nets_not_from_dump.txt w]
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} continue
    incr nets
    set origin [lindex [get_property [lindex $pins 0] activity] 2]
    if {$origin eq "vcd"} {
        incr from_dump
    } else {
        puts $others "[get_full_name $net] $origin"
    }
}
close $others
if {$nets == 0} {
    error "no nets with pins in $database"
}
set coverage [expr {100.0 * $from_dump / $nets}]
progress [format "%d of %d nets (%.2f%%) take their activity from the dump" $from_dump $nets $coverage]

# Shift period seen at each group clock, which pulses on every fourth edge
set period [get_property [get_clocks clk] period]
set group_periods {}
foreach group {0 1 2 3} {
    set pin [get_pins "u_scan.group\[$group\].u_gate.u_cell/GCLK"]
    set rate [lindex [get_property $pin activity] 0]
    set shift_period [expr {$rate > 0 ? 2e9 / $rate / 4 : 0}]
    lappend group_periods $group $shift_period
    progress [format "group %d clock: shift period %.3f ns against %.3f ns" $group $shift_period $period]
}

# Power by group
report_power > $out/power.rpt
report_power
lassign [sta::design_power [sta::cmd_scene]] \
    internal switching leakage total \
    - - - sequential - - - combinational - - - clock - - - macro
progress [format "power %.2f mW: clock %.2f, registers %.2f, logic %.2f, memories %.2f" \
    [expr {$total * 1e3}] [expr {$clock * 1e3}] [expr {$sequential * 1e3}] \
    [expr {$combinational * 1e3}] [expr {$macro * 1e3}]]

# Write a source for each block pin of a rail on the pins' highest layer,
# which must be TopMetal1, where the chip's taps land
proc write_sources {net volts file} {
    set boxes {}
    set top 0
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level > $top} {
                    set top $level
                    set boxes {}
                }
                if {$level == $top} {
                    lappend boxes $box
                }
            }
        }
    }
    if {[llength $boxes] == 0} {
        error "net [$net getName] has no block pins"
    }
    set layer [[[lindex $boxes 0] getTechLayer] getName]
    if {$layer ne "TopMetal1"} {
        error "pins of [$net getName] reach $layer, not TopMetal1"
    }
    set channel [open $file w]
    foreach box $boxes {
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        set size [microns [expr {min([$box getDX], [$box getDY])}]]
        puts $channel [format "%.3f, %.3f, %.3f, %g" $x $y $size $volts]
    }
    close $channel
    return [llength $boxes]
}

# Solve each rail and take its worst cell pin
set drops {}
foreach {name volts} [list VDD $supply VSS 0.0] {
    set net [$block findNet $name]
    set sources [write_sources $net $volts $out/$name.vsrc]
    progress "$name fed at $sources TopMetal1 pins at $volts V"
    set_pdnsim_net_voltage -net $name -voltage $volts
    analyze_power_grid -net $name -vsrc $out/$name.vsrc -voltage_file $out/$name.voltage.csv

    set channel [open $out/$name.voltage.csv]
    gets $channel
    set worst ""
    while {[gets $channel line] >= 0} {
        set value [lindex [split $line ,] end]
        set drop [expr {$name eq "VDD" ? $supply - $value : $value}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
        }
    }
    close $channel
    if {$worst eq ""} {
        error "no pin voltages in $out/$name.voltage.csv"
    }
    set percent [expr {100.0 * $worst / $supply}]
    lappend drops $name [expr {$worst * 1e3}] $percent
    progress [format "%s worst drop %.2f mV, %.3f%% of %s V" $name [expr {$worst * 1e3}] $percent $supply]
}

# Figures for the check
set channel [open $out/shift_ir.rpt w]
puts $channel "# Static IR drop in scan shift, typical corner, from $database"
foreach {name millivolts percent} $drops {
    puts $channel [format "rail %s %.3f %.4f" $name $millivolts $percent]
}
puts $channel [format "coverage %d %d %.3f" $from_dump $nets $coverage]
foreach {group shift_period} $group_periods {
    puts $channel [format "group %d %.4f %.4f" $group $shift_period $period]
}
puts $channel [format "power %.3f %.3f %.3f" [expr {$total * 1e3}] [expr {$clock * 1e3}] [expr {$sequential * 1e3}]]
close $channel
progress "wrote $out/shift_ir.rpt"

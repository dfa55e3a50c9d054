# Power grid

source flow/setup.tcl

# Supply pins of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails and TopMetal1 straps of both rails over the whole
# core, 8 um wide every 54 um, which gives straps 14.8% of TopMetal1. Over
# rows S1 and S2 TopMetal1 carries most of the wires that cross the rows, and
# on the 2,568 um core their centre gap overflowed global routing by 10 to 24
# tracks with 10 um straps; with 8 um straps it routed.
set strap_width 8.0
set strap_pitch 108.0
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 20.0

# Keep the via stacks from the rails to the straps to four cuts. Across the
# whole strap width they blocked every Metal2 and Metal4 track under the
# straps, and global routing overflowed at the straps' edges.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# Memory grid: Metal5 straps across each macro tie its Metal4 supply pins to
# the TopMetal1 straps. They stay inside the macro: drawn over its edge, their
# TopVia1 arrays met the core grid's via stacks there and broke TV1.a, TV1.b
# and M5.b.
define_pdn_grid -name memory -macro -cells $memory
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
pdngen

# Two combs on TopMetal1: the VDD bar runs along the north edge and VDD
# straps reach up into it; VSS is the mirror image along the south edge.
# Neither bar can cross the other rail's straps on the same layer. A strap
# over a macro ends at the macro's edge, so every strap that ends within
# 15 um of the core's edge is drawn on into its bar: with row N 1.5 um
# below the core's top, 20 of the 24 VDD straps missed the bar, and the
# functional IR drop rose from 0.73% to 1.56%. Where row N stands one gcell
# below the core's top, the VSS straps end 12.7 um below it, and with 10 um
# the far-edge VSS pins found only the straps of row N's gap.
set layer [[ord::get_db_tech] findLayer TopMetal1]
set die [$block getDieArea]
set core [$block getCoreArea]
set clearance [units 3.94]
set edge [units 2.0]
set reach [units 15.0]
proc upright {box} {
    expr {![$box isVia] && [$box getTechLayer] eq $::layer && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]}
}
set bars [dict create \
    VDD [list [$core xMin] [expr {[$core yMax] + $clearance}] [$core xMax] [expr {[$die yMax] - $edge}]] \
    VSS [list [$core xMin] [expr {[$die yMin] + $edge}] [$core xMax] [expr {[$core yMin] - $clearance}]]]
dict for {name bar} $bars {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $layer {*}$bar STRIPE
    foreach old [$net getSWires] {
        if {$old eq $wire} continue
        foreach box [$old getWires] {
            if {![upright $box]} continue
            if {$name eq "VDD" && [$box yMax] >= [$core yMax] - $reach} {
                odb::dbSBox_create $wire $layer [$box xMin] [$box yMax] [$box xMax] [lindex $bar 3] STRIPE
            } elseif {$name eq "VSS" && [$box yMin] <= [$core yMin] + $reach} {
                odb::dbSBox_create $wire $layer [$box xMin] [lindex $bar 1] [$box xMax] [$box yMin] STRIPE
            }
        }
    }
}

# Twelve supply pins where the chip's TopMetal2 taps land: three a rail on
# each edge, at one sixth, one half and five sixths of the width. A rail's
# pins on its own bar's edge sit on the bar; those on the far edge sit on the
# end of its nearest strap.
set pin_size [units $strap_width]
proc strap_near {net x} {
    global layer core reach
    set best ""
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![upright $box]} continue
            if {[$net getName] eq "VDD" ? [$box yMin] > [$core yMin] + $reach : [$box yMax] < [$core yMax] - $reach} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$best eq "" || abs($centre - $x) < abs([lindex $best 0] - $x)} {
                set best [list $centre [$box yMin] [$box yMax]]
            }
        }
    }
    return $best
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set term [odb::dbBTerm_create $net $name]
    $term setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $term setIoType INOUT
    lassign [dict get $bars $name] x0 y0 x1 y1
    foreach share {1 3 5} {
        set x [expr {[$die xMin] + [$die dx] * $share / 6}]
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $layer [expr {$x - $pin_size / 2}] $y0 [expr {$x + $pin_size / 2}] $y1
        $pin setPlacementStatus FIRM
        lassign [strap_near $net $x] centre bottom top
        set pin [odb::dbBPin_create $term]
        if {$name eq "VDD"} {
            odb::dbBox_create $pin $layer [expr {$centre - $pin_size / 2}] $bottom [expr {$centre + $pin_size / 2}] [expr {$bottom + $pin_size}]
        } else {
            odb::dbBox_create $pin $layer [expr {$centre - $pin_size / 2}] [expr {$top - $pin_size}] [expr {$centre + $pin_size / 2}] $top
        }
        $pin setPlacementStatus FIRM
    }
}

# Check each rail
foreach name {VDD VSS} {
    check_power_grid -net $name -floorplanning
}

# Save the stage
set out $::env(FLOW_OUTPUT)
write_db $out/grid.odb
write_def $out/grid.def
puts "pdn: wrote $out/grid.odb"

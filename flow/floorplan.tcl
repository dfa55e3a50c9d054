# Floorplan

source flow/setup.tcl

# Core on the site grid, die with room for the supply bars
set site_width 0.48
set row_height 3.78
set columns [expr {round($::env(CORE_WIDTH) / $site_width)}]
set rows [expr {round($::env(CORE_HEIGHT) / $row_height)}]
set core_width [expr {$columns * $site_width}]
set core_height [expr {$rows * $row_height}]

# The margins keep the die 3:2 like the core, and lie on the row and track grid
set margin_y 26.46
set margin_x 39.84
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Routing tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Signals on Metal2 to TopMetal1
set_routing_layers -signal Metal2-TopMetal1

# Memories by index, from their instance names (brackets come escaped)
proc memory_index {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {u_ref\M} $name]} { return 16 }
    if {[regexp {u_cor\M} $name]} { return 17 }
    if {[regexp {u_law\[(\d+)\]} $name -> law]} { return [expr {18 + $law}] }
    if {[regexp {u_bank\[(\d+)\]} $name -> index]} { return $index }
    error "floorplan: no memory index in $name"
}
set memories [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set memories [memory_index [$inst getName]] $inst
    }
}
if {[dict size $memories] != 22} {
    error "floorplan: [dict size $memories] memories found, 22 expected"
}
set tech [ord::get_db_tech]
set macro_width [microns [[[dict get $memories 0] getMaster] getWidth]]
set macro_height [microns [[[dict get $memories 0] getMaster] getHeight]]

# Band heights, south to north; the lane band takes the rest. Channel B
# carries east and west the wires that leave the centre gap of rows S1 and
# S2: at 223 um they overflowed global routing beside the gap's landing area.
# On the 2,568 um core 244.6 um overflowed by 9 tracks east of the landing
# area; 251.8 um routed once the power straps were narrowed.
set channel_a 90.72
set channel_b 251.82
set control_band 196.56
set lane_band [expr {$core_height - $channel_a - 4 * $macro_height - $channel_b - $control_band}]

# Put a macro row's pin edge 0.3 um above the nearest line of the global
# routing grid, whose gcells are 15 Metal2 pitches (7.2 um) from the die's
# origin. A gcell that the edge cuts further in counts as mostly blocked,
# while the pins' wires leave through it, and global routing overflowed at
# the mouths of the macro rows.
set gcell 7.2
proc pin_edge {y} {
    global gcell
    expr {round(($y - 0.3) / $gcell) * $gcell + 0.3}
}
set row_s1 [pin_edge [expr {$margin_y + $channel_a}]]
set row_s2 [expr {$row_s1 + $macro_height}]
set row_s3 [pin_edge [expr {$row_s2 + $macro_height + $channel_b}]]
set lanes_bottom [expr {$row_s3 + $macro_height}]
set control_bottom [expr {$lanes_bottom + $lane_band}]
set row_n [pin_edge [expr {$margin_y + $core_height - $macro_height}]]
# Rounded to the nearest grid line, row N can stand above the core's top
# (a core 1,697.2 um tall put it 1 um above); it then goes one gcell down.
if {$row_n + $macro_height > $margin_y + $core_height} {
    set row_n [expr {$row_n - $gcell}]
}
puts [format "floorplan: macro rows at y %.2f, %.2f, %.2f and %.2f um" $row_s1 $row_s2 $row_s3 $row_n]
puts [format "floorplan: lane band %.1f um, control band %.2f to %.2f um" $lane_band $control_bottom $row_n]

# Keep the bands with the database for the reports
set bands [list \
    channel_a $margin_y $row_s1 rows_s1_s2 $row_s1 [expr {$row_s2 + $macro_height}] \
    channel_b [expr {$row_s2 + $macro_height}] $row_s3 row_s3 $row_s3 $lanes_bottom \
    lanes $lanes_bottom $control_bottom control $control_bottom $row_n \
    row_n $row_n [expr {$margin_y + $core_height}]]
odb::dbStringProperty_create $block bands $bands

# Place one row of macros. Each group stands at small spacings from its
# neighbours, one value or one for each gap in the row; the groups spread
# over the width with equal gaps between them. With snap, each macro starts
# 0.48 um past a line of the global routing grid.
proc place_row {y orientation groups {spacings 4.80} {snap 0}} {
    global margin_x core_width macro_width memories site_width gcell
    set inner [expr {[llength [concat {*}$groups]] - [llength $groups]}]
    if {[llength $spacings] == 1} { set spacings [lrepeat $inner $spacings] }
    set used [expr {[llength [concat {*}$groups]] * $macro_width + [tcl::mathop::+ 0 {*}$spacings]}]
    set gap [expr {[llength $groups] > 1 ? ($core_width - $used) / ([llength $groups] - 1) : 0.0}]
    set x $margin_x
    set next 0
    foreach group $groups {
        set first 1
        foreach index $group {
            if {!$first} {
                set x [expr {$x + [lindex $spacings $next]}]
                incr next
            }
            set first 0
            set snapped [expr {$margin_x + round(($x - $margin_x) / $site_width) * $site_width}]
            if {$snap} {
                set snapped [expr {round(($x - 0.48) / $gcell) * $gcell + 0.48}]
                if {$snapped < $margin_x} { set snapped [expr {$snapped + $gcell}] }
                if {$snapped + $macro_width > $margin_x + $core_width} { set snapped [expr {$snapped - $gcell}] }
            }
            set inst [dict get $memories $index]
            place_macro -macro_name [$inst getName] -location [list $snapped $y] -orientation $orientation -exact
            $inst setPlacementStatus FIRM
            set x [expr {$x + $macro_width}]
        }
        set x [expr {$x + $gap}]
    }
}

# Row S1: channels 0 to 2, pins south into channel A. The macros of rows S1
# and S2 stand 1.92 um apart within each group of three, the least that the
# kit's NWell spacing (NW.b1, 1.8 um) allows, since each macro's NWell and
# Metal3 reach its side edges; with the 60 um centre gap that gives the
# narrowest core for two rows of six. The receive and read data that pass
# north from channel A take the centre gap, and TopMetal1 over the macros,
# which global routing uses to its full capacity.
set passage {1.92 1.92 1.92 1.92}
place_row $row_s1 R0 {{0 1 2} {3 4 5}} $passage

# Row S2: channels 3 to 5, pins north into channel B
place_row $row_s2 MX {{6 7 8} {9 10 11}} $passage

# The narrow gaps of rows S1 and S2 take no wires on Metal2 to Metal4. Each
# lies across two gcells that the macros mostly fill, and global routing
# overfilled them at the mouths of the gaps.
set thin_gap 10.0
set rows_s1_s2 [lmap index {0 1 2 3 4 5 6 7 8 9 10 11} { dict get $memories $index }]
set gap_wires 0
foreach inst $rows_s1_s2 {
    set box [$inst getBBox]
    foreach other $rows_s1_s2 {
        set next [$other getBBox]
        set gap [expr {[microns [$next xMin]] - [microns [$box xMax]]}]
        if {$gap <= 0 || $gap >= $thin_gap || [$next yMin] != [$box yMin]} continue
        foreach layer {Metal2 Metal3 Metal4} {
            odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMax] [$box yMin] [$next xMin] [$box yMax]
        }
        incr gap_wires
    }
}
puts "floorplan: $gap_wires gaps of rows S1 and S2 closed to wires on Metal2 to Metal4"

# Row S3: channels 6 and 7 with the reference at the centre, pins south.
# Its macros keep to the routing grid: a gap edge 0.96 um past a gcell line
# left a gcell column with two tracks a layer at the top of a gap, which
# global routing overfilled, while 0.48 um leaves one that it does not use.
place_row $row_s3 R0 {12 13 16 14 15} 4.80 1

# Row N: focal-law tables and the correction table, pins south, one wide gap
# near the centre for the north pins
place_row $row_n R0 {{18 19 20} {21 17}}

# Rows under the macros and their halo go, and so do the rows of every
# channel between macros up to 140 um wide, which takes no cells. Rows also
# keep 10.08 um from a macro's side, a little more than a TopMetal1 strap is
# wide: a rail under a strap that overhangs a macro's edge brought the core
# grid's via stacks up to TopMetal1 beside the memory grid's TopVia1 arrays
# (router cut and spacing violations).
set halo 4.80
set narrow 140.0
cut_rows -halo_width_x 10.08 -halo_width_y $halo -row_min_width $narrow

# Block the halo and every channel between macros up to 140 um wide. The
# gaps of row S3 (135 um) then carry only wires from channel B north to the
# lanes: with cells in them, global routing overflowed there.
set boxes {}
foreach inst [dict values $memories] {
    set box [$inst getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [units [expr {$x0 - $halo}]] [units [expr {$y0 - $halo}]] \
        [units [expr {$x1 + $halo}]] [units [expr {$y1 + $halo}]]
    foreach other $boxes {
        lassign $other u0 v0 u1 v1
        set gap [expr {$u0 - $x1}]
        if {$gap > 0 && $gap < $narrow && $v0 < $y1 && $v1 > $y0} {
            odb::dbBlockage_create $block [units $x1] [units [expr {max($y0, $v0)}]] \
                [units $u0] [units [expr {min($y1, $v1)}]]
            puts [format "floorplan: blocked a %.1f um channel at x %.1f, y %.1f" $gap $x1 $y0]
        }
    }
}

# Keep cells out of channels A and B right below and above the centre gap.
# The wires that pass north through the gap spread out there to the capture
# and memory logic, and with cells in the way global routing overflowed.
set landing_width 400.0
set landing_height 110.0
set centre_x [expr {$margin_x + $core_width / 2}]
set landing_bottom [expr {$row_s2 + $macro_height}]
odb::dbBlockage_create $block [units [expr {$centre_x - $landing_width / 2}]] [units $landing_bottom] \
    [units [expr {$centre_x + $landing_width / 2}]] [units [expr {$landing_bottom + $landing_height}]]
odb::dbBlockage_create $block [units [expr {$centre_x - $landing_width / 2}]] [units $margin_y] \
    [units [expr {$centre_x + $landing_width / 2}]] [units $row_s1]
puts [format "floorplan: channels A and B kept clear for %.0f um about the centre gap" $landing_width]

# Firing-code bus: bit for bit straight across at the control band's height,
# alternating Metal3 and Metal5. Each bit takes every second track of its
# layer, because with every track taken global routing overflowed along the pins.
set bus_in [concat fb_in_valid [lmap bit [lsort -integer [lmap term [$block getBTerms] {
    if {![regexp {^fb_in_code\[(\d+)\]$} [$term getName] -> bit]} continue
    set bit
}]] { string cat fb_in_code\[$bit\] }]]
set track 0.84
set bus_height [expr {ceil([llength $bus_in] / 2.0) * $track}]
set bus_bottom [expr {round(($control_bottom + ($control_band - $bus_height) / 2) / $track) * $track}]
set index 0
foreach name $bus_in {
    set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
    set y [expr {$bus_bottom + ($index / 2) * $track}]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size {0.8 0.2} -force_to_die_boundary
    place_pin -pin_name [string map {fb_in fb_out} $name] -layer $layer -location [list $die_width $y] \
        -pin_size {0.8 0.2} -force_to_die_boundary
    incr index
}
puts [format "floorplan: %d bus bits at y %.2f to %.2f um" [llength $bus_in] $bus_bottom [expr {$bus_bottom + $bus_height}]]

# North pins in the gap of row N: scan, clocks and resets at the centre,
# APB and TAP, then the sequencer link north east
set gap_west [expr {[microns [[[dict get $memories 20] getBBox] xMax]] + $halo}]
set gap_east [expr {[microns [[[dict get $memories 21] getBBox] xMin]] - $halo}]
set centre [expr {$die_width / 2}]
proc north {from to} { format "top:%.2f-%.2f" $from $to }
set_io_pin_constraint -region [north [expr {$centre - 24}] [expr {$centre + 24}]] \
    -pin_names {clk rst_n pclk presetn tck trst_n}
# The scan pins go west of the clocks where the gap leaves them 40 um there,
# and east of them otherwise
set east [expr {$centre + 24}]
if {$centre - 24 - $gap_west >= 40} {
    set_io_pin_constraint -region [north $gap_west [expr {$centre - 24}]] \
        -pin_names {scan_en scan_in[*] scan_out[*]}
} else {
    set_io_pin_constraint -region [north $east [expr {$east + 60}]] \
        -pin_names {scan_en scan_in[*] scan_out[*]}
    set east [expr {$east + 60}]
}
set_io_pin_constraint -region [north $east [expr {$east + 116}]] \
    -pin_names {paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr irq tms tdi tdo}
set_io_pin_constraint -region [north [expr {$east + 116}] $gap_east] \
    -pin_names {seq_valid seq_data[*] seq_ready seq_burst}

# Receive stream on the south edge
set_io_pin_constraint -region bottom:* -pin_names {rx_valid rx_data[*]}
place_pins -hor_layers {Metal3} -ver_layers {Metal2 Metal4}

# Scan flip-flops before the grid
source flow/scan_swap.tcl

# Save the stage
set out $::env(FLOW_OUTPUT)
write_db $out/floorplan.odb
write_def $out/floorplan.def
puts "floorplan: wrote $out/floorplan.odb"

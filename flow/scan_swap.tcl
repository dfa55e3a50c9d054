# Scan flip-flop swap

# Scan twin of each plain flip-flop
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Follow a clock pin back to its port, through buffers, inverters, the group
# clock gates and the test clock mux; gated is set where a gate or mux is passed
proc clock_origin {iterm} {
    set gated 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] { return [list [$term getName] $gated] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp* $master] || [string match sg13g2_mux2* $master]} { set gated 1 }
        set next ""
        foreach pin {CLK A0 A} {
            set term [$driver findITerm $pin]
            if {$term ne "NULL"} { set next $term; break }
        }
        if {$next eq ""} break
        set net [$next getNet]
    }
    return [list "" $gated]
}

# Replace an instance by another master of the same name and connections.
# swapMaster refuses masters with more pins, so the cell is made anew.
proc replace_master {inst master} {
    global block
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections { [$new findITerm $pin] connect $net }
    return $new
}

# Swap every clk and pclk register on a group clock. The TAP, the phase
# counter, the reset synchronizers and the clock gates are left as they are.
set count [dict create swapped 0 kept_unit 0 kept_clock 0 enabled 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set scan [string match sg13g2_sdf* $master]
    if {!$scan && ![dict exists $twins $master]} continue
    if {[regexp {^u_(tap|scan)\.} [$inst getName]]} {
        dict incr count kept_unit
        continue
    }
    lassign [clock_origin [$inst findITerm CLK]] port gated
    if {$port ni {clk pclk} || !$gated} {
        dict incr count kept_clock
        continue
    }
    if {$scan} {
        [$inst findITerm SCE] disconnect
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCE] connect $scan_enable
        dict incr count enabled
        continue
    }
    set new [replace_master $inst [$db findMaster [dict get $twins $master]]]
    [$new findITerm SCE] connect $scan_enable
    dict incr count swapped
}
puts "scan_swap: [dict get $count swapped] flip-flops swapped, [dict get $count enabled] scan cells enabled,\
    [dict get $count kept_unit] left in the TAP and scan control, [dict get $count kept_clock] left on other clocks"

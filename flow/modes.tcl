# Timing modes and corners

# Read the modes once a session, after the clock tree where there is one.
# Read again, each scene name stands twice, and the constraints of the
# second reading do not take their port budgets from the tree.
if {[info exists ::scenes_defined]} {
    error "modes: the modes are read once a session"
}

# Constraints of each mode
foreach mode {func shift bist} {
    read_sdc -mode $mode constraints/$mode.sdc
}

# One scene for each mode at each corner, with the parasitics read under a
# name for each corner where ::scene_wires gives them
set libraries [dict create \
    slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib] \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${memory}_fast_1p32V_m55C.lib]]
foreach mode {func shift bist} {
    foreach corner {slow fast} {
        set wires {}
        if {[info exists ::scene_wires]} { set wires [list -spef [dict get $::scene_wires $corner]] }
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner] {*}$wires
    }
}
set ::scenes_defined 1
set_mode func

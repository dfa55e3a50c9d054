# Timing model of one mode at one corner

set_thread_count $::env(THREADS)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(FLOW_OUTPUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memory RM_IHPSG13_1P_256x32_c2_bm_bist

# Cell and memory views of the corner
# Only this corner is loaded. With several corners in one session the fast
# model takes the slow delays and hides hold misses at the chip level.
set views [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${memory}_slow_1p08V_125C] \
    typical [list sg13g2_stdcell_typ_1p20V_25C ${memory}_typ_1p20V_25C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${memory}_fast_1p32V_m55C]]
if {![dict exists $views $corner]} {
    error "handoff: unknown corner '$corner', expected one of [dict keys $views]"
}
lassign [dict get $views $corner] cells memories
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$memories.lib

# Layout and its parasitics
read_db $::env(FLOW_INPUT)
read_spef $out/lacebark_tce_$corner.spef

# Constraints of the mode on the built tree
if {$mode ni {func shift bist}} {
    error "handoff: unknown mode '$mode', expected func, shift or bist"
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Annotation and slack of the corner
report_parasitic_annotation
report_checks -path_delay min_max -format end -group_path_count 1 -digits 3

# Model, named by mode and corner, the functional ones by corner alone
set name [expr {$mode eq "func" ? "lacebark_tce_$corner" : "lacebark_tce_${mode}_$corner"}]
write_timing_model -library_name $name -cell_name lacebark_tce $out/$name.lib
puts "handoff: wrote $out/$name.lib, $mode mode at the $corner corner"

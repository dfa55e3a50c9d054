# Synthesis of lacebark_tce

lassign $argv out_dir threads
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads
puts "synth: [llength $sources] sources into $out_dir, $threads threads"

# Slow corner, memory last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the technology, not the wire-load model
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Bar antenna, fill, decap, bus-holder and delay cells (the pad library is
# not read). Plain flip-flops are all dfrbpq_1, so that the scan swap has one
# twin to map to.
set_dont_use {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold
    sg13g2_dlygate4sd* sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}

# Registers as written, never complemented
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules stay apart, for the reports by unit. The TAP is flattened, because
# the constraints name its scan-mode and BIST-start registers by flat names.
set modules {}
foreach source $sources {
    set channel [open $source]
    foreach {line name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $channel]] { lappend modules $name }
    close $channel
}
set_keep_hierarchy [lsearch -all -inline -not -regexp $modules {^(lacebark_tce|tap_ctrl)$}]

read_rtl -top lacebark_tce $sources
link_design lacebark_tce
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep the group clock gates
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $gates] clock gates kept"
set_dont_touch $gates

synthesize
file mkdir $out_dir
write_netlist -flat -paths $out_dir/lacebark_tce.v

# Timing and totals
report_results
report_results > $out_dir/results.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt

# Cells and area by unit, at the first two levels of kept modules
foreach cell [get_cells *] {
    set area [get_property $cell area]
    set buffer [get_property $cell is_buffer]
    set path [lrange [split [get_full_name $cell] /] 0 end-1]
    if {![llength $path] && [regexp {^(u_\w+)\.} [get_full_name $cell] -> flattened]} { set path $flattened }
    if {[regexp {^(u_\w+)\.(.+)$} [lindex $path 0] -> unit rest]} { set path [lreplace $path 0 0 $unit $rest] }
    foreach depth {1 2} {
        set unit [expr {[llength $path] ? [join [lrange $path 0 $depth-1] /] : "top"}]
        if {![info exists cells($depth,$unit)]} {
            lassign {0 0.0 0 0.0} cells($depth,$unit) area_of($depth,$unit) bare_cells($depth,$unit) bare_area($depth,$unit)
        }
        incr cells($depth,$unit)
        set area_of($depth,$unit) [expr {$area_of($depth,$unit) + $area}]
        if {!$buffer} {
            incr bare_cells($depth,$unit)
            set bare_area($depth,$unit) [expr {$bare_area($depth,$unit) + $area}]
        }
    }
}
set channel [open $out_dir/units.rpt w]
foreach depth {1 2} {
    puts $channel [format "%-36s %9s %12s %11s %12s" "unit, level $depth" cells area_um2 no_buffers area_um2]
    set total {0 0.0 0 0.0}
    foreach key [lsort -dictionary [array names cells $depth,*]] {
        set unit [string range $key 2 end]
        set row [list $cells($key) $area_of($key) $bare_cells($key) $bare_area($key)]
        puts $channel [format "%-36s %9d %12.1f %11d %12.1f" $unit {*}$row]
        set total [lmap sum $total value $row { expr {$sum + $value} }]
    }
    puts $channel [format "%-36s %9d %12.1f %11d %12.1f\n" total {*}$total]
}
close $channel
puts "synth: wrote $out_dir/lacebark_tce.v, units.rpt, results.rpt and timing.rpt"

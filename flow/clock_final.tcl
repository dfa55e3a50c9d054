# Memory clock lead on the routed layout

source flow/setup.tcl
set out $::env(FLOW_OUTPUT)
set ::clock_tree_built 1
source flow/modes.tcl
set_mode func
set_propagated_clock [all_clocks]

# Extracted wires, as the routed repair reads them
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Window of the specification's section "Memories"
source flow/report_clock.tcl
set early_low 0.8
set early_high 1.0
set early_fast 0.4
set failing [report_clock_arrivals $out/clock_final.rpt]

# Fail unless the pending list names the open window
set pending [expr {[info exists ::env(CLOCK_PENDING)] ? $::env(CLOCK_PENDING) : "signoff/pending"}]
set listed 0
set channel [open $pending]
foreach line [split [read $channel] \n] {
    if {[regexp {^memory_clock_lead\s} $line]} { set listed 1 }
}
close $channel
if {$failing && !$listed} {
    error "clock-final: $failing memories outside the window, and memory_clock_lead is not in $pending"
}
puts [expr {$failing ? "clock-final: OPEN memory_clock_lead, $failing memories outside the window (listed in $pending)" : "clock-final: PASS, every memory inside the window"}]

# Placement

source flow/setup.tcl

# Routing room the placer leaves. Crowded Metal2 slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Buffer the ports, and keep those buffers through every later repair. Setup
# repair once took out the buffer of presetn, and each port needs a buffer
# between it and its logic.
buffer_ports -inputs -outputs
set port_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(input|output)\d+$} [$inst getName]]} {
        lappend port_buffers [$inst getName]
    }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept"

# Global placement, timing driven
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Repair slew, capacitance and fanout. The scan enable is held by case
# analysis in this mode but still needs its buffer tree, which the tool's own
# options in REPAIR_DESIGN_ARGS ask for.
estimate_parasitics -placement
repair_design {*}[expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : ""}]

# Repair setup against ideal clocks
repair_timing -setup -setup_margin 0.05

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Save the stage
set out $::env(FLOW_OUTPUT)
write_db $out/placed.odb
write_def $out/placed.def
puts "place: wrote $out/placed.odb"

source flow/report_place.tcl

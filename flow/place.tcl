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

# Give the group clock gates' enables their own branch of the scan enable.
# Left on the enable's tree of some 10,000 scan pins, they were reached through
# more than twenty repair buffers after the clock tree and missed setup in
# shift by 0.5 ns, since the gates sit at the tree's root.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable_net getITerms]
set port_load [[lindex $port_loads 0] getInst]
if {[llength $port_loads] == 1 && [string match sg13g2_buf_* [[$port_load getMaster] getName]]} {
    set scan_enable_net [[$port_load findITerm X] getNet]
}
set gate_net [odb::dbNet_create $block scan_en_gates]
set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_en_gates_buffer]
[$gate_buffer findITerm A] connect $scan_enable_net
[$gate_buffer findITerm X] connect $gate_net
set moved 0
foreach iterm [$scan_enable_net getITerms] {
    if {[$iterm isInputSignal] && [string match u_scan.* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $gate_net
        incr moved
    }
}
if {$moved == 0} {
    error "place: no scan control pin on the scan enable net [$scan_enable_net getName]"
}
global_connect
puts "place: $moved scan control pins moved from [$scan_enable_net getName] behind [$gate_buffer getName]"

# Global placement, timing driven
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Put each output buffer against its pin. The placer leaves them anywhere
# along their nets, and output buffers left mid-die drove their pins' wires
# past the capacitance limit, which repair cannot mend behind a kept buffer.
# Input buffers stay where the placer puts them, because against their pins
# they crowded the channel under the memories' pins.
set core [$block getCoreArea]
set moved 0
foreach name $port_buffers {
    if {![string match output* $name]} continue
    set inst [$block findInst $name]
    set pin ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] == 1} {
            set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
        }
    }
    if {$pin eq ""} {
        error "place: port buffer $name has no port"
    }
    set box [$pin getBBox]
    set master [$inst getMaster]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
}
puts "place: $moved output port buffers put against their pins"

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

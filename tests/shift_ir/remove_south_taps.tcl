# Supply pins without the south taps

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

# Remove every supply pin in the southern half of the die
set removed 0
foreach name {VDD VSS} {
    foreach term [[$block findNet $name] getBTerms] {
        foreach pin [$term getBPins] {
            set box [lindex [$pin getBoxes] 0]
            if {([$box yMin] + [$box yMax]) / 2 < $middle} {
                odb::dbBPin_destroy $pin
                incr removed
            }
        }
    }
}
puts "remove_south_taps: removed $removed supply pins"
if {$removed != 6} {
    error "expected three south taps on each rail, removed $removed pins"
}

write_db $::env(FLOW_OUTPUT)

# Fill and final views

source flow/setup.tcl
source flow/router_check.tcl
set out $::env(FLOW_OUTPUT)

# Fill cells only. Decap cells break the Metal1 rule M1.b.
filler_placement sg13g2_fill_*
global_connect
check_placement -verbose

# Router check on the filled layout
set violations [router_violations]
puts "final: $violations router violations"

# Final database, DEF and netlist
write_db $out/lacebark_tce.odb
write_def $out/lacebark_tce.def
write_verilog $out/lacebark_tce.v
puts "final: wrote $out/lacebark_tce.def"

# Chain description of the final layout
source flow/write_chains.tcl

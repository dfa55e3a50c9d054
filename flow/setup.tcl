# Libraries, corners and layers

set_thread_count $::env(THREADS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory RM_IHPSG13_1P_256x32_c2_bm_bist

# Slow and fast corners
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${memory}_fast_1p32V_m55C.lib

# Netlist, or the database of the last stage. The technology and cell views
# are the platform's, as sign-off reads them; its via rules differ from the kit's.
set design $::env(FLOW_INPUT)
puts "setup: reading $design"
if {[file extension $design] eq ".odb"} {
    read_db $design
    set_routing_layers -signal Metal2-TopMetal1
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/$memory.lef
    read_verilog $design
    link_design lacebark_tce
}

# Functional constraints
read_sdc constraints/func.sdc

# Wire parasitics of the platform
source $platform/setRC.tcl

# Cells the layout must not add
set_dont_use {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_*}

# Block and its size in database units
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc units {value} { expr {round($value * $::dbu)} }

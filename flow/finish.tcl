# Filler, netlist and DEF of the routed gwadar_chip
read_db $::env(BUILD_DIR)/8_eco.odb
source flow/libraries.tcl
set block [ord::get_db_block]

# Fill the rows
# Decap cells are left out because they break the kit's Metal1 spacing
# against the routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Coax routes as regular wiring, so that extraction reads them
source flow/coax_wires.tcl

write_db $::env(OUTPUT)
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(BUILD_DIR)/final.v

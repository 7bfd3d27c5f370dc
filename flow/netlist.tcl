# Netlist of a stage's database, without supply pins or filler
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT)

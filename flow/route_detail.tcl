# Detailed routing of gwadar_chip
read_db $::env(BUILD_DIR)/7_groute.odb
source flow/libraries.tcl
set block [ord::get_db_block]

# Place decap cells ahead of routing
# Placed before the routes, they keep the kit's Metal1 spacing, and they
# bring the Activ and poly density of the rows up to the kit's minimum.
# Gaps narrower than a decap cell stay free for antenna diodes.
filler_placement $::env(DECAP_CELLS)
global_connect
check_placement -verbose

# Route
set_thread_count $::env(DROUTE_THREADS)
detailed_route -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
  -output_drc $::env(BUILD_DIR)/reports/8_route_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

# Repair antennas that the detailed routes made, and route again
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
    -output_drc $::env(BUILD_DIR)/reports/8_route_drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
}
check_antennas -report_file $::env(BUILD_DIR)/reports/8_antennas.rpt
report_design_area

write_db $::env(OUTPUT)

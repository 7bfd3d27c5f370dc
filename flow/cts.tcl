# Clock trees and timing repair of gwadar_chip
read_db $::env(BUILD_DIR)/5_place.odb
source flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/regions.tcl
set block [ord::get_db_block]

read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# Build the trees
# The kit's fanout limit of 8 binds clock buffers too, so leaves are
# clustered in eights. The forwarded clock's inverter is freed for the tree,
# which then hangs it on a leaf like an output register, so that the data
# and the forwarded clock leave with the same insertion delay. The rest of
# its chain stays dont_touch.
repair_clock_inverters
set forward_inverter [get_cells u_core.u_fwd_clock.u_inv]
unset_dont_touch $forward_inverter
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE_UM) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf [lindex $::env(CTS_BUF_LIST) end] \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_dont_touch $forward_inverter
join_region_groups $block $::env(MACRO_HALO_UM)
detailed_placement -max_displacement {600 600}

# Time against the built trees
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_skew -digits 3

# Repair setup and hold at both corners together, without the output port.
# With both corners loaded the forwarded clock takes one corner's latency
# against the other's data, so its window is judged one corner a session in
# the reports and balanced in the RTL.
set port_outputs [get_ports {out_data[*] out_sid[*] out_valid out_line_start out_frame_end}]
set_false_path -to $port_outputs
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin 0.0 -verbose

# Legalize the new cells inside their regions
join_region_groups $block $::env(MACRO_HALO_UM)
detailed_placement -max_displacement {600 600}
global_connect
check_placement -verbose
estimate_parasitics -placement
report_design_area

write_db $::env(OUTPUT)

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

# Feed each bank channel from its mouth
# The banks block Metal1 to Metal4, and Metal5 runs east-west, so a wire
# cannot cross a bank northward. The registers in the channel between two
# facing banks, and in the strip north of a column, can be reached only
# from the column's ends. Left to itself, the tree builder links a buffer
# south of a bank to one in the channel north of it, and the router then
# takes that wire round the column: run r11 measured clock nets of 3 to
# 4 mm for 1 mm between their pins, and 1.7 ns of skew at the fast corner.
# Each channel's registers therefore hang on a tap buffer at the channel's
# mouth toward the gap between the columns, and the tree below the tap stays
# in the channel.
proc bank_channel_taps {block} {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
  set core [$block getCoreArea]
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
      set box [$inst getBBox]
      dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
    }
  }
  set column_xs [lsort -integer [dict keys $columns]]
  set middle [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2}]
  set zones {}
  foreach x_min $column_xs {
    set boxes [lsort -integer -index 0 [dict get $columns $x_min]]
    set x_max [lindex $boxes 0 2]
    set gaps {}
    for {set i 0} {$i + 1 < [llength $boxes]} {incr i} {
      lappend gaps [list [lindex $boxes $i 1] [lindex $boxes [expr {$i + 1}] 0]]
    }
    lappend gaps [list [lindex $boxes end 1] [$core yMax]]
    set mouth_x [expr {$x_min < $middle ? $x_max + $halo : $x_min - $halo}]
    foreach gap $gaps {
      lassign $gap y_min y_max
      if {$y_max - $y_min > $halo} {
        lappend zones [list $x_min $y_min $x_max $y_max $mouth_x]
      }
    }
  }
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
  set taps 0
  foreach zone $zones {
    lassign $zone x_min y_min x_max y_max mouth_x
    set groups [dict create]
    foreach pin [all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
        dict lappend groups [[$iterm getNet] getName] $iterm
      }
    }
    # The banks' clock pins lie on their faces toward the channel
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} {
        continue
      }
      set iterm [$inst findITerm A_CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > $x_min && $x < $x_max && $y >= $y_min - $halo / 4 && $y <= $y_max + $halo / 4} {
        dict lappend groups [[$iterm getNet] getName] $iterm
      }
    }
    dict for {net_name iterms} $groups {
      # A few registers make one or two leaves, which the tree builder can
      # reach from the channel's mouth itself. The output registers in the
      # strip north of the east column stay on their own tree, which the
      # forwarded clock is balanced against.
      if {[llength $iterms] < 4 * $::env(CTS_CLUSTER_SIZE)} {
        continue
      }
      set source [$block findNet $net_name]
      set tap [odb::dbInst_create $block $master "clock_tap_$taps"]
      set tap_net [odb::dbNet_create $block "clock_tap_net_$taps"]
      $tap_net setSigType CLOCK
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap_net
      }
      [$tap findITerm A] connect $source
      [$tap findITerm X] connect $tap_net
      $tap setLocation [expr {$mouth_x - ($mouth_x < $middle ? 0 : [$master getWidth])}] \
        [expr {($y_min + $y_max) / 2}]
      $tap setPlacementStatus PLACED
      puts [format "cts: clock_tap_%d on %s feeds %d registers in the channel (%.0f %.0f) - (%.0f %.0f)" \
        $taps $net_name [llength $iterms] [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] \
        [expr {$x_max / double($dbu)}] [expr {$y_max / double($dbu)}]]
      incr taps
    }
  }
  return $taps
}
if {$::env(CTS_BANK_TAPS)} {
  set taps [bank_channel_taps $block]
  global_connect
  join_region_groups $block $::env(MACRO_HALO_UM)
  detailed_placement -max_displacement {600 600}
}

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

# Clock trees and timing repair of gwadar_chip
read_db $::env(BUILD_DIR)/5_place.odb
source flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/regions.tcl
set block [ord::get_db_block]

read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# Build the trees
# The kit's fanout limit of 8 binds clock buffers too, so leaves are
# clustered in eights. The forwarded clock's inverter is freed for the tree,
# which then hangs it on a leaf like an output register, so that the data
# and the forwarded clock leave with the same insertion delay. The rest of
# its chain stays dont_touch.
repair_clock_inverters

# Build the core clock's trunk and the taps below which the tree builder works
source flow/clock_trunk.tcl
set root_net [pad_clock_net $block core_clk]
set tap_nets [build_clock_trunk $block $root_net [lindex $::env(CTS_BUF_LIST) end] \
  $::env(MACRO_HALO_UM) $::env(TRUNK_SEGMENT_UM)]
global_connect

# Hang the test clock muxes' test inputs on the trunk
# In scan shift the core clock reaches the out_clk registers through the
# output clock mux. Left among the core clock's sinks it sits below a tap's
# tree, so that the output port's registers get a leaf's latency and the
# out_clk tree's on top of it: on run r20 they arrived at 4.10 to 4.54 ns at
# the slow corner in shift, against the core clock's mean of 2.75 ns, and 33
# of them lay more than the 1.5 ns that sign-off allows from it. The tree
# builder moves the mux to the centre of its loads' bounding box (on r20 from
# (2580, 1588) to (1705, 1576) um), so the mux's test input is fed from the
# trunk buffer with the earliest arrival within a trunk segment of that
# centre. The SPI clock mux is hung the same way: left on tap 16 in run r22,
# behind the 14 delay buffers that balance that tap, it clocked spi_miso's
# output register at 4.40 ns in shift at the slow corner against the port
# registers' mean of 2.68 ns, 1.72 ns from it, the one port-skew miss.
proc hang_test_input {block mux_name} {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "cts: no test clock mux $mux_name"
  }
  set xs {}
  set ys {}
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [trunk_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "cts: test clock mux $mux_name has no loads"
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set_propagated_clock [get_clocks core_clk]
  estimate_parasitics -placement
  set macros [macro_boxes $block]
  set feed ""
  foreach inst [$block getInsts] {
    if {![regexp {^clock_trunk_} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] > $::env(CTS_MAX_FANOUT)} {
      continue
    }
    lassign [trunk_centre $inst] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    set within [expr {$distance <= [trunk_dbu $::env(TRUNK_SEGMENT_UM)]}]
    # With TEST_CLOCK_FEED_CLEAR, a feed qualifies as within reach only if
    # the box between it and the centre holds no macro. In run r31 the
    # output clock mux stood 8 um inside bank 0's span south of the bank,
    # and its feed, trunk buffer 18, north of it: the wire went round the
    # bank's east end at 1.8 times its spanning tree.
    if {$within && $::env(TEST_CLOCK_FEED_CLEAR)} {
      set box_x1 [expr {min($x, $centre_x)}]
      set box_x2 [expr {max($x, $centre_x)}]
      set box_y1 [expr {min($y, $centre_y)}]
      set box_y2 [expr {max($y, $centre_y)}]
      foreach macro $macros {
        lassign $macro macro_name macro_x1 macro_y1 macro_x2 macro_y2
        if {$macro_x1 < $box_x2 && $box_x1 < $macro_x2 && $macro_y1 < $box_y2 && $box_y1 < $macro_y2} {
          set within 0
          break
        }
      }
    }
    if {$feed eq "" || ($within && !$feed_within) || ($within == $feed_within
        && ($within ? $arrival < $feed_arrival : $distance < $feed_distance))} {
      lassign [list $inst $distance $arrival $within] feed feed_distance feed_arrival feed_within
    }
  }
  unset_propagated_clock [get_clocks core_clk]
  if {$feed eq ""} {
    error "cts: no trunk buffer with room for the test clock mux $mux_name"
  }
  set test_input [$mux findITerm A1]
  $test_input disconnect
  $test_input connect [[$feed findITerm X] getNet]
  puts [format "cts: %s's test input on %s, %.3f ns, %.0f um from its loads' centre (%.0f %.0f) um" \
    $mux_name [$feed getName] $feed_arrival [trunk_um $feed_distance] [trunk_um $centre_x] [trunk_um $centre_y]]
}
hang_test_input $block u_core.u_out_clock_mux.u_mux
hang_test_input $block u_core.u_spi_clock_mux.u_mux

# List every clock net for the tree builder: the taps' nets and the other
# clocks' nets, but not the trunk, which it would buffer again
set clock_nets $tap_nets
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set name [[$iterm getNet] getName]
  if {$name ni $clock_nets && ![string match clock_trunk* $name]} {
    lappend clock_nets $name
  }
}
puts "cts: [llength $tap_nets] tap nets, [llength $clock_nets] clock nets in all"

set forward_inverter [get_cells u_core.u_fwd_clock.u_inv]
unset_dont_touch $forward_inverter
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE_UM) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf [lindex $::env(CTS_BUF_LIST) end] \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load -obstruction_aware \
  -clk_nets [join $clock_nets " "]

# Split the tree builder's nets that are too wide or over-loaded
source flow/clock_leaves.tcl
# These are the nets below the taps and the other clocks' roots, through
# every buffer that the tree builder and its wire repair added; the trunk and
# the taps' delay buffers are left alone.
set builder_nets {}
foreach name $clock_nets {
  foreach net [clock_tree_nets [$block findNet $name]] {
    set driver_name ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_name [[$iterm getInst] getName]
      }
    }
    if {![regexp {^clock_(trunk|tap|delay)_} $driver_name] && $net ni $builder_nets} {
      lappend builder_nets $net
    }
  }
}
split_clock_leaves $block $builder_nets $::env(CTS_MAX_FANOUT) $::env(CLOCK_LEAF_REACH_UM) \
  $::env(TRUNK_SEGMENT_UM) [lindex $::env(CTS_BUF_LIST) 1] [lindex $::env(CTS_BUF_LIST) end]
set_dont_touch $forward_inverter

# Balance the taps' trees against each other
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Balance the output port's registers
# The out_clk registers at the port's pins stand round three sides of the
# die, and the split nets reach them through repeaters on some sides and
# not on others: on run r17's placement their clock arrivals spread from
# 2.45 to 3.30 ns at the slow corner, against 300 ps from their mean that
# sign-off allows. The leaf buffers that clock them are balanced like the
# taps, by buffers ahead of the early ones.
proc port_registers {block net direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {$direction eq "in" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found [$inst getName]
    } elseif {$depth > 0 && [regexp {^sg13g2_(buf|dlygate|mux2)} [[$inst getMaster] getName]]} {
      # Through buffers, and through the scan output muxes ahead of
      # out_data[0] and out_data[1] by their functional input A0 (place.tcl
      # hands each chain's end to A1); run r20 left those two registers out,
      # and they arrived 0.51 ns ahead of the out_clk mean after routing
      if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
        set next [expr {$direction eq "in" ? [$inst findITerm A0] : "NULL"}]
      } else {
        set next [expr {$direction eq "in" ? [$inst findITerm A] : [$inst findITerm X]}]
      }
      if {$next eq "NULL"} {
        continue
      }
      if {[$next getNet] ne "NULL"} {
        lappend found {*}[port_registers $block [$next getNet] $direction [expr {$depth - 1}]]
      }
    }
  }
  return $found
}
set port_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_out_(data|sid|valid|line_start|frame_end|ready)} [$inst getName]]} {
    continue
  }
  foreach {pin direction} {c2p in p2c out} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend port_cells {*}[port_registers $block [$iterm getNet] $direction 4]
    }
  }
}
puts "cts: [llength [lsort -unique $port_cells]] registers at the output port's pins"
set port_drivers {}
foreach name [lsort -unique $port_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$driver getMaster] getName]]
        && [$driver getName] ni $port_drivers} {
      lappend port_drivers [$driver getName]
    }
  }
}
puts "cts: [llength $port_drivers] leaf buffers clock the output port's registers"
puts "cts: [balance_taps $block $port_drivers [lindex $::env(CTS_BUF_LIST) 1] 3 clock_port_delay] delay buffers ahead of them"
set tap_names [lmap net_name $tap_nets {string range $net_name 0 end-4}]
set delay_buffers [balance_taps $block $tap_names [lindex $::env(CTS_BUF_LIST) 1] 3]
puts "cts: $delay_buffers delay buffers ahead of the taps"
global_connect
puts "cts: [pull_clock_buffers_to_loads $block $::env(MACRO_HALO_UM)] clock buffers taken out of link regions and memory halos to their loads"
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

# Global routing and antenna repair of gwadar_chip
read_db $::env(BUILD_DIR)/6_hold.odb
source flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/regions.tcl
source flow/clock_trunk.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Protect the SRAM pins
# The SRAM abstracts carry no antenna figures, so the router's check cannot
# see a long wire on an SRAM input, nor on a gate that an SRAM output drives.
# Put a diode on each such net beside the pin and let legalization take it
# to the nearest row.
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $::env(PHY_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pins {}
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend pins $load
        }
      }
    }
    foreach pin $pins {
      set box [$pin getBBox]
      set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
      [$diode findITerm A] connect $net
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
puts "route_global: $diodes diodes on SRAM nets"
global_connect
join_region_groups $block $::env(MACRO_HALO_UM)
detailed_placement -max_displacement {600 600}
check_placement -verbose

# Route
# Metal2 and Metal3 carry the pin access and most of the local wiring, so
# they keep more room than the layers above.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access

# Route the core and SPI clock trees ahead of the signal nets
# The global router orders nets with a non-default rule before all others.
# In the channel between link buffers 0 and 1 the signal nets fill Metal4,
# and core clock nets that cross it, routed in the ordinary order, were
# taken round it (run r45's first routes: the feed of trunk buffer 14 at
# 1.7 times and tap 10's net at 1.8 times its spanning tree). A rule with
# the layers' own width and spacing gives these trees that precedence in
# every routing pass of this stage without taking more tracks. It is taken
# off the nets before the database is written, so that the later stages
# see ordinary nets.
proc clock_route_nets {block} {
  set nets [clock_tree_nets [pad_clock_net $block core_clk]]
  set spi_root [$block findNet u_core.spi_clk_int]
  if {$spi_root eq "NULL"} {
    error "route_global: no clock net u_core.spi_clk_int"
  }
  foreach net [clock_tree_nets $spi_root] {
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}
create_ndr -name clock_first -spacing "*1" -width "*1"
set clock_first [$block findNonDefaultRule clock_first]
set clock_first_nets [clock_route_nets $block]
foreach net $clock_first_nets {
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "route_global: clock net [$net getName] already has a non-default rule"
  }
  $net setNonDefaultRule $clock_first
}
puts "route_global: [llength $clock_first_nets] core and SPI clock nets routed first"

global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD_DIR)/reports/7_congestion.rpt

# Measure the clock nets' detours on the first routes
set core_clock_nets [clock_tree_nets [pad_clock_net $block core_clk]]
report_clock_detours $core_clock_nets $::env(CLOCK_DETOUR_RATIO) $::env(CLOCK_DETOUR_EXCESS_UM)

# Repair on the routed estimate, outside the output port as at the tree
file delete $::env(BUILD_DIR)/reports/7_congestion_design.rpt $::env(BUILD_DIR)/reports/7_congestion_repair.rpt
set port_outputs [get_ports {out_data[*] out_sid[*] out_valid out_line_start out_frame_end}]
set_false_path -to $port_outputs
unset_case_analysis [get_ports scan_en]
# Each repair runs before the incremental routing starts, which then
# reroutes only the nets that the repair and legalization changed.
estimate_parasitics -global_routing
# Keep the routed state ahead of repair, and show the worst hold paths on the
# routed estimate, for comparison with the placement estimate of the tree stage
write_db $::env(BUILD_DIR)/7_groute_unrepaired.odb
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3 -path_group core_clk
repair_design
global_route -start_incremental
join_region_groups $block $::env(MACRO_HALO_UM)
detailed_placement -max_displacement {600 600}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(BUILD_DIR)/reports/7_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin 0.0 -verbose
global_route -start_incremental
join_region_groups $block $::env(MACRO_HALO_UM)
detailed_placement -max_displacement {600 600}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(BUILD_DIR)/reports/7_congestion_repair.rpt

# Antennas are repaired after detailed routing, on the real wires. Here the
# repair's incremental routing stopped on congestion (GRT-0232, run r11)
# even with congestion allowed.
check_placement -verbose

estimate_parasitics -global_routing
report_design_area

# Take the routing precedence off the clock nets again. The routing passes
# above may have added nets to the trees, so the rule is taken off every net
# that has it, and the rule itself stays unused in the database.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $clock_first} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "route_global: routing precedence taken off $cleared clock nets"
write_db $::env(OUTPUT)

# Count the overflow that the last routing pass left
proc overflow_in {file} {
  set total 0
  if {![file exists $file]} {
    puts "route_global: no congestion report, so no gcell overflows"
    return 0
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {overflow:(\d+)} $line -> count]} {
      incr total $count
    }
  }
  close $channel
  return $total
}
set overflow [overflow_in $::env(BUILD_DIR)/reports/7_congestion_repair.rpt]
puts "route_global: overflow $overflow after repair, limit $::env(GRT_OVERFLOW_LIMIT)"

# Hold detailed routing back while a core clock net takes a detour
set core_clock_nets [clock_tree_nets [pad_clock_net $block core_clk]]
set detours [report_clock_detours $core_clock_nets $::env(CLOCK_DETOUR_RATIO) $::env(CLOCK_DETOUR_EXCESS_UM)]

# Hold the SPI clock's tree to the same limit. It clocks the SPI output
# register in shift mode too, and its detours round link buffer 1 in run r40
# set that register 1.695 ns from the port registers' mean.
proc tree_nets_below {block root known} {
  set root_net [$block findNet $root]
  if {$root_net eq "NULL"} {
    error "route_global: no clock net $root"
  }
  set nets {}
  foreach net [clock_tree_nets $root_net] {
    if {$net ni $known && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}
set spi_clock_nets [tree_nets_below $block u_core.spi_clk_int $core_clock_nets]
puts "route_global: the SPI clock's tree"
incr detours [report_clock_detours $spi_clock_nets $::env(CLOCK_DETOUR_RATIO) $::env(CLOCK_DETOUR_EXCESS_UM)]

# The output clock's tree, reported and not held to the limit. Its port
# registers stand beside their pads round three sides of the die.
set out_clock_nets [tree_nets_below $block u_core.out_clk_int [concat $core_clock_nets $spi_clock_nets]]
puts "route_global: the output clock's tree, reported only"
report_clock_detours $out_clock_nets $::env(CLOCK_DETOUR_RATIO) $::env(CLOCK_DETOUR_EXCESS_UM)
if {$overflow > $::env(GRT_OVERFLOW_LIMIT)} {
  error "route_global: overflow $overflow exceeds $::env(GRT_OVERFLOW_LIMIT)"
}
if {$detours > $::env(CLOCK_DETOURS_ALLOWED)} {
  error "route_global: $detours core and SPI clock nets take detours, $::env(CLOCK_DETOURS_ALLOWED) allowed"
}

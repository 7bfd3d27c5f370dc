# Antenna repair of the ECO stage, in a session of its own
# The decap cells fill the rows ahead of detailed routing, so the antenna
# repair after it found no room for its diodes (DPL-0036, run r11). This
# session takes out the decaps next to every gate of each net that breaks an
# antenna rule, lets the repair put its diodes there, and routes again.
read_db $::env(ECO_INPUT)
source flow/libraries.tcl
source flow/eco_common.tcl
set block [ord::get_db_block]
set_thread_count $::env(DROUTE_THREADS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set started [clock seconds]

set report $::env(BUILD_DIR)/reports/8_eco_antennas_before.rpt
set nets [antenna_nets $report]
puts "eco: [llength $nets] nets break the antenna rules after detailed routing"

# Diodes that the routing stage's repair could not place
# When that repair stops on DPL-0036 (no site for a diode), its diodes stay
# connected where it put them, overlapping or off the rows, and unrouted:
# run r22's routing stage left 348 nets so. Left free in the legalization
# below, 450 such diodes moved next to other cells' pins, and the router
# then stopped twice on a register's pin without an access point beside
# one of them (DRT-1231). The diodes of the nets that still break a rule are
# removed instead, their nets are routed again from the global route, and
# the repair below gives them diodes in the sites cleared for it.
set failed_nets [dict create]
foreach name $nets {
  dict set failed_nets $name 1
}
set removed_diodes 0
set rerouted {}
foreach inst [$block getInsts] {
  # The global-route stage's diodes at the memories' pins stay
  if {[[$inst getMaster] getName] ne $::env(DIODE_CELL) || [$inst getPlacementStatus] ne "PLACED"
      || [string match sram_diode_* [$inst getName]]} {
    continue
  }
  set on_failed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $failed_nets [$net getName]]} {
      set on_failed 1
      lappend rerouted [$net getName]
    }
  }
  if {$on_failed} {
    odb::dbInst_destroy $inst
    incr removed_diodes
  }
}
puts "eco: $removed_diodes diodes removed from those nets"

# Free the decap sites round each gate of those nets
set removed [free_decaps $block [gate_points $block $nets] $::env(ECO_DECAP_REACH_UM)]
puts "eco: $removed decap cells removed"

# Legalize only what has no place yet
# Every placed cell is locked, the diodes too: with the routing stage's
# 3,610 diodes left free, legalization moved them by 0.4 um on average, off
# their routed wires, and run r20's sign-off found 11 nets open where their
# routes ran through those diodes' pins. With the decaps' 219,000 cells free as
# well, legalization of run r17's database had not ended after 25 minutes.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
unroute_broken_nets $block [lsort -unique $rerouted]

# Repair and route again, up to three rounds
for {set round 0} {$round < 3 && [llength $nets] > 0} {incr round} {
  locked_repair_antennas $block
  global_connect
  detailed_route -output_drc $::env(BUILD_DIR)/reports/8_eco_drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  set nets [antenna_nets $::env(BUILD_DIR)/reports/8_eco_antennas.rpt]
  puts "eco: round $round leaves [llength $nets] nets that break the antenna rules"
}
report_design_area
check_placement -verbose
write_db $::env(ECO_OUTPUT)
puts "eco: antenna rounds took [expr {[clock seconds] - $started}] s"

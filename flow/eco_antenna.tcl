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

# The nets whose diodes the session before removed keep their routes: the
# routing stage's stopped repair had given those diodes no wires, so the
# routes still reach every remaining pin, and the repair below gives the
# nets new diodes. Routed again from a new global route, one of them
# (a register's scan input net) stopped the router three times on DRT-1231
# at a pin that it had reached in the routing stage (run r22); the router's
# final connectivity check still names any net left open (DRT-0206), and the
# retry routes it again.
set rerouted {}
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ne ""} {
  set channel [open $::env(ECO_REROUTE)]
  set rerouted [lsearch -all -inline -not -exact [split [string trim [read $channel]] \n] ""]
  close $channel
}
puts "eco: [llength $rerouted] nets whose diodes were removed keep their routes"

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
unroute_broken_nets $block

# Repair and route again, up to five rounds, a net that a round left broken
# from a new global route
for {set round 0} {$round < 5 && [llength $nets] > 0} {incr round} {
  if {$round > 0} {
    unroute_broken_nets $block $nets 0
    puts "eco: [free_decaps $block [gate_points $block $nets] [expr {$::env(ECO_DECAP_REACH_UM) * ($round + 1)}]] decap cells removed"
  }
  locked_repair_antennas $block
  global_connect
  detailed_route -output_drc $::env(BUILD_DIR)/reports/8_eco_drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  set nets [antenna_nets $::env(BUILD_DIR)/reports/8_eco_antennas.rpt]
  puts "eco: round $round leaves [llength $nets] nets that break the antenna rules"
}
report_design_area
check_placement -verbose
check_wired $block {antenna session}
write_db $::env(ECO_OUTPUT)
puts "eco: antenna rounds took [expr {[clock seconds] - $started}] s"

# Detailed routing of the timing ECO
read_db $::env(ECO_INPUT)
source flow/libraries.tcl
source flow/eco_common.tcl
set block [ord::get_db_block]
set_thread_count $::env(DROUTE_THREADS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set started [clock seconds]

foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route the nets that the repair sessions changed, globally and then in detail
# Reconnecting a pin marks its net for the incremental global route.
set names {}
foreach file $::env(ECO_NETS) {
  set channel [open $file]
  lappend names {*}[split [string trim [read $channel]] \n]
  close $channel
}
if {$::env(ECO_BROKEN) ne ""} {
  set channel [open $::env(ECO_BROKEN)]
  lappend names {*}[split [string trim [read $channel]] \n]
  close $channel
}
set marked 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  incr marked
}
puts "eco: $marked nets unrouted for routing"
# A full global route: the incremental one, started in this fresh session,
# printed nothing and gave the nets that the repair had made no guides, so
# that the detailed router passed 1,091 of them over in run r22. The nets
# that keep their wires keep them; the new guides serve the unrouted ones.
global_route -allow_congestion \
  -congestion_report_file $::env(BUILD_DIR)/reports/8_eco_congestion.rpt
detailed_route -output_drc $::env(BUILD_DIR)/reports/8_eco_timing_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
puts "eco: detailed routing of the timing ECO took [expr {[clock seconds] - $started}] s"

# Repair the antennas that the new routes break, on the detailed routes
# A net that this repair leaves is taken up by later rounds, each in an
# OpenROAD session of its own (flow/eco_antenna_round.tcl, run from
# flow/eco.tcl): within one session the detailed router keeps the routes it
# made, and a net whose wires a later round destroyed here came back
# unchanged (run r45: the same net at the same Metal3 cumulative ratio of
# 223.20 against 200 after each round, while a fresh session routed it
# again on Metal5 and left no antenna net).
set nets [antenna_nets $::env(BUILD_DIR)/reports/8_eco_timing_antennas.rpt]
puts "eco: [llength $nets] nets break the antenna rules after the timing ECO"
if {[llength $nets] > 0} {
  puts "eco: [free_decaps $block [gate_points $block $nets] $::env(ECO_DECAP_REACH_UM)] decap cells removed"
  locked_repair_antennas $block
  global_connect
  detailed_route -output_drc $::env(BUILD_DIR)/reports/8_eco_timing_drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  set nets [antenna_nets $::env(BUILD_DIR)/reports/8_eco_timing_antennas.rpt]
  puts "eco: round 0 leaves [llength $nets] nets that break the antenna rules"
}

# Fail on any violation that routing left
set channel [open $::env(BUILD_DIR)/reports/8_eco_timing_drc.rpt]
set text [read $channel]
close $channel
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  error "eco: the router's violation report holds lines that were not read"
}
puts "eco: $markers routing violations, [llength $nets] antenna nets after the timing ECO"
if {$markers > 0} {
  error "eco: the timing ECO leaves $markers routing violations and [llength $nets] antenna nets"
}
write_antenna_list $::env(ECO_OUTPUT).antenna_nets $nets

check_placement -verbose
report_design_area
puts "eco: routing of the timing ECO took [expr {[clock seconds] - $started}] s"
check_wired $block {timing ECO routing}
write_db $::env(ECO_OUTPUT)

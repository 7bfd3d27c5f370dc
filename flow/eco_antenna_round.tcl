# One antenna round of the timing ECO, in a session of its own
# The nets that the round before left get a diode beside each input pin that
# breaks a rule, on the checker's report of the detailed routes, and are
# routed afresh from a new global route, with the decap clearance round
# their gates widened each round.
read_db $::env(ECO_INPUT)
source flow/libraries.tcl
source flow/eco_common.tcl
set block [ord::get_db_block]
set_thread_count $::env(DROUTE_THREADS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set started [clock seconds]
set round $::env(ECO_ROUND)
set report $::env(BUILD_DIR)/reports/8_eco_timing_antennas.rpt

set nets [antenna_nets $report]
if {[llength $nets] == 0} {
  error "eco: antenna round $round was started on a database with no antenna net"
}
set pins [antenna_pins $report]
if {[llength $pins] == 0} {
  error "eco: the antenna report names [llength $nets] nets and no pin"
}
set reach [expr {$::env(ECO_DECAP_REACH_UM) * ($round + 1)}]
puts "eco: [free_decaps $block [gate_points $block $nets] $reach] decap cells removed"
puts "eco: [pin_diodes $block $pins] diodes beside the pins [join $pins {, }]"
unroute_broken_nets $block $nets
locked_repair_antennas $block
global_connect
detailed_route -output_drc $::env(BUILD_DIR)/reports/8_eco_timing_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
set nets [antenna_nets $report]
puts "eco: antenna round $round leaves [llength $nets] nets that break the antenna rules"

# Fail on any violation that routing left
set channel [open $::env(BUILD_DIR)/reports/8_eco_timing_drc.rpt]
set text [read $channel]
close $channel
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  error "eco: the router's violation report holds lines that were not read"
}
if {$markers > 0} {
  error "eco: antenna round $round leaves $markers routing violations"
}
check_placement -verbose
puts "eco: antenna round $round took [expr {[clock seconds] - $started}] s"
check_wired $block "antenna round $round"
write_antenna_list $::env(ECO_OUTPUT).antenna_nets $nets
write_db $::env(ECO_OUTPUT)

# ECO on the routed gwadar_chip: antennas, then timing
# The decap cells fill the rows ahead of detailed routing, so the antenna
# repair after it found no room for its diodes (DPL-0036, run r11). This
# stage takes out the decaps next to every gate of each net that breaks an
# antenna rule, lets the repair put its diodes there, and routes again.
read_db $::env(BUILD_DIR)/8_droute.odb
source flow/libraries.tcl
source flow/eco_common.tcl
set block [ord::get_db_block]
set_thread_count $::env(DROUTE_THREADS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set started [clock seconds]

set report $::env(BUILD_DIR)/reports/8_eco_antennas_before.rpt
set nets [antenna_nets $report]
puts "eco: [llength $nets] nets break the antenna rules after detailed routing"

# Free the decap sites round each gate of those nets
set removed [free_decaps $block [gate_points $block $nets] $::env(ECO_DECAP_REACH_UM)]
puts "eco: $removed decap cells removed"

# Legalize what the routing stage's stopped repair left off its rows (two
# diodes in run r11). Every placed cell but the diodes is locked: with the
# decaps' 219,000 cells free, legalization of run r17's database had not
# ended after 25 minutes, and with them locked it took 2 s.
set diode_master $::env(DIODE_CELL)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne $diode_master} {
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
set antenna_db $::env(BUILD_DIR)/8_eco_antenna.odb
write_db $antenna_db
puts "eco: antenna rounds took [expr {[clock seconds] - $started}] s"


# Timing ECO, each step in a session of its own
# Extraction drops the router's patches from the database in memory, and a
# session times one set of constraints, so extraction, each mode's repair,
# routing and the final timing each run in a new session on the database
# that the step before wrote.
proc session {script settings {log ""}} {
  set started [clock seconds]
  puts "eco: $script with $settings"
  set command [list env {*}$settings openroad -no_init -exit -threads $::env(NUM_THREADS) $script]
  if {$log eq ""} {
    exec {*}$command >@ stdout 2>@ stderr
  } else {
    exec {*}$command 2>@1 | tee $log >@ stdout
  }
  puts "eco: $script took [expr {[clock seconds] - $started}] s"
}
file mkdir $::env(BUILD_DIR)/eco

# Stop here unless the timing ECO is on, after extracting the result for the
# final reports. Its detailed route stopped on DRT-0206 on run r11's
# database, on three nets that it had not touched.
if {!$::env(ECO_TIMING)} {
  write_db $::env(OUTPUT)
  session flow/eco_extract.tcl [list EXTRACT_INPUT=$::env(OUTPUT) EXTRACT_OUTPUT=$::env(BUILD_DIR)/eco/8_eco]
  puts "eco: timing repair is off (ECO_TIMING = 0)"
  exit
}
set spef $::env(BUILD_DIR)/eco/8_eco_antenna
set func_db $::env(BUILD_DIR)/8_eco_func.odb
set shift_db $::env(BUILD_DIR)/8_eco_shift.odb

# Extract the antenna-clean routes
session flow/eco_extract.tcl [list EXTRACT_INPUT=$antenna_db EXTRACT_OUTPUT=$spef]

# Repair slew, capacitance, setup and hold in the functional mode, then hold
# in scan shift, both at the slow and the fast corner
session flow/eco_timing.tcl [list MODE=func ECO_INPUT=$antenna_db ECO_SPEF=$spef ECO_OUTPUT=$func_db]
session flow/eco_timing.tcl [list MODE=shift ECO_INPUT=$func_db ECO_SPEF=$spef ECO_OUTPUT=$shift_db]

# Route the changed nets
# On run r11's database the router's final check stopped on DRT-0206 on
# three nets that the repair had not touched (checkConnectivity break). The
# router names each such net in its log: their wires are destroyed too and
# the routing session runs again, once.
set net_lists [list [file rootname $func_db]_nets.txt [file rootname $shift_db]_nets.txt]
set route_log $::env(BUILD_DIR)/eco/8_eco_route.log
for {set attempt 0} {1} {incr attempt} {
  set settings [list ECO_INPUT=$shift_db "ECO_NETS=$net_lists" ECO_OUTPUT=$::env(OUTPUT)]
  if {![catch {session flow/eco_route.tcl $settings $route_log} message]} {
    break
  }
  set channel [open $route_log]
  set broken [regexp -all -inline -line {checkConnectivity break, net (\S+)} [read $channel]]
  close $channel
  set broken [lsort -unique [lmap {line name} $broken {set name}]]
  if {$attempt > 0 || [llength $broken] == 0} {
    error "eco: the routing session stopped ($message), [llength $broken] broken nets named, attempt $attempt"
  }
  puts "eco: the router found [llength $broken] nets broken ([join $broken {, }]); routing them again"
  set extra [file rootname $shift_db]_broken_nets.txt
  set channel [open $extra w]
  puts $channel [join $broken \n]
  close $channel
  lappend net_lists $extra
}

# Time the result as sign-off does, one mode and corner a session
set spef $::env(BUILD_DIR)/eco/8_eco
session flow/eco_extract.tcl [list EXTRACT_INPUT=$::env(OUTPUT) EXTRACT_OUTPUT=$spef]
foreach mode {func shift} {
  foreach corner {slow fast} {
    session flow/eco_timing.tcl [list MODE=$mode CORNER=$corner ECO_INPUT=$::env(OUTPUT) ECO_SPEF=$spef]
  }
}
puts "eco: stage took [expr {[clock seconds] - $started}] s"

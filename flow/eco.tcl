# ECO on the routed gwadar_chip: room and diodes for the antenna misses
# The decap cells fill the rows ahead of detailed routing, so the antenna
# repair after it found no room for its diodes (DPL-0036, run r11). This
# stage takes out the decaps next to every gate of each net that breaks an
# antenna rule, lets the repair put its diodes there, and routes again.
read_db $::env(BUILD_DIR)/8_droute.odb
source flow/libraries.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(DROUTE_THREADS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Read the nets that break a rule from the checker's own report
proc antenna_nets {report} {
  check_antennas -report_file $report
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $channel
  return $nets
}

set report $::env(BUILD_DIR)/reports/8_eco_antennas_before.rpt
set nets [antenna_nets $report]
puts "eco: [llength $nets] nets break the antenna rules after detailed routing"

# Free the decap sites within a window round each gate of those nets
set reach [expr {round($::env(ECO_DECAP_REACH_UM) * $dbu)}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $reach}] [expr {[$box yMin] / $reach}]" $inst
  }
}
set removed 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of the antenna report is not in the database"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set bin_x [expr {([$box xMin] + [$box xMax]) / 2 / $reach}]
    set bin_y [expr {([$box yMin] + [$box yMax]) / 2 / $reach}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
        if {[dict exists $bins $key]} {
          foreach inst [dict get $bins $key] {
            odb::dbInst_destroy $inst
            incr removed
          }
          dict unset bins $key
        }
      }
    }
  }
}
puts "eco: $removed decap cells removed"

# Legalize what the routing stage's stopped repair left off its rows (two
# diodes in run r11); every legal cell stays where it is
detailed_placement
global_connect

# Repair and route again, up to three rounds
for {set round 0} {$round < 3 && [llength $nets] > 0} {incr round} {
  repair_antennas
  global_connect
  detailed_route -output_drc $::env(BUILD_DIR)/reports/8_eco_drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  set nets [antenna_nets $::env(BUILD_DIR)/reports/8_eco_antennas.rpt]
  puts "eco: round $round leaves [llength $nets] nets that break the antenna rules"
}
report_design_area
write_db $::env(OUTPUT)
check_placement -verbose

# Removal of the diodes that the routing stage's stopped repair left
# When that repair stops on DPL-0036 (no site for a diode), its diodes stay
# connected where it put them, overlapping or off the rows, and unrouted:
# run r22's routing stage left 348 nets so. Left free in the antenna
# session's legalization, 450 such diodes moved beside other cells' pins,
# and the router stopped twice on a register's pin without an access point
# beside one of them (DRT-1231). The diodes of the nets that still break a
# rule are removed here; the antenna session routes those nets again and gives
# them diodes in the sites that it clears. The global-route stage's diodes
# at the memories' pins stay.
read_db $::env(ECO_INPUT)
source flow/libraries.tcl
source flow/eco_common.tcl
set block [ord::get_db_block]

set nets [antenna_nets $::env(BUILD_DIR)/reports/8_eco_antennas_routed.rpt]
set failed_nets [dict create]
foreach name $nets {
  dict set failed_nets $name 1
}
set removed 0
set rerouted {}
foreach inst [$block getInsts] {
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
    incr removed
  }
}
# The repair names its diodes ANTENNA_ and a number, and with some of the
# routing stage's removed it stopped on a segmentation fault in
# dbInst::getBBox (run r22), as a new name met one still in use. The routing
# stage's remaining diodes take names of their own.
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
    if {![$inst rename "route_diode_$number"]} {
      error "eco: diode [$inst getName] could not be renamed"
    }
    incr renamed
  }
}
puts "eco: $renamed diodes of the routing stage renamed route_diode_N"
set rerouted [lsort -unique $rerouted]
puts "eco: [llength $nets] nets break the antenna rules after detailed routing; $removed diodes removed from [llength $rerouted] of them"
set channel [open $::env(ECO_REROUTE) w]
puts $channel [join $rerouted \n]
close $channel
write_db $::env(ECO_OUTPUT)

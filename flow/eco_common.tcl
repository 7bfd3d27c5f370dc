# Shared steps of the ECO stage

# Remove the decaps in a window of three by three bins of the given reach
# round each point, so that new cells and diodes find free sites there
proc free_decaps {block points reach_um} {
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend bins "[expr {[$box xMin] / $reach}] [expr {[$box yMin] / $reach}]" $inst
    }
  }
  set removed 0
  foreach point $points {
    lassign $point x y
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$x / $reach + $dx}] [expr {$y / $reach + $dy}]"
        if {[dict exists $bins $key]} {
          foreach decap [dict get $bins $key] {
            odb::dbInst_destroy $decap
            incr removed
          }
          dict unset bins $key
        }
      }
    }
  }
  return $removed
}

# Return the centre of every input pin's cell on the named nets
proc gate_points {block names} {
  set points {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of the antenna report is not in the database"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $points
}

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

# Repair antennas with every placed cell locked
# The repair legalizes its diodes, and on run r17's database that moved two
# routed buffers off their wires, so that the next detailed route stopped on
# DRT-0206 (pin not visited). With the cells locked, the diodes go into the
# sites that free_decaps emptied.
proc locked_repair_antennas {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {repair_antennas} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "eco: antenna repair stopped: $message"
  }
  check_placement -verbose
}

# Destroy the wires of the nets named in the file ECO_BROKEN, if any, and
# give them new global routes, so that detailed routing routes them afresh
proc unroute_broken_nets {block} {
  if {![info exists ::env(ECO_BROKEN)] || $::env(ECO_BROKEN) eq ""} {
    return 0
  }
  set channel [open $::env(ECO_BROKEN)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      error "eco: broken net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    incr count
  }
  global_route -end_incremental -allow_congestion
  puts "eco: $count broken nets unrouted and routed globally again"
  return $count
}

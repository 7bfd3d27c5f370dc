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

# The point of a row nearest to (x, y), in database units, with its distance
proc nearest_row_point {rows x y} {
  set best_distance inf
  set best {}
  foreach box $rows {
    set px [expr {min(max($x, [lindex $box 0]), [lindex $box 2])}]
    set py [expr {min(max($y, [lindex $box 1]), [lindex $box 3])}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return [list $best_distance {*}$best]
}

# Take each of the given cells that stands where no row is, to the row point
# nearest to one of the pins that it serves
# The resizer puts a buffer on the straight line between the pins that it
# splits, and that line can run through a memory or the PHY keep-out, where
# the rows are cut. Legalization then takes the buffer to the nearest free
# site, which can lie on the memory's far side: on run r20 a buffer of
# sram_dout[15] of link buffer 3 went 250 um north of the memory whose pin on
# its south edge it drives, and its route over the memory on Metal5 left 21
# shorts; hold buffers beside the PHY went up to 455 um away. Each such cell
# goes to the row point next to the pin of its nets that is nearest to it,
# and legalization starts from there.
proc pull_into_rows {block cells} {
  set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]
  }]
  set dbu [$block getDbUnitsPerMicron]
  set pulled 0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[lindex [nearest_row_point $rows $x $y] 0] == 0} {
      continue
    }
    set best_distance inf
    set target {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set pin_box [[$other getInst] getBBox]
        lassign [$other getAvgXY] found px py
        if {!$found} {
          set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
          set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set target [lrange [nearest_row_point $rows $px $py] 1 2]
        }
      }
    }
    if {$target eq ""} {
      continue
    }
    lassign $target tx ty
    $inst setLocation [expr {$tx - ([$box xMax] - [$box xMin]) / 2}] [expr {$ty - ([$box yMax] - [$box yMin]) / 2}]
    puts [format "eco: %s taken from (%.1f, %.1f) to (%.1f, %.1f) um, beside the pin nearest to it" \
      [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}]]
    incr pulled
  }
  return $pulled
}

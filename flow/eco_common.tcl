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

# The input pins that break a rule, as "instance/pin" names, from the
# checker's report: a pin's block runs from its "Pin:" line to the next pin
# or net
proc antenna_pins {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pins {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^Net: } $line]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$pin eq ""} {
        error "eco: a violation outside any pin's block in $report"
      }
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Put a diode beside each named input pin, on the pin's net, and legalize
# the diodes alone with every other placed cell locked, into the sites that
# free_decaps emptied. Returns the number of diodes.
proc pin_diodes {block pins} {
  set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
  if {$master eq "NULL"} {
    error "eco: no cell $::env(DIODE_CELL)"
  }
  set diodes {}
  foreach pin $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
      error "eco: antenna pin $pin has no instance part"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: antenna pin $pin: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: antenna pin $pin is not on a net"
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $master [fresh_name $block eco_pin_diode]]
    [$diode findITerm A] connect [$iterm getNet]
    # A diode outside the pin's region would be kept out of it by the
    # legalizer: in run r45 the diode of the SPI clock mux's select landed
    # 100 um away, joined above Metal3, and left the ratio as it was
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst $diode
    }
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    lappend diodes [list $diode $box]
  }
  if {[llength $diodes] == 0} {
    return 0
  }
  set new [lmap item $diodes {lindex $item 0}]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "eco: legalizing the pin diodes stopped: $message"
  }
  check_placement -verbose
  set dbu [$block getDbUnitsPerMicron]
  foreach item $diodes {
    lassign $item diode box
    lassign [$diode getLocation] x y
    puts [format "eco: diode %s %.1f um from its pin" [$diode getName] \
      [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]]
  }
  return [llength $diodes]
}

# Write the nets that still break an antenna rule, one a line, for the
# next antenna round (an empty file when none is left)
proc write_antenna_list {file nets} {
  set channel [open $file w]
  foreach name $nets {
    puts $channel $name
  }
  close $channel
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
proc unroute_broken_nets {block {names {}} {with_file 1}} {
  if {$with_file && [info exists ::env(ECO_BROKEN)] && $::env(ECO_BROKEN) ne ""} {
    set channel [open $::env(ECO_BROKEN)]
    lappend names {*}[split [string trim [read $channel]] \n]
    close $channel
  }
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    return 0
  }
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" && [regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      # A pin that the router named: its instance, with the escapes of the
      # router's line or without
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set plain [string map {\\ ""} $inst_name]
        foreach candidate [$block getInsts] {
          if {[string map {\\ ""} [$candidate getName]] eq $plain} {
            set inst $candidate
            break
          }
        }
      }
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
      }
    }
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
  # A full global route, since the incremental one in a fresh session gave
  # new nets no guides (run r22's timing round)
  global_route -allow_congestion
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

# Driver pins of the nets with a pin over its capacitance or slew limit,
# apart from the pads' board side, as "pin_name check" pairs
proc limit_violations {} {
  set found {}
  foreach check {capacitance slew} {
    sta::redirect_string_begin
    report_check_types -max_$check -violators -no_line_splits
    set text [sta::redirect_string_end]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
      if {![string match u_pad_*/pad $pin]} {
        lappend found [list $pin $check]
      }
    }
  }
  return $found
}

# Nets over the fanout limit only with their antenna diodes counted, and
# with no pin over a capacitance or slew limit
proc diode_fanout_nets {block diode_master limit} {
  set violating {}
  foreach pair [limit_violations] {
    lappend violating [lindex $pair 0]
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    set diodes 0
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq $diode_master} {
        incr diodes
      }
    }
    if {$loads <= $limit || $loads - $diodes > $limit} {
      continue
    }
    set clean 1
    foreach pin $pins {
      if {[lsearch -exact $violating $pin] >= 0} {
        set clean 0
      }
    }
    if {$clean} {
      lappend found $net
    }
  }
  return $found
}

# A name for a new cell or net that no cell or net of the block has yet, so
# that a later round's names do not meet an earlier round's
proc fresh_name {block stem} {
  set name $stem
  set k 1
  while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    set name "${stem}_r[incr k]"
  }
  return $name
}

# The routed wire of a net as a graph: its nodes are the end points of the
# wire's segments and vias, an edge joins the two ends of a segment (a via
# joins two layers at one point), and a point that lies inside another
# segment splits it. Returns a dict of node -> {neighbour length ...}.
proc route_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    set point [odb::dbWirePath_point_get $path]
    set last [list [$point x] [$point y]]
    while {[$itr getNextShape $shape]} {
      set point [odb::dbWirePathShape_point_get $shape]
      set next [list [$point x] [$point y]]
      lappend segments [list {*}$last {*}$next]
      set last $next
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $shape
  set points [dict create]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    dict set points "$x0 $y0" 1
    dict set points "$x1 $y1" 1
  }
  set graph [dict create]
  foreach point [dict keys $points] {
    dict set graph $point {}
  }
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    # The points on the segment, in order along it
    set on {}
    dict for {point _} $points {
      lassign $point x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)
          && ($x0 == $x1 || $y0 == $y1)} {
        lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $point]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr {$i - 1}]] d0 a
      lassign [lindex $on $i] d1 b
      if {$a ne $b} {
        dict lappend graph $a $b [expr {$d1 - $d0}]
        dict lappend graph $b $a [expr {$d1 - $d0}]
      }
    }
  }
  return $graph
}

# The node of a route graph nearest to a point
proc route_node {graph x y} {
  set best ""
  set best_distance 0
  foreach point [dict keys $graph] {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Distances and parents along the route from a node (Dijkstra)
proc route_tree {graph source} {
  set distance [dict create $source 0]
  set parent [dict create $source ""]
  set open [list $source]
  set done [dict create]
  while {[llength $open]} {
    set best_index 0
    for {set i 1} {$i < [llength $open]} {incr i} {
      if {[dict get $distance [lindex $open $i]] < [dict get $distance [lindex $open $best_index]]} {
        set best_index $i
      }
    }
    set node [lindex $open $best_index]
    set open [lreplace $open $best_index $best_index]
    dict set done $node 1
    foreach {next length} [dict get $graph $node] {
      if {[dict exists $done $next]} {
        continue
      }
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set parent $next $node
      }
    }
  }
  return [list $distance $parent]
}

# Split a long routed net with buffers along its route
# A net whose route detours round a memory column is several times its
# pins' distance: on run r22's routing stage a two-pin net 265 um from end to
# end was routed over 2,811 um, and the registers u_core.drain_rd_addr[0]
# and [2] drove 2,092 and 2,135 um to reach a gate 900 um away, 509 to
# 537 fF against 300 fF at the slow corner. Sizing the driver up leaves that
# load on its pin, and a buffer on the straight line between the pins stands
# where the route does not pass, so buffers are placed on the route itself:
# as many as make pieces of at most ECO_SPLIT_UM of route, at even steps on
# the route from the driver to its farthest load. Each load goes to the last
# buffer before the point where its branch leaves that path. Returns the
# number of buffers, 0 where the route is shorter than ECO_SPLIT_UM.
proc split_route {block net driver buffer_master rows prefix} {
  set dbu [$block getDbUnitsPerMicron]
  # Clock nets belong to the clock trees
  if {[$net getSigType] eq "CLOCK" || [regexp {^(clock_|clkbuf_)} [[$driver getInst] getName]]} {
    return 0
  }
  # A port's net stays whole
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set graph [route_graph $net]
  if {[dict size $graph] < 2} {
    return 0
  }
  set total 0
  dict for {node edges} $graph {
    foreach {next length} $edges {
      set total [expr {$total + $length}]
    }
  }
  set total [expr {$total / 2}]
  set piece [expr {$::env(ECO_SPLIT_UM) * $dbu}]
  if {$total <= $piece} {
    return 0
  }
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    return 0
  }
  set source [route_node $graph $x $y]
  lassign [route_tree $graph $source] distance parent
  # Each load's node on the route, and the farthest load
  set loads {}
  set far ""
  foreach load [$net getITerms] {
    if {$load eq $driver || ![$load isInputSignal]} {
      continue
    }
    lassign [$load getAvgXY] found x y
    if {!$found} {
      return 0
    }
    set node [route_node $graph $x $y]
    if {![dict exists $distance $node]} {
      return 0
    }
    lappend loads [list $load $node]
    if {$far eq "" || [dict get $distance $node] > [dict get $distance $far]} {
      set far $node
    }
  }
  if {$far eq ""} {
    return 0
  }
  set reach [dict get $distance $far]
  set count [expr {int(ceil(double($reach) / $piece)) - 1}]
  if {$count < 1} {
    return 0
  }
  # The path from the driver to the farthest load
  set trunk [dict create]
  for {set node $far} {$node ne ""} {set node [dict get $parent $node]} {
    dict set trunk $node [dict get $distance $node]
  }
  # Points at even steps on that path
  set steps {}
  for {set k 1} {$k <= $count} {incr k} {
    set at [expr {double($reach) * $k / ($count + 1)}]
    for {set node $far} {[dict get $parent $node] ne ""} {set node [dict get $parent $node]} {
      set up [dict get $parent $node]
      set d0 [dict get $distance $up]
      set d1 [dict get $distance $node]
      if {$at >= $d0 && $at <= $d1} {
        lassign $up ux uy
        lassign $node nx ny
        set f [expr {$d1 > $d0 ? ($at - $d0) / ($d1 - $d0) : 0.0}]
        lappend steps [list $at [expr {round($ux + $f * ($nx - $ux))}] [expr {round($uy + $f * ($ny - $uy))}]]
        break
      }
    }
  }
  # The buffers, chained from the driver. The driver gets a new net, and the
  # old one goes with its wire, so that the session estimates the pieces over
  # their placement instead of keeping the old net's extracted load.
  set net_name [$net getName]
  set first [odb::dbNet_create $block [fresh_name $block "${prefix}_0_net"]]
  $driver disconnect
  $driver connect $first
  set nets [list $first]
  set positions [list 0]
  set feed $first
  foreach step $steps {
    lassign $step at sx sy
    lassign [lrange [nearest_row_point $rows $sx $sy] 1 2] x y
    set name [fresh_name $block "${prefix}_[llength $nets]"]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block [fresh_name $block "${name}_net"]]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $out
    lappend nets $out
    lappend positions $at
    set feed $out
  }
  # Each load to the last buffer before its branch leaves the path
  foreach item $loads {
    lassign $item load node
    while {![dict exists $trunk $node]} {
      set node [dict get $parent $node]
    }
    set branch [dict get $trunk $node]
    set index 0
    for {set i 0} {$i < [llength $positions]} {incr i} {
      if {[lindex $positions $i] <= $branch} {
        set index $i
      }
    }
    $load disconnect
    $load connect [lindex $nets $index]
  }
  odb::dbNet_destroy $net
  puts [format "eco: %s split by %d buffers on its route of %.0f um (%.0f um to its farthest load)" \
    $net_name $count [expr {double($total) / $dbu}] [expr {double($reach) / $dbu}]]
  return $count
}

# Mend the capacitance and slew limits that the extraction still shows
# repair_design buffers a net on its own estimate of the wire, and leaves a
# net whose extracted load is over a limit while its estimate is not: on run
# r20's database, after two rounds, 47 pins over their capacitance limit and
# 33 over their slew limit, at registers' Q pins with 300 fF on two to four
# loads, at memory outputs, at the test_mode pad's 23 loads and at tie cells
# on memories' unused pins. Each driver of such a net is sized up within its
# family; a memory output or a cell without a larger size gets a buffer
# beside its pin; a tie cell's load over its limit gets a tie cell of its own
# beside it. The test_mode pad's net stays to repair_design with the case
# analysis lifted, since it leaves constant nets alone.
proc mend_limits {block buffer_name} {
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]
  }]
  set sized 0
  set buffered 0
  set tied 0
  set splits 0
  set split_buffers 0
  set done [dict create]
  set unloaded [dict create]
  foreach item [limit_violations] {
    lassign $item pin_name check
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isPad]} {
      continue
    }
    # Release a held net that this mend changes. The hold is only for nets
    # clean of every limit, and in run r33 repair_design left a pin of one
    # over its limit; resizing its driver then stopped on ODB-0372.
    foreach touched [concat [list $net] [lmap other [$inst getITerms] {$other getNet}]] {
      if {$touched ne "NULL" && [$touched isDoNotTouch]} {
        $touched setDoNotTouch 0
        puts "eco: [$touched getName] released from the hold, $pin_name over its $check limit"
      }
    }
    # A tie cell: a tie of the same kind beside the load over its limit
    if {[regexp {^sg13g2_tie(hi|lo)$} $master_name]} {
      if {[$iterm isOutputSignal] || [dict exists $done $pin_name]} {
        continue
      }
      dict set done $pin_name 1
      set box [[$iterm getInst] getBBox]
      lassign [lrange [nearest_row_point $rows [$box xMin] [$box yMin]] 1 2] x y
      set tie [odb::dbInst_create $block $master "eco_tie_[dict size $done]_[$inst getName]"]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block "eco_tie_net_[dict size $done]_[$inst getName]"]
      foreach output [$tie getITerms] {
        if {[$output isOutputSignal]} {
          $output connect $tie_net
        }
      }
      $iterm disconnect
      $iterm connect $tie_net
      incr tied
      # A tie left with no load is removed after the loop, with its net and
      # wires: routed again as a net of one pin, it had no global route to
      # reach its pin, and the router stopped on DRT-0222 (run r22)
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        dict set unloaded [$inst getName] [list $inst $net]
      }
      continue
    }
    # A memory's outputs are mended one by one, a cell's once
    set key [expr {[$master isBlock] ? "[$inst getName]/[[$driver getMTerm] getName]" : [$inst getName]}]
    if {[dict exists $done $key]} {
      continue
    }
    dict set done $key 1
    # A long route over its capacitance limit: buffers on it
    set count 0
    if {$check eq "capacitance"} {
      set count [split_route $block $net $driver $buffer_master $rows "eco_split_[incr splits]"]
    }
    if {$count > 0} {
      incr split_buffers $count
      continue
    }
    # A standard cell with a larger size of its own kind
    if {![$master isBlock] && [regexp {^(.*_)(\d+)$} $master_name -> family size]} {
      set larger ""
      foreach candidate [lsort -integer [lmap lib_cell [get_lib_cells */${family}*] {
          set name [get_name $lib_cell]
          if {![regexp "^[string map {[ \\[ ] \\]} $family](\\d+)\$" $name -> candidate_size]} continue
          set candidate_size}]] {
        if {$candidate > $size} {
          set larger ${family}$candidate
          break
        }
      }
      if {$larger ne ""} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
        incr sized
        continue
      }
    }
    # A memory output or a cell without a larger size: a buffer beside it
    set box [$inst getBBox]
    lassign [$driver getAvgXY] found px py
    if {!$found} {
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [lrange [nearest_row_point $rows $px $py] 1 2] x y
    # insert_buffer stopped with a segmentation fault here, so the buffer is
    # put in by hand: the net's loads move to the buffer's output
    incr buffered
    set buffer [odb::dbInst_create $block $buffer_master [fresh_name $block "eco_limit_buffer_${buffered}"]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered_net [odb::dbNet_create $block [fresh_name $block "eco_limit_net_${buffered}"]]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        $load disconnect
        $load connect $buffered_net
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered_net
  }
  dict for {name item} $unloaded {
    lassign $item inst net
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }
  puts "eco: limits mended on the extraction: $sized drivers sized up, $buffered buffered, $split_buffers buffers on long routes, $tied loads given tie cells of their own, [dict size $unloaded] tie cells left without a load removed"
}

# Return the signal nets of two or more pins that have no wire
# Run r22's first timing round left 1,091 of the nets that it had listed
# for routing without wires while the router reported no violation: the
# incremental global route in the routing session printed nothing, the
# nets that the repair had made had no guides, and the router passed them
# over. The sign-off command found them open. A session that routes
# stops on any such net.
proc unwired_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} {
      continue
    }
    lappend names [$net getName]
  }
  return $names
}
proc check_wired {block session} {
  set names [unwired_nets $block]
  puts "eco: [llength $names] signal nets without wires after the $session"
  if {[llength $names] > 0} {
    error "eco: the $session leaves [llength $names] signal nets without wires, first [lrange $names 0 4]"
  }
}

# Buffers on a violating path that stand along a detour
# For each run of buffers between two other cells on one of the worst
# violating setup paths, compare the distance through the buffers with the
# distance between the two cells; a run that goes ratio times as far, and
# excess_um further, is listed for removal. Run r26's ECO left one miss
# (u_core.spi_rdata[31], -1.431 ns) on a path whose wire buffers from the
# global route stage's repair stood along a detour round the bank columns:
# 2,523 um through four buffers between cells 506 um apart, which
# repair_timing only sized.
proc detour_buffers {block ratio excess_um path_count} {
  set dbu [$block getDbUnitsPerMicron]
  set found [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count $path_count \
    -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
      if {[llength $cells] && [lindex $cells end] eq $inst} {
        continue
      }
      lappend cells $inst
    }
    set run {}
    set start ""
    foreach inst $cells {
      set master [$inst getMaster]
      set buffer [regexp {^sg13g2_buf_[0-9]+$} [$master getName]]
      if {$buffer && $start ne "" && ![$inst isDoNotTouch]} {
        lappend run $inst
        continue
      }
      if {[llength $run] && $start ne ""} {
        set through 0
        set previous [$start getLocation]
        foreach step [concat $run [list $inst]] {
          set here [$step getLocation]
          set through [expr {$through + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
          set previous $here
        }
        lassign [$start getLocation] x1 y1
        lassign [$inst getLocation] x2 y2
        set direct [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$through > $ratio * $direct && ($through - $direct) > $excess_um * $dbu} {
          foreach buffer $run {
            dict set found [$buffer getName] [format "%s to %s: %.0f um through %d buffers for %.0f um" \
              [$start getName] [$inst getName] [expr {double($through) / $dbu}] [llength $run] [expr {double($direct) / $dbu}]]
          }
        }
      }
      set run {}
      set start $inst
    }
  }
  return $found
}

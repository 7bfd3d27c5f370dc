# Core clock trunk

# The banks and link buffers block Metal1 to Metal4, and their supply straps
# crowd Metal5 over them, so a clock wire between two points on either side
# of a macro is routed round it. The tree builder takes every wire as a
# straight line, and run r11 measured clock nets of 3 to 4 mm for 1 mm
# between their pins. The top of the core clock's tree is therefore built
# here. The core is cut along every macro's halo into rectangles that hold no
# macro, each rectangle's registers hang on a tap buffer inside it, and a
# trunk from the pad reaches each tap through the rectangles, with a
# repeater every segment and wherever the path turns back. The tree builder
# works only below the taps, where every straight wire stays inside one
# rectangle.

proc trunk_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc trunk_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Put a buffer at a point, nudged out of any halo by the caller's choice
proc trunk_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc trunk_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_distance {a b} {
  lassign [trunk_centre $a] ax ay
  lassign [trunk_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Cut the core into rectangles free of macros and their halos: slice it at
# every halo edge, join free cells along each row, and stack runs of equal
# width
proc free_rectangles {block halo} {
  set core [$block getCoreArea]
  set boxes {}
  set xs [list [$core xMin] [$core xMax]]
  set ys [list [$core yMin] [$core yMax]]
  foreach macro [macro_boxes $block] {
    lassign $macro name x1 y1 x2 y2
    set box [list [expr {max($x1 - $halo, [$core xMin])}] [expr {max($y1 - $halo, [$core yMin])}] \
      [expr {min($x2 + $halo, [$core xMax])}] [expr {min($y2 + $halo, [$core yMax])}]]
    lappend boxes $box
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open [dict create]
  set rectangles {}
  for {set j 0} {$j + 1 < [llength $ys]} {incr j} {
    set y1 [lindex $ys $j]
    set y2 [lindex $ys [expr {$j + 1}]]
    set runs {}
    set run_start ""
    for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
      set x1 [lindex $xs $i]
      set x2 [lindex $xs [expr {$i + 1}]]
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      set free 1
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
          set free 0
          break
        }
      }
      if {$free && $run_start eq ""} {
        set run_start $x1
      } elseif {!$free && $run_start ne ""} {
        lappend runs [list $run_start $x1]
        set run_start ""
      }
    }
    if {$run_start ne ""} {
      lappend runs [list $run_start [lindex $xs end]]
    }
    set next [dict create]
    foreach run $runs {
      if {[dict exists $open $run]} {
        dict set next $run [dict get $open $run]
        dict unset open $run
      } else {
        dict set next $run $y1
      }
    }
    dict for {run start} $open {
      lappend rectangles [list [lindex $run 0] $start [lindex $run 1] $y1]
    }
    set open $next
  }
  dict for {run start} $open {
    lappend rectangles [list [lindex $run 0] $start [lindex $run 1] [lindex $ys end]]
  }
  return $rectangles
}

proc rectangle_distance {rectangle x y} {
  lassign $rectangle x1 y1 x2 y2
  return [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
}

# Midpoints of the edges that two rectangles share, by rectangle pair
proc rectangle_portals {rectangles} {
  set portals [dict create]
  set count [llength $rectangles]
  for {set a 0} {$a < $count} {incr a} {
    lassign [lindex $rectangles $a] ax1 ay1 ax2 ay2
    for {set b 0} {$b < $count} {incr b} {
      if {$a == $b} {
        continue
      }
      lassign [lindex $rectangles $b] bx1 by1 bx2 by2
      set low_x [expr {max($ax1, $bx1)}]
      set high_x [expr {min($ax2, $bx2)}]
      set low_y [expr {max($ay1, $by1)}]
      set high_y [expr {min($ay2, $by2)}]
      if {($ay2 == $by1 || $ay1 == $by2) && $high_x > $low_x} {
        dict set portals "$a $b" [list [expr {($low_x + $high_x) / 2}] [expr {$ay2 == $by1 ? $ay2 : $ay1}]]
      } elseif {($ax2 == $bx1 || $ax1 == $bx2) && $high_y > $low_y} {
        dict set portals "$a $b" [list [expr {$ax2 == $bx1 ? $ax2 : $ax1}] [expr {($low_y + $high_y) / 2}]]
      }
    }
  }
  return $portals
}

# Shortest paths through the rectangles from a point, entering each
# rectangle at a portal
proc rectangle_paths {rectangles portals weights start_rectangle start_x start_y} {
  set distance [dict create $start_rectangle 0]
  set entry [dict create $start_rectangle [list $start_x $start_y]]
  set previous [dict create]
  set done [dict create]
  while {1} {
    set best ""
    dict for {node value} $distance {
      if {![dict exists $done $node] && ($best eq "" || $value < [dict get $distance $best])} {
        set best $node
      }
    }
    if {$best eq ""} {
      break
    }
    dict set done $best 1
    lassign [dict get $entry $best] x y
    dict for {pair point} $portals {
      lassign $pair from to
      if {$from != $best || [dict exists $done $to]} {
        continue
      }
      lassign $point px py
      set through [expr {[dict get $distance $best] + [lindex $weights $best] * (abs($px - $x) + abs($py - $y))}]
      if {![dict exists $distance $to] || $through < [dict get $distance $to]} {
        dict set distance $to $through
        dict set entry $to $point
        dict set previous $to $best
      }
    }
  }
  return [list $entry $previous]
}

# Build the trunk of the clock whose pad drives root_net. Returns the tap
# nets on which the tree builder is to work.
proc build_clock_trunk {block root_net buffer_name halo_um segment_um} {
  set halo [trunk_dbu $halo_um]
  set segment [trunk_dbu $segment_um]
  set master [[ord::get_db] findMaster $buffer_name]
  set rectangles [free_rectangles $block $halo]
  puts "trunk: [llength $rectangles] rectangles free of macros and halos"

  # Sort the root net's sinks into rectangles, a macro's pin into the
  # nearest one
  set members [dict create]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set home 0
    set nearest ""
    set index 0
    foreach rectangle $rectangles {
      set gap [rectangle_distance $rectangle $x $y]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
        set home $index
      }
      incr index
    }
    dict lappend members $home $iterm
  }

  # Root buffer at the core's edge beside the pad
  set pad_iterm ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pad_iterm $iterm
    }
  }
  set core [$block getCoreArea]
  set pad_box [$pad_iterm getBBox]
  set root_x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin] + [$master getWidth]),
    [$core xMax] - [$master getWidth])}]
  set root_y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set root [trunk_buffer $block $master "clock_trunk_root" $root_x $root_y]
  [$root findITerm A] connect $root_net
  set root_rectangle 0
  set nearest ""
  set index 0
  foreach rectangle $rectangles {
    set gap [rectangle_distance $rectangle $root_x $root_y]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
      set root_rectangle $index
    }
    incr index
  }
  # Keep the trunk out of the link regions and the narrow strips where
  # another way exists. The link receivers fill their channel's tracks, and
  # run r16's trunk wires there and in the strip east of the banks were
  # routed at 3.5 and 4.4 times their length.
  set weights {}
  foreach rectangle $rectangles {
    lassign $rectangle x1 y1 x2 y2
    set weight 1
    if {min($x2 - $x1, $y2 - $y1) < 2 * $halo} {
      set weight $::env(TRUNK_NARROW_WEIGHT)
    }
    set centre_x [expr {($x1 + $x2) / 2}]
    set centre_y [expr {($y1 + $y2) / 2}]
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$centre_x >= [$box xMin] && $centre_x <= [$box xMax] && $centre_y >= [$box yMin] && $centre_y <= [$box yMax]} {
          set weight $::env(TRUNK_REGION_WEIGHT)
        }
      }
    }
    lappend weights $weight
  }
  set portals [rectangle_portals $rectangles]
  lassign [rectangle_paths $rectangles $portals $weights $root_rectangle $root_x $root_y] entry previous

  # Tap at each rectangle's sinks' centroid, led from the root along its path
  set repeaters [dict create]
  set taps {}
  foreach home [lsort -integer [dict keys $members]] {
    set iterms [dict get $members $home]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign [lindex $rectangles $home] x1 y1 x2 y2
    set tap_x [expr {min(max($sum_x / [llength $iterms], $x1), $x2)}]
    set tap_y [expr {min(max($sum_y / [llength $iterms], $y1), $y2 - [$master getHeight])}]
    set tap [trunk_buffer $block $master "clock_tap_$home" $tap_x $tap_y]
    set tap_net [[$tap findITerm X] getNet]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tap_net
    }
    if {![dict exists $entry $home]} {
      error "trunk: rectangle $home has sinks but no path from the root"
    }
    set points [list [list $tap_x $tap_y]]
    set node $home
    while {$node != $root_rectangle} {
      set points [linsert $points 0 [dict get $entry $node]]
      set node [dict get $previous $node]
    }
    set points [linsert $points 0 [list $root_x $root_y]]

    # Walk the path, with a repeater a segment after the last and before the
    # path turns back on itself
    set driver $root
    lassign [lindex $points 0] x y
    set run 0
    set direction_x 0
    set direction_y 0
    foreach point [lrange $points 1 end] {
      lassign $point next_x next_y
      set step_x [expr {$next_x > $x ? 1 : ($next_x < $x ? -1 : 0)}]
      set step_y [expr {$next_y > $y ? 1 : ($next_y < $y ? -1 : 0)}]
      if {($step_x != 0 && $direction_x != 0 && $step_x != $direction_x)
          || ($step_y != 0 && $direction_y != 0 && $step_y != $direction_y)} {
        set run $segment
      }
      set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
      set travelled 0
      while {$run + ($length - $travelled) >= $segment && $length > 0} {
        set travelled [expr {$travelled + $segment - $run}]
        set fraction [expr {double($travelled) / $length}]
        set repeater_x [expr {round($x + ($next_x - $x) * $fraction)}]
        set repeater_y [expr {round($y + ($next_y - $y) * $fraction)}]
        set key "$repeater_x $repeater_y"
        if {![dict exists $repeaters $key]} {
          set repeater [trunk_buffer $block $master "clock_trunk_[dict size $repeaters]" \
            $repeater_x [expr {$repeater_y - [$master getHeight] / 2}]]
          [$repeater findITerm A] connect [[$driver findITerm X] getNet]
          dict set repeaters $key $repeater
        }
        set driver [dict get $repeaters $key]
        set run 0
        set direction_x 0
        set direction_y 0
      }
      set run [expr {$run + $length - $travelled}]
      if {$step_x != 0} {
        set direction_x $step_x
      }
      if {$step_y != 0} {
        set direction_y $step_y
      }
      set x $next_x
      set y $next_y
    }
    [$tap findITerm A] connect [[$driver findITerm X] getNet]
    puts [format "trunk: clock_tap_%d at (%.0f %.0f) um in (%.0f %.0f) - (%.0f %.0f), %d sinks, %d portals" \
      $home [trunk_um $tap_x] [trunk_um $tap_y] [trunk_um $x1] [trunk_um $y1] [trunk_um $x2] [trunk_um $y2] \
      [llength $iterms] [expr {[llength $points] - 2}]]
    lappend taps $tap
  }
  puts "trunk: [llength $taps] taps, [dict size $repeaters] repeaters, one every $segment_um um at most"

  set nets {}
  foreach tap $taps {
    lappend nets [[[$tap findITerm X] getNet] getName]
  }
  return $nets
}

# Mean rise arrival at the loaded corners' worst of the register and macro
# clock pins below a tap, through the tree's buffers
proc tap_latency {net clock_pins} {
  set sum 0.0
  set count 0
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $clock_pins $iterm]} {
        set pin [dict get $clock_pins $iterm]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path ne "NULL"} {
          set sum [expr {$sum + [$path arrival]}]
          incr count
        }
        continue
      }
      # Stop at a clock mux, which leads into another clock's tree
      if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend stack [$output getNet]
      }
    }
  }
  if {$count == 0} {
    return -1
  }
  return [expr {$sum / $count * 1e9}]
}

# Delay the early taps to the latest one by a chain of buffers ahead of
# each, placed on the tap, since the zones' trees are shallower than the
# open south's
proc balance_taps {block tap_names buffer_name rounds {prefix clock_delay}} {
  set master [[ord::get_db] findMaster $buffer_name]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    report_worst_slack -max
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
      dict set clock_pins [sta::sta_to_db_pin $pin] $pin
    }
    set latencies [dict create]
    foreach name $tap_names {
      dict set latencies $name [tap_latency [[[$block findInst $name] findITerm X] getNet] $clock_pins]
    }
    set latest [tcl::mathfunc::max {*}[dict values $latencies]]
    puts [format "trunk: round %d, latest tap %.3f ns" $round $latest]
    set changed 0
    dict for {name latency} $latencies {
      set tap [$block findInst $name]
      set short [expr {$latest - $latency}]
      puts [format "trunk:   %-20s %.3f ns, %.3f ns early" $name $latency $short]
      set count [expr {int(floor($short / $::env(TRUNK_BUFFER_DELAY_NS) + 0.5))}]
      for {set i 0} {$i < $count} {incr i} {
        lassign [trunk_centre $tap] x y
        set buffer [trunk_buffer $block $master "${prefix}_$added" $x $y]
        set input [$tap findITerm A]
        set feed [$input getNet]
        $input disconnect
        $input connect [[$buffer findITerm X] getNet]
        [$buffer findITerm A] connect $feed
        incr added
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $added
}

# The net that a clock port's input pad drives into the core
proc pad_clock_net {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "PAD_INPUT"} {
      return [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  error "trunk: no input pad on $port"
}

# Nets of a clock's tree, from the net that its pad drives through the
# tree's buffers
proc clock_tree_nets {root_net} {
  set nets [list $root_net]
  set stack [list $root_net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # Follow buffers and inverters only, since a clock mux leads into
      # another clock's tree
      set master_name [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} $master_name]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
          lappend stack [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Length of a rectilinear spanning tree over points, the shortest wire that
# joins them without Steiner points
proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set best [lrepeat $count 1e18]
  set joined [lrepeat $count 0]
  lset joined 0 1
  lassign [lindex $points 0] x0 y0
  for {set i 1} {$i < $count} {incr i} {
    lassign [lindex $points $i] x y
    lset best $i [expr {abs($x - $x0) + abs($y - $y0)}]
  }
  set total 0
  for {set step 1} {$step < $count} {incr step} {
    set next -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $joined $i] && ($next < 0 || [lindex $best $i] < [lindex $best $next])} {
        set next $i
      }
    }
    set total [expr {$total + [lindex $best $next]}]
    lset joined $next 1
    lassign [lindex $points $next] nx ny
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $joined $i]} {
        lassign [lindex $points $i] x y
        set distance [expr {abs($x - $nx) + abs($y - $ny)}]
        if {$distance < [lindex $best $i]} {
          lset best $i $distance
        }
      }
    }
  }
  return $total
}

# Compare each clock net's global route with its pins' bounding box, and
# with their spanning tree where a net has more than two pins: a leaf net's
# shortest tree is up to twice its box, so only a route longer than the
# ratio times the spanning tree, which is never shorter than the shortest
# tree, counts as a detour. Short nets read coarse on the router's grid, so
# a detour must also be at least the excess longer.
proc report_clock_detours {nets ratio excess_um} {
  if {![grt::have_routes]} {
    error "trunk: the database holds no global routes to measure"
  }
  set tech [[ord::get_db] getTech]
  set routing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing [$layer getNumber]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set detours 0
  set checked 0
  set worst 0.0
  foreach net $nets {
    set pins [$net getITerms]
    if {[llength $pins] < 2} {
      continue
    }
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach iterm $pins {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x1 [expr {min($x1, $x)}]
      set y1 [expr {min($y1, $y)}]
      set x2 [expr {max($x2, $x)}]
      set y2 [expr {max($y2, $y)}]
    }
    set box_um [expr {($x2 - $x1 + $y2 - $y1) / double($dbu)}]
    set points {}
    foreach iterm $pins {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set tree_um [expr {[spanning_length $points] / double($dbu)}]
    set lengths [grt::route_layer_lengths $net]
    set routed 0
    foreach number $routing {
      incr routed [lindex $lengths $number]
    }
    set routed_um [expr {$routed / double($dbu)}]
    if {$routed_um == 0} {
      error "trunk: clock net [$net getName] has no global route"
    }
    incr checked
    set worst [expr {max($worst, $routed_um / max($tree_um, 1.0))}]
    if {$routed_um > $ratio * $tree_um && $routed_um - $tree_um > $excess_um} {
      set driver "?"
      foreach iterm $pins {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
      puts [format "trunk: detour %-40s from %-28s routed %7.0f um, pins' box %7.0f um, spanning tree %7.0f um, %.1f times" \
        [$net getName] $driver $routed_um $box_um $tree_um [expr {$routed_um / max($tree_um, 1.0)}]]
      incr detours
    }
  }
  puts [format "trunk: %d of %d clock nets routed over %.1f times their pins' spanning tree, worst %.2f times" \
    $detours $checked $ratio $worst]
  return $detours
}

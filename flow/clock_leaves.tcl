# Split clock nets that the tree builder leaves too wide
# The tree builder places its buffers at the branch points of an H-tree over
# the bounding box of a clock's registers. The out_clk domain's 48
# registers stand beside their output pads round three sides of the die, so
# its level-4 buffers stood inside the core and drove up to five registers
# each over 0.5 to 1.4 mm of unbuffered wire (run r17: 1,057 ps of clock
# slew on 29 clock pins against 150 ps). Inside a small tap's rectangle, on
# the other hand, no branch needed a buffer, and the root buffer of the taps
# clock_tap_11 and clock_tap_21 drove 32 buffers against the kit's fanout
# limit of 8. Each such net is split here: its loads are cut into groups of
# at most the fanout limit and at most the reach across, by halving the
# widest group along its longer side, and each group gets a buffer at its
# centre, fed from the net's driver through a repeater at every segment on
# the way. Every load of a split net then passes one more buffer, so the
# net's loads stay balanced against each other; the taps are balanced
# against each other afterwards (balance_taps).

proc leaf_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_span {group} {
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $dx $dy]
}

# Halve each group along its longer side until every group has at most
# max_fanout loads and a half-perimeter within the reach
proc leaf_groups {items max_fanout reach} {
  set done {}
  set todo [list $items]
  while {[llength $todo]} {
    set group [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    lassign [leaf_span $group] dx dy
    if {[llength $group] <= $max_fanout && $dx + $dy <= $reach || [llength $group] == 1} {
      lappend done $group
      continue
    }
    set index [expr {$dx >= $dy ? 1 : 2}]
    set group [lsort -integer -index $index $group]
    set half [expr {[llength $group] / 2}]
    lappend todo [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
  }
  return $done
}

proc leaf_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# Split the wide and the over-loaded nets among the given clock nets; return
# the number of buffers added
proc split_clock_leaves {block nets max_fanout reach_um segment_um group_master repeater_master} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set segment [expr {round($segment_um * $dbu)}]
  set group_cell [[ord::get_db] findMaster $group_master]
  set repeater_cell [[ord::get_db] findMaster $repeater_master]
  set added 0
  set split 0
  foreach net $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2 || [llength [$net getBTerms]]} {
      continue
    }
    lassign [leaf_point $driver] driver_x driver_y
    set items {}
    set farthest 0
    foreach iterm $loads {
      lassign [leaf_point $iterm] x y
      lappend items [list $iterm $x $y]
      set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    # A net with a few loads within the reach stays; one or two far loads,
    # such as a memory's clock pin, are served well by a single long wire
    set wide [expr {[llength $loads] >= 3 && $farthest > $reach}]
    if {[llength $loads] <= $max_fanout && !$wide} {
      continue
    }
    incr split
    set groups [leaf_groups $items $max_fanout $reach]
    puts [format "clock_leaves: %s, %d loads up to %.0f um from %s, in %d groups" [$net getName] \
      [llength $loads] [expr {double($farthest) / $dbu}] [[$driver getInst] getName] [llength $groups]]
    foreach group $groups {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      set buffer [leaf_buffer $block $group_cell "clock_leaf_$added" $x $y]
      incr added
      set group_net [[$buffer findITerm X] getNet]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      # Repeaters from the group's buffer back towards the driver, along
      # the longer leg first, one a segment
      set feed_input [$buffer findITerm A]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set count [expr {int(ceil(double($distance) / $segment)) - 1}]
      for {set i 1} {$i <= $count} {incr i} {
        set travelled [expr {$distance * $i / double($count + 1)}]
        set leg_x [expr {abs($x - $driver_x)}]
        if {$travelled <= $leg_x} {
          set px [expr {round($x + ($driver_x > $x ? 1 : -1) * $travelled)}]
          set py $y
        } else {
          set px $driver_x
          set py [expr {round($y + ($driver_y > $y ? 1 : -1) * ($travelled - $leg_x))}]
        }
        set repeater [leaf_buffer $block $repeater_cell "clock_leaf_$added" $px $py]
        incr added
        $feed_input connect [[$repeater findITerm X] getNet]
        set feed_input [$repeater findITerm A]
      }
      $feed_input connect $net
    }
  }
  puts "clock_leaves: $split nets split, $added buffers added"
  return $added
}

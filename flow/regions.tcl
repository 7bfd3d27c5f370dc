# Link region membership

# Take the cells that landed in a link region without belonging to it,
# repair and tree buffers mostly, into its group, because legalization keeps
# any other cell out of a region. A cell in the macro halo beside a region
# joins it too, since the nearest rows there are the region's.
proc join_region_groups {block halo_um} {
  set reach [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  set halos {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend halos [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set region_box [lindex [$region getBoundaries] 0]
    set x1 [expr {[$region_box xMin] - $reach}]
    set y1 [expr {[$region_box yMin] - $reach}]
    set x2 [expr {[$region_box xMax] + $reach}]
    set y2 [expr {[$region_box yMax] + $reach}]
    set taken 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![string match CORE* [[$inst getMaster] getType]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} {
        continue
      }
      set inside [expr {$x >= [$region_box xMin] && $x < [$region_box xMax]
        && $y >= [$region_box yMin] && $y < [$region_box yMax]}]
      if {!$inside} {
        foreach halo $halos {
          lassign $halo hx1 hy1 hx2 hy2
          if {$x >= $hx1 && $x < $hx2 && $y >= $hy1 && $y < $hy2} {
            set inside 1
            break
          }
        }
      }
      if {$inside} {
        $group addInst $inst
        incr taken
      }
    }
    # Bring members that lie in a halo or the keep-out to the region's
    # nearest edge, since legalization searches for their rows from there
    set moved 0
    foreach inst [$group getInsts] {
      lassign [$inst getLocation] x y
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set new_x [expr {min(max($x, [$region_box xMin]), [$region_box xMax] - $width)}]
      set new_y [expr {min(max($y, [$region_box yMin]), [$region_box yMax] - $height)}]
      if {$new_x != $x || $new_y != $y} {
        $inst setLocation $new_x $new_y
        incr moved
      }
    }
    puts "regions: [$region getName] takes $taken more cells, moves $moved inside"
  }
}

# Take the tree builder's buffers to their loads before the regions take them
# A clock buffer that the tree builder puts inside a link region, or in a
# memory's halo beside one, joins the region's group and is legalized inside
# it, even when none of its loads is there. In run r25 the SPI clock's tree
# lost six leaf and branch buffers so to the link regions between the link
# buffers' memories, up to 356 um from their loads' centre and across link
# buffer 1's memory from them; the router took their nets round the memory
# (2,542 um for six loads 380 um apart) and the SPI shift register's clock
# pins reached 606.8 ps of slew at the typical corner. Such a buffer, with
# two loads or more and none of them in a region (by group or by place),
# goes to its loads' centre instead, where legalization finds it a row
# beside them. The repeaters of one load that the leaf split strings along
# a long net keep their places.
proc pull_clock_buffers_to_loads {block halo_um} {
  set reach [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  set halos {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend halos [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set regions {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|clock_leaf_)} [$inst getName]] || [$inst getGroup] ne "NULL"
        || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    # The same test as join_region_groups: in a region, or in a halo
    # within a halo's reach of one
    lassign [$inst getLocation] x y
    set in_halo 0
    foreach halo $halos {
      lassign $halo x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set in_halo 1
        break
      }
    }
    set taken 0
    foreach box $regions {
      lassign $box x1 y1 x2 y2
      set inside [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
      set near [expr {$x >= $x1 - $reach && $x < $x2 + $reach && $y >= $y1 - $reach && $y < $y2 + $reach}]
      if {$inside || ($near && $in_halo)} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [$load getInst]
          }
        }
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set in_region 0
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getLocation] lx ly
      foreach box $regions {
        lassign $box x1 y1 x2 y2
        if {[$load getGroup] ne "NULL" || ($lx >= $x1 && $lx < $x2 && $ly >= $y1 && $ly < $y2)} {
          incr in_region
          break
        }
      }
      incr sum_x $lx
      incr sum_y $ly
    }
    if {$in_region > 0} {
      continue
    }
    set cx [expr {$sum_x / [llength $loads]}]
    set cy [expr {$sum_y / [llength $loads]}]
    puts [format "regions: %s taken from (%.1f, %.1f) to its %d loads' centre (%.1f, %.1f) um" \
      [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $loads] \
      [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
    $inst setLocation $cx $cy
    incr moved
  }
  return $moved
}

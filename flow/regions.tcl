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

# Link region membership

# Take the cells that landed in a link region or its halo without belonging
# to it, repair and tree buffers mostly, into its group, because
# legalization keeps any other cell out of a region. The halo counts too,
# since a cell there has no rows but the region's nearby.
proc join_region_groups {block halo_um} {
  set reach [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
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
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr taken
      }
    }
    puts "regions: [$region getName] takes $taken more cells"
  }
}

# Supply shapes of the PHY loop, for the current-density check
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUTPUT) w]

proc line {args} {
  puts $::out [join $args \t]
}

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

proc rect {x0 y0 x1 y1} {
  return [list [um $x0] [um $y0] [um $x1] [um $y1]]
}

# Place a master's point by the instance's orientation and bounding box
proc place {inst x y} {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { set point [list $x $y] }
    MX { set point [list $x [expr {$height - $y}]] }
    MY { set point [list [expr {$width - $x}] $y] }
    R180 { set point [list [expr {$width - $x}] [expr {$height - $y}]] }
    R90 { set point [list [expr {$height - $y}] $x] }
    R270 { set point [list $y [expr {$width - $x}]] }
    MXR90 { set point [list $y $x] }
    MYR90 { set point [list [expr {$height - $y}] [expr {$width - $x}]] }
  }
  return [list [expr {[$box xMin] + [lindex $point 0]}] [expr {[$box yMin] + [lindex $point 1]}]]
}

line units $dbu
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }

  # Write the straps, and the cuts and enclosures of their vias
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        line wire $name [[$box getTechLayer] getName] {*}[rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        set placed [rect [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        if {[$layer getType] eq "CUT"} {
          line cut $name [$layer getName] {*}$placed "$x,$y"
        } else {
          line via_metal $name [$layer getName] {*}$placed
        }
      }
    }
  }

  # Write the block pins
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        line pin $name [[$box getTechLayer] getName] {*}[rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Write the pins of the instances on the net, placed
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        lassign [place $inst [$box xMin] [$box yMin]] x0 y0
        lassign [place $inst [$box xMax] [$box yMax]] x1 y1
        line instance_pin $name [[$box getTechLayer] getName] \
          {*}[rect [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] \
          [$inst getName] [[$inst getMaster] getName]
      }
    }
  }
}
close $out

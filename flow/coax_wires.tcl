# Coax routes as regular wiring, for extraction
# Sourced by flow/finish.tcl on the routed database, after the routers and
# the ECO stage, which leave special nets alone.
#
# The grid stage draws each coax input from its analog pad's inner pin to the
# PHY's pin as a special wire (flow/phy_routes.tcl), since the pad ring makes
# these nets special and no router would reach the PHY's pin. Extraction
# (extract_parasitics) reads regular wiring only, so the final database
# carries each of these routes as a regular wire of the same layer, width and
# extent, under a non-default rule of the route's width, and the net is no
# longer special.
#
# Extraction builds a net's network from its wires and the pins that a wire
# point touches, and it refuses a port pin that a cell pin contains
# (ODB-0420) and a wire point that lies on two pins (ODB-0392). The pad ring
# places the port's pin exactly over the bond pad's pin, and the bond pad
# joins the pad cell's pin only by abutting metal. So that every pin of the
# net is in the extracted network:
#  - the port's pin over the bond pad is widened over the strip of the pad
#    cell's own pin that abuts the bond pad on that layer, so that no cell
#    pin contains it (metal of the same net, drawn by the pad cell);
#  - the port's pin gains a second shape on the route's layer: a square of
#    the route's width on the route, next to the pad cell's pin, where a
#    route point touches it and no other pin;
#  - a join of the route's layer and width crosses the edge where the bond
#    pad's metal abuts the pad cell's strip, from a point inside the bond pad
#    to the strip's centre line.
# The layout gains no shape: the port's square lies on the route, and the
# join lies wholly inside the bond pad's and the strip's metal. A net that
# does not match this picture stops the stage.
#
# The network's resistances are extraction's, which takes the layer's
# minimum width, not the rule's; tests/signoff/coax_routes.py gives the
# route's resistance at its drawn width.

proc coax_rect_text {rect dbu} {
  return [format "(%.3f %.3f) to (%.3f %.3f) um" \
    [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
    [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
}

# Whether two rectangles share a whole edge: returns the shared edge's
# direction (x or y, the axis that the edge runs along) and position, or ""
proc coax_abut {a b} {
  if {[$a xMin] == [$b xMin] && [$a xMax] == [$b xMax]} {
    if {[$a yMax] == [$b yMin]} { return [list x [$a yMax]] }
    if {[$a yMin] == [$b yMax]} { return [list x [$a yMin]] }
  }
  if {[$a yMin] == [$b yMin] && [$a yMax] == [$b yMax]} {
    if {[$a xMax] == [$b xMin]} { return [list y [$a xMax]] }
    if {[$a xMin] == [$b xMax]} { return [list y [$a xMin]] }
  }
  return ""
}

proc coax_same {a b} {
  return [expr {[$a xMin] == [$b xMin] && [$a yMin] == [$b yMin] && [$a xMax] == [$b xMax] && [$a yMax] == [$b yMax]}]
}

# Whether two rectangles share area or an edge
proc coax_touch {a b} {
  return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}

proc coax_contains {rect x y} {
  return [expr {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]}]
}

proc coax_wires {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set phy_master [[ord::get_db] findMaster $::env(PHY_MASTER)]
  set converted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    # Only nets with a drawn route to the PHY
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          error "coax_wires: $name has a via in its drawn route"
        }
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $boxes]} {
      continue
    }
    # One drawn box per net; tests/signoff/coax_routes.py reads the wire back
    # from the DEF
    if {[llength $boxes] != 1} {
      error "coax_wires: $name has [llength $boxes] drawn boxes, expected one"
    }
    set phy_pins 0
    set cell_iterms {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $phy_master} {
        incr phy_pins
      } else {
        lappend cell_iterms $iterm
      }
    }
    if {$phy_pins != 1 || [llength [$net getBTerms]] != 1} {
      error "coax_wires: $name has a drawn route, $phy_pins PHY pins and [llength [$net getBTerms]] ports"
    }
    lassign [lindex $boxes 0] layer x1 y1 x2 y2
    set route_rect [odb::new_Rect $x1 $y1 $x2 $y2]
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    set vertical [expr {$x2 - $x1 <= $y2 - $y1}]
    set half [expr {$width / 2}]

    # The port's pin: one box, which the pad ring puts on a bond pad's pin
    set bterm [lindex [$net getBTerms] 0]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      error "coax_wires: $name's port has other than one pin of one box"
    }
    set pin_box [lindex [[lindex $bpins 0] getBoxes] 0]
    set pin_layer [$pin_box getTechLayer]
    set pin_rect [odb::new_Rect [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]

    # The bond pad: the cell pin that equals the port's pin on its layer; the
    # pad cell: the cell pin with a strip that abuts it there
    set bond ""
    foreach iterm $cell_iterms {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry shape_layer rect
        if {[$shape_layer getName] eq [$pin_layer getName] && [coax_same $rect $pin_rect]} {
          set bond $iterm
        }
      }
    }
    if {$bond eq ""} {
      error "coax_wires: $name's port pin [coax_rect_text $pin_rect $dbu] lies on no cell pin of its extent"
    }
    set strip ""
    foreach iterm $cell_iterms {
      if {$iterm eq $bond} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry shape_layer rect
        if {[$shape_layer getName] eq [$pin_layer getName] && [coax_abut $rect $pin_rect] ne ""} {
          if {$strip ne ""} {
            error "coax_wires: $name's port pin abuts two pin strips on [$pin_layer getName]"
          }
          set strip [list $iterm $rect]
        }
      }
    }
    if {$strip eq ""} {
      error "coax_wires: $name's port pin [coax_rect_text $pin_rect $dbu] abuts no pad cell pin on [$pin_layer getName]"
    }
    lassign $strip pad strip_rect

    # The join on the route's layer: the bond pad's shape and the pad cell's
    # strip that abut there, crossed at the middle of the shared edge
    set join ""
    foreach bond_geometry [$bond getGeometries] {
      lassign $bond_geometry bond_layer bond_rect
      if {[$bond_layer getName] ne [$layer getName]} {
        continue
      }
      foreach pad_geometry [$pad getGeometries] {
        lassign $pad_geometry pad_layer pad_rect
        if {[$pad_layer getName] ne [$layer getName]} {
          continue
        }
        set edge [coax_abut $bond_rect $pad_rect]
        if {$edge eq ""} {
          continue
        }
        lassign $edge along position
        # Start a width inside the bond pad, end on the strip's centre line
        if {$along eq "x"} {
          set u [expr {([$bond_rect xMin] + [$bond_rect xMax]) / 2}]
          set inward [expr {[$pad_rect yMin] == $position ? 1 : -1}]
          set from [list $u [expr {$position - $inward * $width}]]
          set to [list $u [expr {([$pad_rect yMin] + [$pad_rect yMax]) / 2}]]
          set strip_depth [expr {[$pad_rect yMax] - [$pad_rect yMin]}]
        } else {
          set u [expr {([$bond_rect yMin] + [$bond_rect yMax]) / 2}]
          set inward [expr {[$pad_rect xMin] == $position ? 1 : -1}]
          set from [list [expr {$position - $inward * $width}] $u]
          set to [list [expr {([$pad_rect xMin] + [$pad_rect xMax]) / 2}] $u]
          set strip_depth [expr {[$pad_rect xMax] - [$pad_rect xMin]}]
        }
        # The drawn join reaches half a width beyond its points
        if {$strip_depth < $width} {
          error "coax_wires: $name's pad strip on [$layer getName] is too narrow for a join of the route's width"
        }
        set join [list $from $to $bond_rect $pad_rect]
      }
    }
    if {$join eq ""} {
      error "coax_wires: $name's bond pad and pad cell have no abutting shapes on [$layer getName]"
    }
    lassign $join join_from join_to bond_rect pad_rect
    if {![coax_contains $bond_rect {*}$join_from] || [coax_contains $pad_rect {*}$join_from]
        || ![coax_contains $pad_rect {*}$join_to] || [coax_contains $bond_rect {*}$join_to]} {
      error "coax_wires: $name's join points do not each lie on one pin"
    }

    # The route's ends: the one on the pad cell's pin, the other on the PHY's
    set pad_end ""
    foreach geometry [$pad getGeometries] {
      lassign $geometry shape_layer rect
      if {[$shape_layer getName] ne [$layer getName] || ![coax_touch $rect $route_rect]} {
        continue
      }
      if {$vertical} {
        set pad_end [expr {[$rect yMax] < $y2 ? "low" : "high"}]
        set pad_edge [expr {$pad_end eq "low" ? [$rect yMax] : [$rect yMin]}]
      } else {
        set pad_end [expr {[$rect xMax] < $x2 ? "low" : "high"}]
        set pad_edge [expr {$pad_end eq "low" ? [$rect xMax] : [$rect xMin]}]
      }
    }
    if {$pad_end eq ""} {
      error "coax_wires: $name's route touches no shape of its pad cell's pin on [$layer getName]"
    }
    # The port's square on the route: a quarter width clear of the pad
    # cell's pin, so that the route point at its centre touches the port alone
    set gap [expr {$width / 4}]
    set sign [expr {$pad_end eq "low" ? 1 : -1}]
    set square_near [expr {$pad_edge + $sign * $gap}]
    set square_far [expr {$square_near + $sign * $width}]
    set square_mid [expr {($square_near + $square_far) / 2}]
    if {$vertical} {
      set ends [list [expr {$y1 + $half}] [expr {$y2 - $half}]]
      set centre [expr {($x1 + $x2) / 2}]
      set square [odb::new_Rect $x1 [expr {min($square_near, $square_far)}] $x2 [expr {max($square_near, $square_far)}]]
    } else {
      set ends [list [expr {$x1 + $half}] [expr {$x2 - $half}]]
      set centre [expr {($y1 + $y2) / 2}]
      set square [odb::new_Rect [expr {min($square_near, $square_far)}] $y1 [expr {max($square_near, $square_far)}] $y2]
    }
    if {$pad_end eq "high"} {
      set ends [lreverse $ends]
    }
    set points [list [lindex $ends 0] $square_mid [lindex $ends 1]]
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry shape_layer rect
        if {[$shape_layer getName] eq [$layer getName] && [coax_touch $rect $square]} {
          error "coax_wires: $name's port square [coax_rect_text $square $dbu] touches [[$iterm getInst] getName]'s pin"
        }
      }
    }

    # The non-default rule of the route's width
    set rule_name [format "coax_%s_%d" [$layer getName] $width]
    set rule [$block findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
      set rule [odb::dbTechNonDefaultRule_create $block $rule_name]
      set layer_rule [odb::dbTechLayerRule_create $rule $layer]
      $layer_rule setWidth $width
      $layer_rule setSpacing [$layer getSpacing]
    }
    set layer_rule [$rule getLayerRule $layer]

    # The regular wire: the route through the port's square, then the join.
    # A segment's ends extend by half its width, so the route's end points
    # stop half a width inside the drawn box.
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED $layer_rule
    foreach point $points {
      if {$vertical} {
        $encoder addPoint $centre $point
      } else {
        $encoder addPoint $point $centre
      }
    }
    $encoder newPath $layer ROUTED $layer_rule
    $encoder addPoint {*}$join_from
    $encoder addPoint {*}$join_to
    $encoder end
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    $net setNonDefaultRule $rule

    # The port's pins: over the bond pad and the strip, and on the route
    set x_lo [expr {min([$strip_rect xMin], [$pin_rect xMin])}]
    set y_lo [expr {min([$strip_rect yMin], [$pin_rect yMin])}]
    set x_hi [expr {max([$strip_rect xMax], [$pin_rect xMax])}]
    set y_hi [expr {max([$strip_rect yMax], [$pin_rect yMax])}]
    # Both shapes belong to the port's one pin: the detailed router and its
    # checker refuse a port with more than one pin (DRT-0302)
    set bpin [lindex $bpins 0]
    odb::dbBox_destroy $pin_box
    odb::dbBox_create $bpin $pin_layer $x_lo $y_lo $x_hi $y_hi
    odb::dbBox_create $bpin $layer [$square xMin] [$square yMin] [$square xMax] [$square yMax]

    puts [format "coax_wires: %s port pin on %s widened over %s/%s to %s" $name [$pin_layer getName] \
      [[$pad getInst] getName] [[$pad getMTerm] getName] \
      [coax_rect_text [odb::new_Rect $x_lo $y_lo $x_hi $y_hi] $dbu]]
    puts [format "coax_wires: %s port pin on %s on the route at %s" $name [$layer getName] \
      [coax_rect_text $square $dbu]]
    puts [format "coax_wires: %s drawn route on %s, %s, now regular wiring under rule %s" \
      $name [$layer getName] [coax_rect_text $route_rect $dbu] $rule_name]
    puts [format "coax_wires: %s join on %s from %s/%s at (%.3f %.3f) to %s/%s at (%.3f %.3f) um" \
      $name [$layer getName] [[$bond getInst] getName] [[$bond getMTerm] getName] \
      [expr {double([lindex $join_from 0]) / $dbu}] [expr {double([lindex $join_from 1]) / $dbu}] \
      [[$pad getInst] getName] [[$pad getMTerm] getName] \
      [expr {double([lindex $join_to 0]) / $dbu}] [expr {double([lindex $join_to 1]) / $dbu}]]
    incr converted
  }
  if {$converted != $::env(COAX_ROUTES)} {
    error "coax_wires: $converted drawn routes converted, expected $::env(COAX_ROUTES)"
  }
  puts "coax_wires: $converted coax routes carried as regular wiring"
}

coax_wires

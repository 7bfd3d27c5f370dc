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
# On regular wiring, extraction also walks the net's port pin. The pad ring
# places that pin exactly over the bond pad's pin on the same layer, and
# extraction stops on a port pin that a cell pin contains (ODB-0420). The
# port's pin is therefore widened over the strip of the pad cell's own pin
# that abuts the bond pad on that layer: metal of the same net, drawn by the
# pad cell, so the layout gains no shape and the bond pad keeps its label.
# A net that does not match this picture stops the stage.

proc coax_rect_text {rect dbu} {
  return [format "(%.3f %.3f) to (%.3f %.3f) um" \
    [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
    [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
}

proc coax_wires {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set converted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    # Only nets with a drawn route to the PHY
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          error "coax_wires: [$net getName] has a via in its drawn route"
        }
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $boxes]} {
      continue
    }
    set phy_pins 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $::env(PHY_MASTER)]} {
        incr phy_pins
      }
    }
    if {$phy_pins != 1 || [llength [$net getBTerms]] != 1} {
      error "coax_wires: [$net getName] has a drawn route, $phy_pins PHY pins and [llength [$net getBTerms]] ports"
    }

    # The regular wire, one straight segment for each drawn box
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set rule_name ""
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      set width [expr {min($x2 - $x1, $y2 - $y1)}]
      set name [format "coax_%s_%d" [$layer getName] $width]
      if {$rule_name ne "" && $rule_name ne $name} {
        error "coax_wires: [$net getName] has drawn boxes of two widths or layers"
      }
      set rule_name $name
      set rule [$block findNonDefaultRule $name]
      if {$rule eq "NULL"} {
        set rule [odb::dbTechNonDefaultRule_create $block $name]
        set layer_rule [odb::dbTechLayerRule_create $rule $layer]
        $layer_rule setWidth $width
        $layer_rule setSpacing [$layer getSpacing]
      }
      set layer_rule [$rule getLayerRule $layer]
      # A segment's ends extend by half its width, so the points stop half a
      # width inside the drawn box
      set half [expr {$width / 2}]
      $encoder newPath $layer ROUTED $layer_rule
      if {$x2 - $x1 <= $y2 - $y1} {
        set x [expr {($x1 + $x2) / 2}]
        $encoder addPoint $x [expr {$y1 + $half}]
        $encoder addPoint $x [expr {$y2 - $half}]
      } else {
        set y [expr {($y1 + $y2) / 2}]
        $encoder addPoint [expr {$x1 + $half}] $y
        $encoder addPoint [expr {$x2 - $half}] $y
      }
    }
    $encoder end
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    $net setNonDefaultRule [$block findNonDefaultRule $rule_name]

    # One drawn box per net; tests/signoff/coax_routes.py reads the wire back
    # from the DEF
    if {[llength $boxes] != 1} {
      error "coax_wires: [$net getName] has [llength $boxes] drawn boxes, expected one"
    }

    # Widen the port pin over the abutting strip of the pad cell's pin
    set bterm [lindex [$net getBTerms] 0]
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [$pin_box getTechLayer]
        set pin_rect [odb::new_Rect [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        set strip ""
        foreach iterm [$net getITerms] {
          foreach geometry [$iterm getGeometries] {
            lassign $geometry shape_layer rect
            if {[$shape_layer getName] ne [$layer getName]} {
              continue
            }
            # A strip shares a whole edge with the port pin
            if {([$rect xMin] == [$pin_rect xMin] && [$rect xMax] == [$pin_rect xMax]
                 && ([$rect yMin] == [$pin_rect yMax] || [$rect yMax] == [$pin_rect yMin]))
                || ([$rect yMin] == [$pin_rect yMin] && [$rect yMax] == [$pin_rect yMax]
                 && ([$rect xMin] == [$pin_rect xMax] || [$rect xMax] == [$pin_rect xMin]))} {
              if {$strip ne ""} {
                error "coax_wires: [$net getName]'s port pin abuts two pin strips on [$layer getName]"
              }
              set strip [list $iterm $rect]
            }
          }
        }
        if {$strip eq ""} {
          error "coax_wires: [$net getName]'s port pin [coax_rect_text $pin_rect $dbu] abuts no pad cell pin on [$layer getName]"
        }
        lassign $strip iterm rect
        set x1 [expr {min([$rect xMin], [$pin_rect xMin])}]
        set y1 [expr {min([$rect yMin], [$pin_rect yMin])}]
        set x2 [expr {max([$rect xMax], [$pin_rect xMax])}]
        set y2 [expr {max([$rect yMax], [$pin_rect yMax])}]
        odb::dbBox_destroy $pin_box
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        puts [format "coax_wires: %s port pin on %s widened over %s/%s to %s" [$net getName] [$layer getName] \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [coax_rect_text [odb::new_Rect $x1 $y1 $x2 $y2] $dbu]]
      }
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      puts [format "coax_wires: %s drawn route on %s, %s, now regular wiring under rule %s" \
        [$net getName] [$layer getName] [coax_rect_text [odb::new_Rect $x1 $y1 $x2 $y2] $dbu] $rule_name]
    }
    incr converted
  }
  if {$converted != $::env(COAX_ROUTES)} {
    error "coax_wires: $converted drawn routes converted, expected $::env(COAX_ROUTES)"
  }
  puts "coax_wires: $converted coax routes carried as regular wiring"
}

coax_wires

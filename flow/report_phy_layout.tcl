# PHY pins and analog routes as built
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set phy_name [expr {[info exists ::env(PHY_INSTANCE)] ? $::env(PHY_INSTANCE) : "u_phy"}]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Find the PHY
set phy [$block findInst $phy_name]
if {$phy eq "NULL"} {
  error "report_phy_layout: no instance $phy_name in $::env(ODB)"
}
set phy_box [$phy getBBox]
puts "report_phy_layout: $phy_name ([[$phy getMaster] getName]) [$phy getOrient] at\
  ([um [$phy_box xMin]], [um [$phy_box yMin]]) to ([um [$phy_box xMax]], [um [$phy_box yMax]]) um"

proc face {rect} {
  set box $::phy_box
  if {[$rect yMax] == [$box yMax]} {
    return north
  } elseif {[$rect xMax] == [$box xMax]} {
    return east
  } elseif {[$rect yMin] == [$box yMin]} {
    return south
  } elseif {[$rect xMin] == [$box xMin]} {
    return west
  }
  return inside
}

# Write every pin shape, placed
set out [open $::env(OUTPUT_DIR)/phy_pins.tsv w]
puts $out [join {pin direction use net layer face x_um y_um x1_um y1_um x2_um y2_um} \t]
set shapes 0
foreach iterm [$phy getITerms] {
  set mterm [$iterm getMTerm]
  set net [$iterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [string map {\\ ""} [$net getName]]}]
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    set x [um [expr {([$rect xMin] + [$rect xMax]) / 2.0}]]
    set y [um [expr {([$rect yMin] + [$rect yMax]) / 2.0}]]
    puts $out [join [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] $net_name \
      [$layer getName] [face $rect] $x $y [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] \
      [um [$rect yMax]]] \t]
    incr shapes
  }
}
close $out
puts "report_phy_layout: [llength [$phy getITerms]] pins, $shapes shapes in phy_pins.tsv"

# Sum a routed net's length by layer, with its vias. A path whose points all
# lie inside the given outlines (the pad cell and its bond pad) is left out:
# on the coax inputs that is the short join inside the pad's own metal that
# the final stage draws for extraction (flow/coax_wires.tcl).
proc route_lengths {wire outlines} {
  set lengths [dict create]
  set vias 0
  set skipped 0
  set path_lengths [dict create]
  set path_vias 0
  set inside 1
  set previous ""
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]

    # Opcodes of dbWireDecoder: 0 to 2 start a path, 4 and 5 are points,
    # 6 and 7 vias, 12 the end
    if {$opcode in {0 1 2 12} && $previous ne ""} {
      if {$inside} {
        incr skipped
      } else {
        dict for {layer step} $path_lengths {
          dict incr lengths $layer $step
        }
        incr vias $path_vias
      }
      set path_lengths [dict create]
      set path_vias 0
      set inside 1
    }
    if {$opcode == 12} {
      break
    }
    if {$opcode in {0 1 2}} {
      set previous ""
    } elseif {$opcode in {4 5}} {
      set point [$decoder getPoint]
      lassign $point x y
      set in_outline 0
      foreach box $outlines {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set in_outline 1
        }
      }
      if {!$in_outline} {
        set inside 0
      }
      if {$previous ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr path_lengths [[$decoder getLayer] getName] $step
      }
      set previous $point
    } elseif {$opcode in {6 7}} {
      incr path_vias
    }
  }
  return [list $lengths $vias $skipped]
}

# Write each analog pin's pad and route
set out [open $::env(OUTPUT_DIR)/phy_analog.tsv w]
puts $out [join {pin net pad pad_master pad_pin pad_x_um pad_inner_y_um pin_x_um pin_y_um routed length_um layers vias} \t]
foreach pin_name {cxp_in[0] cxp_in[1] cxp_in[2] cxp_in[3] refclk} {
  set iterm [$phy findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "report_phy_layout: $phy_name/$pin_name is not connected"
  }
  set net [$iterm getNet]
  lassign [lindex [$iterm getGeometries] 0] layer rect
  set pin_x [um [expr {([$rect xMin] + [$rect xMax]) / 2.0}]]
  set pin_y [um [$rect yMin]]

  # Find the ring pad on the net, leaving out the bond pad
  set pads {}
  foreach other [$net getITerms] {
    set master [[$other getInst] getMaster]
    if {[string match sg13g2_IOPad* [$master getName]]} {
      lappend pads $other
    }
  }
  if {[llength $pads] != 1} {
    error "report_phy_layout: $pin_name has [llength $pads] ring pads on [$net getName]"
  }
  set pad_iterm [lindex $pads 0]
  set pad [$pad_iterm getInst]
  set pad_box [$pad getBBox]

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set row [list no 0 - 0]
  } else {
    set outlines {}
    foreach other [$net getITerms] {
      if {[string match sg13g2_IOPad* [[[$other getInst] getMaster] getName]]
          || [string match bondpad* [[[$other getInst] getMaster] getName]]} {
        lappend outlines [[$other getInst] getBBox]
      }
    }
    lassign [route_lengths $wire $outlines] lengths vias skipped
    if {$skipped} {
      puts "report_phy_layout: $pin_name: $skipped path(s) inside the pad's outline left out of the route's length"
    }
    set total 0
    set layers {}
    foreach layer_name [lsort [dict keys $lengths]] {
      set total [expr {$total + [dict get $lengths $layer_name]}]
      lappend layers "$layer_name:[um [dict get $lengths $layer_name]]"
    }
    set row [list yes [um $total] [join $layers ,] $vias]
  }
  puts $out [join [list $pin_name [$net getName] [$pad getName] [[$pad getMaster] getName] \
    [[$pad_iterm getMTerm] getName] [um [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]] \
    [um [$pad_box yMax]] $pin_x $pin_y {*}$row] \t]
  puts "report_phy_layout: $pin_name on [$net getName] from [$pad getName], routed [lindex $row 0],\
    [lindex $row 1] um"
}
close $out

# Power grid of gwadar_chip
read_db $::env(BUILD_DIR)/3_scan.odb
set_thread_count $::env(NUM_THREADS)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
global_connect

# Find the PHY and its keep-out
set phys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PHY_MASTER)} {
    lappend phys $inst
  }
}
if {[llength $phys] != 1} {
  error "pdn: expected one $::env(PHY_MASTER), found [llength $phys]"
}
set phy [lindex $phys 0]
set phy_box [$phy getBBox]
set keepout [expr {round($::env(PHY_KEEPOUT_UM) * $dbu)}]
set keepout_x [expr {[$phy_box xMax] + $keepout}]
set keepout_y [expr {[$phy_box yMax] + $keepout}]
set keepout_north [list [$phy_box xMin] [$phy_box yMax] $keepout_x $keepout_y]
set keepout_east [list [$phy_box xMax] [$phy_box yMin] $keepout_x [$phy_box yMax]]

# Find the inner edges of the pad ring beside the PHY
set ring_west 0
set ring_south 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= [$phy_box xMin] && [$box yMin] < [$phy_box yMax] && [$box yMax] > [$phy_box yMin]} {
    set ring_west [expr {max($ring_west, [$box xMax])}]
  }
  if {[$box yMax] <= [$phy_box yMin] && [$box xMin] < [$phy_box xMax] && [$box xMax] > [$phy_box xMin]} {
    set ring_south [expr {max($ring_south, [$box yMax])}]
  }
}

# Close the PHY corner to the core grid, from the pad ring to the keep-out's
# outer edges. The ring would otherwise run between the PHY and its pads,
# across the path of the analog straps, so it stops at the keep-out too.
set corner_obstructions {}
foreach layer_name $::env(SUPPLY_LAYERS) {
  set layer [$tech findLayer $layer_name]
  lappend corner_obstructions [odb::dbObstruction_create $block $layer \
    $ring_west $ring_south $keepout_x $keepout_y]
}

# Core grid: rails on Metal1, straps on TopMetal1 and TopMetal2, and a ring
# that takes the supply from the core pads' rails. Metal5 straps would block
# the vias from every other rail, so Metal5 carries supply over the SRAMs
# only and stays free for signals elsewhere.
set_voltage_domain -name CORE -power VDD -ground VSS
set pitch $::env(PDN_STRAP_PITCH_UM)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $::env(PDN_RING_WIDTH_UM) -spacings 2.0 -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $pitch -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch $pitch -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids: their VDD!, VDDARRAY! and VSS! pins are Metal4 stripes across
# the macro. Upright macros get Metal5 straps across those stripes. On the
# two link buffers turned on their side the stripes run east to west, along
# Metal5's own direction, so TopMetal1 crosses them there through stacked
# vias and Metal5 stays open for signals over those macros.
set srams [list $::env(LINK_BUFFER_MASTER) $::env(BANK_MASTER)]
define_pdn_grid -name sram_upright -macro -cells $srams -orient {R0 MX MY R180} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_turned -macro -cells $srams -orient {R90 R270 MXR90 MYR90} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width 2.2 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}

pdngen

foreach obstruction $corner_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Check that the ring and the pad straps stop short of the corner
set intruders 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire xMin] < $keepout_x && [$wire xMax] > $ring_west
          && [$wire yMin] < $keepout_y && [$wire yMax] > $ring_south} {
        incr intruders
      }
    }
  }
}
if {$intruders} {
  error "pdn: $intruders core supply shapes in the PHY corner"
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc shape_layers {wire} {
  if {![$wire isVia]} {
    return [list [[$wire getTechLayer] getName]]
  }
  set via [$wire getBlockVia]
  if {$via eq "NULL"} {
    set via [$wire getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# List the supply shapes of a net outside the core: the ring and its straps
proc ring_shapes {net_name} {
  if {[info exists ::ring_cache($net_name)]} {
    return $::ring_cache($net_name)
  }
  set core [$::block getCoreArea]
  set shapes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      set layers [shape_layers $wire]
      if {[lindex $layers end] in $::env(SUPPLY_LAYERS)
          && ([$wire xMin] < [$core xMin] || [$wire yMin] < [$core yMin]
              || [$wire xMax] > [$core xMax] || [$wire yMax] > [$core yMax])} {
        lappend shapes [list $layers [box_of $wire] [$wire getWireShapeType]]
      }
    }
  }
  set ::ring_cache($net_name) $shapes
  return $shapes
}

# Find the core supply pads. A supply pad's own pin runs from its bond pad
# across the ring, and its other supply pins are rails shared with every pad.
set core_pad_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "PAD_POWER"} {
    continue
  }
  set pad_box [$inst getBBox]
  set depth [expr {max([$pad_box getDX], [$pad_box getDY])}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin_box [$iterm getBBox]
    if {$net ne "NULL" && [$net getName] in {VDD VSS}
        && max([$pin_box dx], [$pin_box dy]) >= 0.9 * $depth} {
      lappend core_pad_pins $iterm
    }
  }
}

proc strap_on_pad {iterm} {
  set on_pad 0
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    foreach shape [ring_shapes [[$iterm getNet] getName]] {
      if {[$layer getName] in [lindex $shape 0] && [overlaps [box_of $rect] [lindex $shape 1]]} {
        incr on_pad
      }
    }
  }
  return $on_pad
}

# Find the via rule of a cut layer
proc via_rule {cut_name} {
  foreach rule [$::tech getViaGenerateRules] {
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
      if {[[[$rule getViaLayerRule $index] getLayer] getName] eq $cut_name} {
        return $rule
      }
    }
  }
  error "pdn: no via rule for $cut_name"
}

# Take cut size, cut spacing and both enclosures from the kit's TopVia2 rule
set top_via_rule [via_rule TopVia2]
for {set index 0} {$index < [$top_via_rule getViaLayerRuleCount]} {incr index} {
  set layer_rule [$top_via_rule getViaLayerRule $index]
  set layer_name [[$layer_rule getLayer] getName]
  if {[$layer_rule hasRect]} {
    set rect [$layer_rule getRect]
    set top_via(cut) [$rect dx]
    set top_via(space) [expr {[lindex [$layer_rule getSpacing] 0] - [$rect dx]}]
  } elseif {[$layer_rule hasEnclosure]} {
    set top_via($layer_name) [tcl::mathfunc::max {*}[$layer_rule getEnclosure]]
  }
}
foreach key {cut space TopMetal1 TopMetal2} {
  if {![info exists top_via($key)]} {
    error "pdn: the TopVia2 rule [$top_via_rule getName] gives no $key"
  }
}

# Fill a rectangle with a TopVia2 array
proc add_top_vias {swire box} {
  lassign $box x1 y1 x2 y2
  set cut $::top_via(cut)
  set space $::top_via(space)
  set enclosure [expr {max($::top_via(TopMetal1), $::top_via(TopMetal2))}]
  set columns [expr {($x2 - $x1 - 2 * $enclosure + $space) / ($cut + $space)}]
  set rows [expr {($y2 - $y1 - 2 * $enclosure + $space) / ($cut + $space)}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set name [format "pdn_top_via_%d_%d" $columns $rows]
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $::block $name]
    $via setViaGenerateRule $::top_via_rule
    set params [odb::dbViaParams]
    $params setBottomLayer [$::tech findLayer TopMetal1]
    $params setCutLayer [$::tech findLayer TopVia2]
    $params setTopLayer [$::tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setXBottomEnclosure $::top_via(TopMetal1)
    $params setYBottomEnclosure $::top_via(TopMetal1)
    $params setXTopEnclosure $::top_via(TopMetal2)
    $params setYTopEnclosure $::top_via(TopMetal2)
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
  }

  # Keep the array's centre on the 5 nm grid, so that every cut edge is on it
  set grid [expr {round(0.005 * $::dbu)}]
  set x [expr {($x1 + $x2) / 2 / $grid * $grid}]
  set y [expr {($y1 + $y2) / 2 / $grid * $grid}]
  odb::dbSBox_create $swire $via $x $y STRIPE
  return [expr {$columns * $rows}]
}

# List the spans left of low to high once the given spans are taken out
proc free_spans {low high taken} {
  set spans {}
  set start $low
  foreach span [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
    set end [expr {min([lindex $span 0], $high)}]
    if {$end > $start} {
      lappend spans [list $start $end]
    }
    set start [expr {max($start, [lindex $span 1])}]
  }
  return $spans
}

# Join a supply pad's own pin to its ring where pdngen left it to the pad
# rails, on the top layer whose innermost shape in the pad is that pin.
# The straps narrow to pass the other net's straps.
proc connect_pad {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set pad [box_of [$inst getBBox]]
  set core [box_of [$::block getCoreArea]]
  if {[lindex $pad 1] >= [lindex $core 3]} {
    set axis y; set sign -1
  } elseif {[lindex $pad 3] <= [lindex $core 1]} {
    set axis y; set sign 1
  } elseif {[lindex $pad 0] >= [lindex $core 2]} {
    set axis x; set sign -1
  } else {
    set axis x; set sign 1
  }
  set along [expr {$axis eq "y" ? {0 2} : {1 3}}]
  set across [expr {$axis eq "y" ? {1 3} : {0 2}}]

  # Inner edge of a box seen from the pad, and its outer edge
  set inner [expr {$sign > 0 ? [lindex $across 1] : [lindex $across 0]}]
  set outer [expr {$sign > 0 ? [lindex $across 0] : [lindex $across 1]}]

  foreach layer_name {TopMetal2 TopMetal1} {
    set innermost ""
    foreach pad_iterm [$inst getITerms] {
      foreach geometry [$pad_iterm getGeometries] {
        lassign $geometry layer rect
        set box [box_of $rect]
        if {[$layer getName] eq $layer_name && ($innermost eq ""
            || $sign * [lindex $box $inner] > $sign * [lindex $innermost 1 $inner])} {
          set innermost [list $pad_iterm $box]
        }
      }
    }
    if {$innermost eq "" || [lindex $innermost 0] ne $iterm} {
      continue
    }
    set pin [lindex $innermost 1]

    # Find the net's ring segment on this side, the one nearest the pad
    set segment ""
    foreach shape [ring_shapes [$net getName]] {
      lassign $shape layers box type
      if {$type ne "RING" || [llength $layers] != 1
          || [lindex $box [lindex $along 0]] > [lindex $pin [lindex $along 0]]
          || [lindex $box [lindex $along 1]] < [lindex $pin [lindex $along 1]]
          || $sign * [lindex $box $inner] > $sign * [lindex $core $outer]} {
        continue
      }
      if {$segment eq "" || $sign * [lindex $box $outer] < $sign * [lindex [lindex $segment 1] $outer]} {
        set segment [list [lindex $layers 0] $box]
      }
    }
    if {$segment eq ""} {
      continue
    }
    lassign $segment segment_layer segment_box

    # Run from the pin's outer edge to the segment's inner edge, clear of
    # every other net on the strap layer
    set strap $pin
    lset strap $inner [lindex $segment_box $inner]
    set layer [$::tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set low [lindex $pin [lindex $along 0]]
    set high [lindex $pin [lindex $along 1]]
    set blocked {}
    set crossing {}
    foreach shape [ring_shapes [$net getName]] {
      lassign $shape layers box type
      if {$layer_name in $layers && $box ne $segment_box && [overlaps $strap $box]} {
        lappend crossing [list [expr {[lindex $box [lindex $along 0]] - $spacing}] \
          [expr {[lindex $box [lindex $along 1]] + $spacing}]]
      }
    }
    foreach other {VDD VSS} {
      if {$other eq [$net getName]} {
        continue
      }
      foreach shape [ring_shapes $other] {
        lassign $shape layers box
        if {$layer_name ni $layers} {
          continue
        }
        set grown [list [expr {[lindex $box 0] - $spacing}] [expr {[lindex $box 1] - $spacing}] \
          [expr {[lindex $box 2] + $spacing}] [expr {[lindex $box 3] + $spacing}]]
        if {[overlaps $strap $grown]} {
          lappend blocked [list [lindex $grown [lindex $along 0]] [lindex $grown [lindex $along 1]]]
        }
      }
    }
    set best [list $low $low]
    foreach span [free_spans $low $high $blocked] {
      if {[lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
        set best $span
      }
    }
    if {[lindex $best 1] - [lindex $best 0] < 10 * $::dbu} {
      continue
    }

    # Split the strap into straps of at most the widest metal without slits
    # (Slt.c, 30 um) less a margin, with the TopMetal2 wide-line spacing
    # between them (TM2.bR). A gap never falls beside a crossing shape of
    # the same net, whose end would otherwise stand closer than the spacing.
    set grid [expr {round(0.005 * $::dbu)}]
    set widest [expr {round(25.0 * $::dbu)}]
    set gap [expr {round(5.0 * $::dbu)}]
    lassign $best low high
    set count [expr {int(ceil(double($high - $low + $gap) / ($widest + $gap)))}]
    set width [expr {($high - $low - ($count - 1) * $gap) / $count / $grid * $grid}]
    set edges [list $low]
    for {set index 1} {$index < $count} {incr index} {
      set gap_low [expr {$low + $index * ($width + $gap) - $gap}]
      foreach span $crossing {
        if {$gap_low < [lindex $span 1] && $gap_low + $gap > [lindex $span 0]} {
          set gap_low [expr {[lindex $span 1] - $gap_low < $gap_low + $gap - [lindex $span 0]
            ? [lindex $span 1] : [lindex $span 0] - $gap}]
        }
      }
      lappend edges $gap_low [expr {$gap_low + $gap}]
    }
    lappend edges $high

    # Place a via array on each strap's overlap with the segment, apart
    # from the vias that pdngen put where its own straps meet the ring
    set swire [odb::dbSWire_create $net ROUTED]
    set cuts 0
    set widths {}
    foreach {start end} $edges {
      if {$end - $start < 2 * $spacing} {
        error [format "pdn: %s/%s strap of %.2f um between its gaps" [$inst getName] \
          [[$iterm getMTerm] getName] [um [expr {$end - $start}]]]
      }
      lset strap [lindex $along 0] $start
      lset strap [lindex $along 1] $end
      odb::dbSBox_create $swire $layer {*}$strap STRIPE
      lappend widths [format "%.1f" [um [expr {$end - $start}]]]
      if {$segment_layer eq $layer_name} {
        continue
      }
      set overlap [list [expr {max([lindex $strap 0], [lindex $segment_box 0])}] \
        [expr {max([lindex $strap 1], [lindex $segment_box 1])}] \
        [expr {min([lindex $strap 2], [lindex $segment_box 2])}] \
        [expr {min([lindex $strap 3], [lindex $segment_box 3])}]]
      set taken {}
      foreach other_swire [$net getSWires] {
        foreach wire [$other_swire getWires] {
          if {[$wire isVia] && [overlaps [box_of $wire] $overlap]
              && [lindex [shape_layers $wire] end] eq "TopMetal2"} {
            lappend taken [list [expr {[lindex [box_of $wire] [lindex $along 0]] - $::top_via(space)}] \
              [expr {[lindex [box_of $wire] [lindex $along 1]] + $::top_via(space)}]]
          }
        }
      }
      foreach span [free_spans [lindex $overlap [lindex $along 0]] [lindex $overlap [lindex $along 1]] $taken] {
        set part $overlap
        lset part [lindex $along 0] [lindex $span 0]
        lset part [lindex $along 1] [lindex $span 1]
        incr cuts [add_top_vias $swire $part]
      }
    }
    unset ::ring_cache([$net getName])
    puts [format "pdn: %s/%s joined to the %s ring on %s, %d straps of %s um, %d vias" [$inst getName] \
      [[$iterm getMTerm] getName] [$net getName] $layer_name [llength $widths] [join $widths " and "] $cuts]
    return 1
  }
  return 0
}

# Join every core supply pad to the ring and count the connections
set unfed {}
foreach iterm $core_pad_pins {
  if {![strap_on_pad $iterm]} {
    connect_pad $iterm
  }
  set count [strap_on_pad $iterm]
  puts [format "pdn: %s/%s on %s, %d ring connections on the pad" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[$iterm getNet] getName] $count]
  if {!$count} {
    lappend unfed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $unfed]} {
  error "pdn: the core ring misses [join $unfed {, }]"
}

# Close the keep-out to every route and to fill. The PHY's signal pins face
# the keep-out, so each group of them keeps a channel through it on the
# signal layers, as wide as the group and a margin either side.
set margin [expr {round($::env(PDN_PIN_CHANNEL_UM) * $dbu)}]
set north_spans {}
set east_spans {}
foreach iterm [$phy getITerms] {
  if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach geometry [$iterm getGeometries] {
    set rect [lindex $geometry 1]
    if {[$rect yMax] == [$phy_box yMax]} {
      lappend north_spans [list [expr {[$rect xMin] - $margin}] [expr {[$rect xMax] + $margin}]]
    } elseif {[$rect xMax] == [$phy_box xMax]} {
      lappend east_spans [list [expr {[$rect yMin] - $margin}] [expr {[$rect yMax] + $margin}]]
    }
  }
}

proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# Cut a zone into the pieces between its channels, along x or y
proc cut_zone {zone spans axis} {
  lassign $zone x1 y1 x2 y2
  set pieces {}
  set low [expr {$axis eq "x" ? $x1 : $y1}]
  set high [expr {$axis eq "x" ? $x2 : $y2}]
  foreach span [concat $spans [list [list $high $high]]] {
    set end [expr {min([lindex $span 0], $high)}]
    if {$end > $low} {
      if {$axis eq "x"} {
        lappend pieces [list $low $y1 $end $y2]
      } else {
        lappend pieces [list $x1 $low $x2 $end]
      }
    }
    set low [expr {max($low, [lindex $span 1])}]
  }
  return $pieces
}

set north_channels [merge_spans $north_spans]
set east_channels [merge_spans $east_spans]
foreach span $north_channels {
  puts [format "pdn: keep-out channel north, x %.2f to %.2f um" [um [lindex $span 0]] [um [lindex $span 1]]]
}
foreach span $east_channels {
  puts [format "pdn: keep-out channel east, y %.2f to %.2f um" [um [lindex $span 0]] [um [lindex $span 1]]]
}

# The obstructions are fill obstructions too (FILLS in DEF), which the
# routers still treat as blockages. The placement blockages that the
# floorplan put on the keep-out cover it whole, channels included.
# A channel is open along its whole depth only on the layers that run
# across the face, the direction in which the PHY's own nets leave it. On
# the other channel layers it is open only in a strip of PDN_PIN_ACCESS_UM
# against the PHY, for the vias on the pins, so that no other net can run
# along the face inside the keep-out: run r25's routes took a core net
# (net29162) into the channels in front of the PHY's north face.
set access [expr {round($::env(PDN_PIN_ACCESS_UM) * $dbu)}]
proc channel_pockets {spans axis low high} {
  set pockets {}
  foreach span $spans {
    if {$axis eq "x"} {
      lappend pockets [list [lindex $span 0] $low [lindex $span 1] $high]
    } else {
      lappend pockets [list $low [lindex $span 0] $high [lindex $span 1]]
    }
  }
  return $pockets
}
set keepout_obstructions 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] in $::env(PDN_PIN_CHANNEL_LAYERS)} {
    set boxes [concat [cut_zone $keepout_north $north_channels x] \
      [cut_zone $keepout_east $east_channels y]]
    if {[$layer getDirection] ne "VERTICAL"} {
      set boxes [concat $boxes [channel_pockets $north_channels x \
        [expr {[$phy_box yMax] + $access}] $keepout_y]]
    }
    if {[$layer getDirection] ne "HORIZONTAL"} {
      set boxes [concat $boxes [channel_pockets $east_channels y \
        [expr {[$phy_box xMax] + $access}] $keepout_x]]
    }
  } else {
    set boxes [list $keepout_north $keepout_east]
  }
  foreach box $boxes {
    set obstruction [odb::dbObstruction_create $block $layer {*}$box]
    $obstruction setFillObstruction
    incr keepout_obstructions
  }
}
puts "pdn: $keepout_obstructions keep-out obstructions"

# Analog supply: VDDA and VSSA run from the PHY segment's pads straight up to
# the PHY's south pins and never touch the core grid. Each strap is as wide
# as its PHY pin. It takes the top metal layer on which the pad's innermost
# shape is the pin of that net, so that it crosses no rail of the other net.
proc tech_lef_value {layer_name keyword} {
  set lef [read [set file [open $::env(TECH_LEF)]]]
  close $file
  if {![regexp "LAYER\\s+$layer_name\\s.*?$keyword\\s+(?:AVERAGE\\s+)?(\[0-9.eE+-\]+)\\s*;.*?END\\s+$layer_name" \
      $lef -> value]} {
    error "pdn: no $keyword for $layer_name in $::env(TECH_LEF)"
  }
  return $value
}

set current_ma $::env(PDN_ANALOG_CURRENT_MA)
set drop_limit_mv $::env(PDN_ANALOG_DROP_MV)
set top_layers {TopMetal1 TopMetal2}
set failures 0
foreach {net_name pad_pin} {VDDA vdd VSSA vss} {
  set net [$block findNet $net_name]
  set phy_iterm [$phy findITerm $net_name]
  if {$net eq "NULL" || $phy_iterm eq "NULL" || [$phy_iterm getNet] ne $net} {
    error "pdn: $net_name does not reach the PHY"
  }

  # Find the PHY's pin ports on the top layers
  set ports {}
  foreach geometry [$phy_iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] in $top_layers} {
      dict lappend ports [list [$rect xMin] [$rect xMax]] \
        [list [$layer getName] [$rect yMin] [$rect yMax]]
    }
  }

  set worst_drop 0.0
  dict for {span layers} $ports {
    lassign $span x1 x2
    set pin_y1 [lindex $layers 0 1]
    set pin_y2 [lindex $layers 0 2]

    # Find the supply pad below the port, on this net
    set pad ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {[[$inst getMaster] getType] eq "PAD_POWER" && [[$iterm getMTerm] getName] eq $pad_pin
          && [$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMax] <= $pin_y1} {
        set pad $inst
      }
    }
    if {$pad eq ""} {
      error [format "pdn: no %s pad under the PHY's %s pin at x %.2f um" $net_name $net_name [um $x1]]
    }

    # Take the layers whose innermost pad shape belongs to this net
    set strap_layers {}
    foreach layer_name $top_layers {
      set top_shape ""
      foreach iterm [$pad getITerms] {
        foreach geometry [$iterm getGeometries] {
          lassign $geometry layer rect
          if {[$layer getName] ne $layer_name || [$rect xMax] <= $x1 || [$rect xMin] >= $x2} {
            continue
          }
          if {$top_shape eq "" || [$rect yMax] > [lindex $top_shape 2]} {
            set top_shape [list [[$iterm getMTerm] getName] [$rect yMin] [$rect yMax] [$rect xMin] [$rect xMax]]
          }
        }
      }
      if {$top_shape ne "" && [lindex $top_shape 0] eq $pad_pin
          && [lindex $top_shape 3] <= $x1 && [lindex $top_shape 4] >= $x2
          && [lsearch -exact -index 0 $layers $layer_name] >= 0} {
        lappend strap_layers [list $layer_name {*}[lrange $top_shape 1 2]]
      }
    }
    if {![llength $strap_layers]} {
      error "pdn: no free top layer from [$pad getName] to the PHY's $net_name pin"
    }

    # Draw the straps and estimate their drop with the whole current in one
    # port, because the PHY's share between its two ports is not given
    set conductance 0.0
    foreach strap $strap_layers {
      lassign $strap layer_name rail_y1 rail_y2
      set layer [$tech findLayer $layer_name]
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $layer $x1 $rail_y1 $x2 $pin_y2 STRIPE
      set width [um [expr {$x2 - $x1}]]
      set length [um [expr {($pin_y1 + $pin_y2 - $rail_y1 - $rail_y2) / 2.0}]]
      set resistance [expr {[$layer getResistance] * $length / $width}]
      set conductance [expr {$conductance + 1.0 / $resistance}]
      set density [expr {$current_ma / $width}]
      set density_limit [tech_lef_value $layer_name DCCURRENTDENSITY]
      puts [format "pdn: %s strap %s from %s, x %.2f, %.2f um wide, %.2f um long, %.1f mOhm, %.2f mA/um (limit %s)" \
        $net_name $layer_name [$pad getName] [um $x1] $width [um [expr {$pin_y2 - $rail_y1}]] \
        [expr {1000.0 * $resistance}] $density $density_limit]
      if {$density > $density_limit} {
        puts "pdn: FAIL $net_name strap on $layer_name is over the current-density limit"
        incr failures
      }
    }
    set worst_drop [expr {max($worst_drop, $current_ma / $conductance)}]
  }
  puts [format "pdn: %s drop %.2f mV at %s mA in one port (limit %s mV)" \
    $net_name $worst_drop $current_ma $drop_limit_mv]
  if {$worst_drop > $drop_limit_mv} {
    puts "pdn: FAIL $net_name drop is over its limit"
    incr failures
  }
}
if {$failures} {
  error "pdn: $failures analog supply failures"
}

# Coax routes and the strip under the PHY
source flow/phy_routes.tcl

write_db $::env(OUTPUT)

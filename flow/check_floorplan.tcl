# Floorplan and scan targets

# The targets below are the plan's. The flow's own settings are held to them
# too, so that an override on make's command line cannot pass unseen.
set target_utilization_pct 52.0
set target_keepout_um 40.0
set target_halo_um 40.0
set target_pads {west 16 south_west 11 south_east 14 east 27 north 27}
set target_chains 2
set target_signal_top Metal5
set target_supply_layers {Metal5 TopMetal1 TopMetal2}
set pad_width_um 80.0
set ring_sites 28

read_db $::env(BUILD_DIR)/5_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc report {name value target ok} {
  set verdict [expr {$ok ? "ok" : "FAIL"}]
  puts [format "check: %-34s %-28s %-24s %s" $name $value $target $verdict]
  if {!$ok} {
    incr ::failures
  }
}

# Sort the instances
set core [$block getCoreArea]
set die [$block getDieArea]
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isPad]} {
    if {[$master getType] ni {PAD_SPACER}} {
      lappend pads $inst
    }
  } elseif {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set phy ""
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $::env(PHY_MASTER)} {
    set phy $inst
  }
}
if {$phy eq ""} {
  error "check: no $::env(PHY_MASTER) in the design"
}

# Core utilization and die size
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check: %d cells, %.0f um2; %d macros, %.0f um2; core %.0f um2" \
  [llength $cells] $cell_area [llength $macros] $macro_area $core_area]
report core_utilization_pct [format %.1f $utilization] "<= $target_utilization_pct" \
  [expr {$utilization <= $target_utilization_pct}]

# The die is the larger of the pad ring's and the one that gives the target
set die_um [um [$die dx]]
set ring_inner [expr {$::env(IO_OFFSET_UM) + $::env(IO_DEPTH_UM)}]
set ring_die [expr {2 * $ring_inner + $ring_sites * $pad_width_um}]
set core_margin [expr {[um [$core xMin]] - [um [$die xMin]]}]
set sized_core [expr {sqrt(($cell_area + $macro_area) / ($target_utilization_pct / 100.0))}]
set sized_die [expr {$sized_core + 2 * $core_margin}]
set needed_die [expr {max($ring_die, $sized_die)}]

# Before the clock tree the die may keep room for the tree and repair cells
set grown_area [expr {$cell_area * (1.0 + $::env(CELL_GROWTH_PCT) / 100.0) + $macro_area}]
set grown_die [expr {sqrt($grown_area / ($target_utilization_pct / 100.0)) + 2 * $core_margin}]
set largest_die [expr {max($ring_die, $grown_die) + $pad_width_um}]
report die_um [format %.0f $die_um] [format "%.0f to %.0f" $needed_die $largest_die] \
  [expr {$die_um >= $needed_die - 0.5 && $die_um <= $largest_die}]

# PHY at the south-west corner of the core, analog face south
set phy_box [$phy getBBox]
report phy_corner_offset_um [format "%.2f %.2f" [um [expr {[$phy_box xMin] - [$core xMin]}]] \
  [um [expr {[$phy_box yMin] - [$core yMin]}]]] "< 1 each" \
  [expr {[$phy_box xMin] - [$core xMin] < $dbu && [$phy_box yMin] - [$core yMin] < $dbu}]

proc pin_face {inst pin_names} {
  set box [$inst getBBox]
  set count 0
  set x 0.0
  set y 0.0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set wanted 0
    foreach pattern $pin_names {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set y [expr {$y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set distances [list \
    south [expr {$y / $count - [$box yMin]}] north [expr {[$box yMax] - $y / $count}] \
    west [expr {$x / $count - [$box xMin]}] east [expr {[$box xMax] - $x / $count}]]
  set face none
  set best 1e18
  foreach {side distance} $distances {
    if {$distance < $best} {
      set best $distance
      set face $side
    }
  }
  return $face
}

set analog_face [pin_face $phy {cxp_in* refclk VDDA VSSA}]
report phy_analog_face $analog_face south [expr {$analog_face eq "south"}]
set north_face [pin_face $phy {rx0_* rx1_*}]
set east_face [pin_face $phy {rx2_* rx3_*}]
report phy_channel_faces "$north_face $east_face" "north east" \
  [expr {$north_face eq "north" && $east_face eq "east"}]

# Nothing in the keep-out on the PHY's north and east faces
set keepout_dbu [expr {round($target_keepout_um * $dbu)}]
set zones [list \
  [list [$phy_box xMin] [$phy_box yMax] [expr {[$phy_box xMax] + $keepout_dbu}] [expr {[$phy_box yMax] + $keepout_dbu}]] \
  [list [$phy_box xMax] [$phy_box yMin] [expr {[$phy_box xMax] + $keepout_dbu}] [expr {[$phy_box yMax] + $keepout_dbu}]]]
proc in_zone {box} {
  foreach zone $::zones {
    lassign $zone x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return 1
    }
  }
  return 0
}
set intruders 0
foreach inst $cells {
  if {[in_zone [$inst getBBox]]} {
    incr intruders
  }
}
report keepout_cells $intruders 0 [expr {$intruders == 0}]
set straps 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire_box [$swire getWires] {
      if {[in_zone $wire_box]} {
        incr straps
      }
    }
  }
}
report keepout_straps $straps 0 [expr {$straps == 0}]
set rows 0
foreach row [$block getRows] {
  if {[in_zone [$row getBBox]]} {
    incr rows
  }
}
report keepout_rows $rows 0 [expr {$rows == 0}]
report keepout_setting_um $::env(PHY_KEEPOUT_UM) ">= $target_keepout_um" \
  [expr {$::env(PHY_KEEPOUT_UM) >= $target_keepout_um}]
report halo_setting_um $::env(MACRO_HALO_UM) ">= $target_halo_um" \
  [expr {$::env(MACRO_HALO_UM) >= $target_halo_um}]

# Pads per side. The PHY's segment is the south pads on VDDA.
set die_x1 [um [$die xMin]]
set die_x2 [um [$die xMax]]
set die_y1 [um [$die yMin]]
set die_y2 [um [$die yMax]]
set counts [dict create west 0 south_west 0 south_east 0 east 0 north 0]
set east_order {}
foreach inst $pads {
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {$x < $die_x1 + $ring_inner} {
    set side west
  } elseif {$x > $die_x2 - $ring_inner} {
    set side east
    lappend east_order [list $y [$inst getName]]
  } elseif {$y > $die_y2 - $ring_inner} {
    set side north
  } else {
    set vdd [$inst findITerm vdd]
    set side [expr {$vdd ne "NULL" && [$vdd getNet] ne "NULL" && [[$vdd getNet] getName] eq "VDDA"
      ? "south_west" : "south_east"}]
  }
  dict incr counts $side
}
foreach {side target} $target_pads {
  report pads_$side [dict get $counts $side] $target [expr {[dict get $counts $side] == $target}]
}

# Forwarded clock beside the output clock, in the middle of the east edge
proc pad_of_port {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}
set east_names [lmap entry [lsort -real -index 0 $east_order] {lindex $entry 1}]
set clock_index [lsearch -exact $east_names [pad_of_port out_clk]]
set forward_index [lsearch -exact $east_names [pad_of_port out_fwd_clk]]
set middle [expr {([llength $east_names] - 1) / 2.0}]
report east_clock_pads "$clock_index $forward_index of [llength $east_names]" "adjacent, middle third" \
  [expr {$clock_index >= 0 && $forward_index >= 0 && abs($clock_index - $forward_index) == 1
    && abs($clock_index - $middle) <= [llength $east_names] / 6.0}]

# The PHY segment has an unfilled gap at each end
set segment {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set vdd [$inst findITerm vdd]
  if {[[$inst getMaster] isPad] && [um [$box yMax]] <= $die_y1 + $ring_inner
      && $vdd ne "NULL" && [$vdd getNet] ne "NULL" && [[$vdd getNet] getName] eq "VDDA"} {
    lappend segment [list [um [$box xMin]] [um [$box xMax]]]
  }
}
set segment [lsort -real -index 0 $segment]
set segment_west [lindex $segment 0 0]
set segment_east [lindex $segment end 1]
set touching 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isPad] || [um [$box yMax]] > $die_y1 + $ring_inner} {
    continue
  }
  set vdd [$inst findITerm vdd]
  if {$vdd eq "NULL" || [$vdd getNet] eq "NULL" || [[$vdd getNet] getName] eq "VDDA"} {
    continue
  }
  if {abs([um [$box xMax]] - $segment_west) < 0.01 || abs([um [$box xMin]] - $segment_east) < 0.01} {
    incr touching
  }
}
report segment_gaps "[llength $segment] cells, $touching touching" "0 touching" [expr {$touching == 0}]

# SRAM pins face a channel, across from the pins of their partner
set srams {}
foreach inst $macros {
  if {$inst ne $phy} {
    lappend srams $inst
  }
}
proc facing {first second limit} {
  set opposite {north south south north east west west east}
  set face [pin_face $first {A_* B_*}]
  if {[pin_face $second {A_* B_*}] ne [dict get $opposite $face]} {
    return 0
  }
  set a [$first getBBox]
  set b [$second getBBox]
  switch $face {
    north {set gap [expr {[$b yMin] - [$a yMax]}]; set overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]}
    south {set gap [expr {[$a yMin] - [$b yMax]}]; set overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]}
    east {set gap [expr {[$b xMin] - [$a xMax]}]; set overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]}
    west {set gap [expr {[$a xMin] - [$b xMax]}]; set overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]}
    default {return 0}
  }
  return [expr {$gap > 0 && $gap <= $limit && $overlap > 0}]
}
set limit [expr {round(($::env(LINK_CHANNEL_UM) + $::env(BANK_CHANNEL_UM)) * $dbu)}]
set unpaired {}
foreach sram $srams {
  set partner ""
  foreach other $srams {
    if {$other ne $sram && [[$other getMaster] getName] eq [[$sram getMaster] getName]
        && [facing $sram $other $limit]} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    lappend unpaired "[$sram getName] ([pin_face $sram {A_* B_*}])"
  }
}
report sram_facing_pairs "[expr {[llength $srams] - [llength $unpaired]}] of [llength $srams]" \
  "all" [expr {[llength $unpaired] == 0}]
foreach name $unpaired {
  puts "check:   no facing partner: $name"
}

# Each link buffer pair's channel opens onto the PHY's pins of those links
proc channel_on_phy {face pins} {
  set phy_box [$::phy getBBox]
  set covered 0
  foreach sram $::srams {
    if {[[$sram getMaster] getName] ne $::env(LINK_BUFFER_MASTER)} {
      continue
    }
    set box [$sram getBBox]
    if {$face eq "north" && [$box yMin] >= [$phy_box yMax] && [$box xMin] < [$phy_box xMax]} {
      incr covered
    } elseif {$face eq "east" && [$box xMin] >= [$phy_box xMax]} {
      incr covered
    }
  }
  return $covered
}
report link_buffers_by_phy "[channel_on_phy north {}] north, [channel_on_phy east {}] east" \
  "2 north, 2 east" [expr {[channel_on_phy north {}] == 2 && [channel_on_phy east {}] == 2}]

# Scan: every flop a scan flop, and each chain from a scan_in pad through
# scan flops, lockup latches and repair buffers
proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc scan_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master_name [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend loads $inst
    } elseif {$pin eq "D" && [string match sg13g2_dllrq* $master_name]} {
      lappend loads {*}[scan_loads [[$inst findITerm Q] getNet]]
    } elseif {$pin eq "A" && [string match sg13g2_buf_* $master_name]} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $loads
}
set plain 0
set scan 0
set heads {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master_name]} {
    incr scan
    set driver [driver_of [[$inst findITerm SCD] getNet]]
    while {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [[$driver getMaster] isPad]} {
      lappend heads $inst
    }
  } elseif {[string match sg13g2_df* $master_name]} {
    incr plain
  }
}
report scan_flops "$scan scan, $plain plain" "no plain flop" [expr {$plain == 0 && $scan > 0}]
set covered 0
set lengths {}
foreach head $heads {
  set length 0
  set inst $head
  while {$inst ne "" && $length <= $scan} {
    incr length
    set next ""
    foreach load [scan_loads [[$inst findITerm Q] getNet]] {
      if {[string match sg13g2_sdf* [[$load getMaster] getName]]} {
        set next $load
      }
    }
    set inst $next
  }
  lappend lengths $length
  incr covered $length
}
if {[llength $heads]} {
  report scan_chains "[llength $heads] ([join $lengths { + }])" "$target_chains, every scan flop" \
    [expr {[llength $heads] == $target_chains && $covered == $scan}]
} else {
  puts "check: scan chains are not stitched"
}
report scan_chains_setting $::env(SCAN_CHAINS) $target_chains [expr {$::env(SCAN_CHAINS) == $target_chains}]

# Routing layers
set signal_top [lindex [split $::env(SIGNAL_LAYERS) -] end]
set top_level [[$tech findLayer $target_signal_top] getRoutingLevel]
set setting_level [[$tech findLayer $signal_top] getRoutingLevel]
report signal_layers_setting $::env(SIGNAL_LAYERS) "up to $target_signal_top" \
  [expr {$setting_level <= $top_level}]
set stored [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
report signal_layers_design "up to $stored" "up to $target_signal_top" \
  [expr {[$block getMaxRoutingLayer] <= $top_level}]
report supply_layers_setting $::env(SUPPLY_LAYERS) $target_supply_layers \
  [expr {[lsort $::env(SUPPLY_LAYERS)] eq [lsort $target_supply_layers]}]
set used [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire_box [$swire getWires] {
      if {![$wire_box isVia]} {
        dict set used [[$wire_box getTechLayer] getName] 1
      }
    }
  }
}
set strays {}
foreach layer [dict keys $used] {
  if {$layer ni $target_supply_layers && $layer ne "Metal1"} {
    lappend strays $layer
  }
}
report supply_layers_design [lsort [dict keys $used]] "rails on Metal1, straps on the three" \
  [expr {[llength $strays] == 0}]

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all targets met"

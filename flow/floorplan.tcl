# Floorplan of gwadar_chip
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Size the die and the core inside the pad ring
set die $::env(DIE_SIZE_UM)
set ring_inner [expr {$::env(IO_OFFSET_UM) + $::env(IO_DEPTH_UM)}]
set core_low [expr {$ring_inner + $::env(CORE_MARGIN_UM)}]
set core_high [expr {$die - $core_low}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die $die] \
  -core_area [list $core_low $core_low $core_high $core_high]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts "floorplan: die ${die} um, core [format %.2f $core_width] x [format %.2f $core_height] um at ($core_x, $core_y)"

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) \
    -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Keep signals below the supply layers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# Supply nets of cells, macros and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDDA -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -pin_pattern {^VSSA$} -ground

# Pad ring
# Supply pads come from the netlist where the chip top has them, matched by
# the net and side words in their names (u_pad_vdd_west, u_pad_vdda_0,
# u_pad_iovdd_phy), and are created here otherwise.
set supply_masters {
  VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss VDDA sg13g2_IOPadVdd VSSA sg13g2_IOPadVss
  IOVDD_PHY sg13g2_IOPadIOVdd IOVSS_PHY sg13g2_IOPadIOVss
}
set supply_pool {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad*V?? [[$inst getMaster] getName]]} {
    lappend supply_pool [$inst getName]
  }
}

proc take_supply_pad {net side_word row location} {
  set master [dict get $::supply_masters $net]
  set words [split [string tolower $net] _]
  set best ""
  set best_score 0
  foreach name $::supply_pool {
    set inst [$::block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set tokens [split [string tolower $name] _]
    set missing 0
    foreach word $words {
      if {$word ni $tokens} {
        incr missing
      }
    }
    if {$missing} {
      continue
    }
    set score [expr {$side_word in $tokens ? 2 : 1}]
    if {$score > $best_score} {
      set best $name
      set best_score $score
    }
  }
  if {$best eq ""} {
    set best "u_pad_[string tolower $net]_$side_word"
    set suffix 0
    while {[$::block findInst "${best}_$suffix"] ne "NULL"} {
      incr suffix
    }
    set best "${best}_$suffix"
    place_pad -master $master -row $row -location $location $best
    lappend ::created_pads $best
  } else {
    set index [lsearch -exact $::supply_pool $best]
    set ::supply_pool [lreplace $::supply_pool $index $index]
    place_pad -row $row -location $location $best
  }
}

proc pad_of_port {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "floorplan: the pad table names $port, which is no port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  error "floorplan: port $port reaches no pad"
}

proc bus {name first last} {
  set bits {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pad table, in row order: south and north run west to east, west and east
# run south to north. Supply entries name their net.
set pad_table [dict create]
dict set pad_table west [list phy_rst_n {*}[bus scan_in 0 1] scan_en test_mode \
  IOVDD IOVSS rst_n core_clk VDD VSS spi_sclk spi_cs_n spi_mosi spi_miso irq]
dict set pad_table south_west [list VDDA VSSA cxp_in\[0\] cxp_in\[1\] phy_refclk cxp_in\[2\] \
  cxp_in\[3\] VSSA VDDA IOVDD_PHY IOVSS_PHY]
dict set pad_table south_east [list {*}[bus out_data 0 5] IOVDD IOVSS {*}[bus out_data 6 11]]
dict set pad_table east [list {*}[bus out_data 12 20] IOVDD IOVSS out_valid out_line_start \
  out_clk out_fwd_clk out_frame_end VDD VSS {*}[bus out_data 21 29]]
dict set pad_table north [list {*}[bus out_sid 3 0] {*}[bus out_data 47 39] IOVSS IOVDD VSS VDD \
  {*}[bus out_data 38 30] out_ready]

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_DEPTH_UM)
make_fake_io_site -name IOLibCSite -width $::env(IO_DEPTH_UM) -height $::env(IO_DEPTH_UM)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $::env(IO_OFFSET_UM)
place_corners sg13g2_Corner

# Spread a list of pads over a span of a row, first and last at its ends,
# each on a whole micron, the pitch of the ring's sites
set pad_width 80.0
set created_pads {}
proc place_span {row side_word entries start end} {
  set count [llength $entries]
  set pitch [expr {($end - $start - $::pad_width) / ($count - 1)}]
  if {$pitch < $::pad_width} {
    error "floorplan: $count pads do not fit on $side_word between $start and $end um"
  }
  set index 0
  foreach entry $entries {
    set location [expr {round($start + $index * $pitch)}]
    if {[dict exists $::supply_masters $entry]} {
      take_supply_pad $entry $side_word $row $location
    } else {
      place_pad -row $row -location $location [pad_of_port $entry]
    }
    incr index
  }
}

# Leave half a pitch at each corner of a full side
proc place_side {row side_word entries} {
  set count [llength $entries]
  set length [expr {$::die - 2 * $::ring_inner}]
  set space [expr {($length - $count * $::pad_width) / $count}]
  set start [expr {$::ring_inner + $space / 2}]
  place_span $row $side_word $entries $start [expr {$start + $length - $space}]
}

place_side IO_WEST west [dict get $pad_table west]
place_side IO_EAST east [dict get $pad_table east]
place_side IO_NORTH north [dict get $pad_table north]

# The PHY's pads form a ring segment of their own under the PHY, with an
# unfilled gap at each end, so that their vdd and vss rails carry VDDA and
# VSSA apart from the core supply. Each of the first pads stands under the
# PHY pin it serves. Those pins are 80 um apart, as wide as a pad, so the
# pads take 1 um more for a filler and the middle one is centred on its pin.
set phy_master [[ord::get_db] findMaster $::env(PHY_MASTER)]
set pin_centres {}
foreach mterm [$phy_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape yMin] == 0} {
        lappend pin_centres [format %.2f [expr {$core_x + ([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]]
      }
    }
  }
}
set pin_centres [lsort -real -unique $pin_centres]
set segment_pitch [expr {$pad_width + 1.0}]
set middle [expr {([llength $pin_centres] - 1) / 2}]
set segment_start [expr {round([lindex $pin_centres $middle] - $pad_width / 2 - $middle * $segment_pitch)}]
set segment_count [llength [dict get $pad_table south_west]]
set segment_end [expr {$segment_start + ($segment_count - 1) * $segment_pitch + $pad_width}]
if {$segment_start < $ring_inner + 1.0} {
  error "floorplan: the PHY segment starts at $segment_start um, inside the corner"
}
puts [format "floorplan: PHY segment %.2f to %.2f um under %d PHY pins" \
  $segment_start $segment_end [llength $pin_centres]]
place_span IO_SOUTH phy [dict get $pad_table south_west] $segment_start $segment_end
place_span IO_SOUTH south [dict get $pad_table south_east] \
  [expr {$segment_end + $::env(IO_SEGMENT_GAP_UM)}] [expr {$die - $ring_inner}]

set iofill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$iofill
}

# Clear the fill from the segment's end gaps
set gap_spans [list [list $ring_inner $segment_start] \
  [list $segment_end [expr {$segment_end + $::env(IO_SEGMENT_GAP_UM)}]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "PAD_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {[um [$box yMax]] > $ring_inner} {
    continue
  }
  foreach span $gap_spans {
    if {[um [$box xMin]] >= [lindex $span 0] - 0.001 && [um [$box xMax]] <= [lindex $span 1] + 0.001} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
# Put the segment's rails on nets of their own
# The gaps cut the segment's iovdd and iovss off from the rest of the ring,
# so its I/O pair feeds them as IOVDD_PHY and IOVSS_PHY, which the board
# joins to IOVDD and IOVSS.
set segment_rails {vdd VDDA POWER vss VSSA GROUND iovdd IOVDD_PHY POWER iovss IOVSS_PHY GROUND}
set segment_pads {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isPad] && [um [$box yMax]] <= $ring_inner
      && [um [$box xMin]] >= $segment_start && [um [$box xMax]] <= $segment_end} {
    lappend segment_pads [$inst getName]
  }
}
foreach {pin net_name type} $segment_rails {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType $type
  }
  foreach name $segment_pads {
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
}
connect_by_abutment

# Bond pads over every pad, as the kit's flow does
set bonded {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend bonded [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 -70.0] $bonded
remove_io_rows
puts "floorplan: [llength $bonded] pads, [llength $created_pads] of them supply pads"

global_connect

# Check that the segment's rails landed on their own nets
foreach name $segment_pads {
  set inst [$block findInst $name]
  foreach {pin net type} $segment_rails {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne $net} {
      error "floorplan: $name/$pin is on [[$iterm getNet] getName], not $net"
    }
  }
}

# Keep the forwarded clock's delay chain, which centres the output window
set forward_cells [get_cells u_core.u_fwd_clock.*]
if {[llength $forward_cells] != 4} {
  error "floorplan: the forwarded clock has [llength $forward_cells] cells, not 4"
}
set_dont_touch $forward_cells

# Remove the buffers that synthesis added and spread the tie cells
remove_buffers
foreach {cell port} [concat $::env(TIELO_CELL) $::env(TIEHI_CELL)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# Macros
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {
    string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]
    || [string match *lgcp* [$master getName]]}]
}

proc clock_pins {} {
  return {CLK A_CLK B_CLK GATE GATE_N}
}

# Find the registers and macro ports that a PHY channel clocks, through the
# clock muxes and gates in front of them
proc clocked_by {phy pin} {
  set sinks [dict create]
  set visited [dict create]
  set queue [list [[$phy findITerm $pin] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      if {[is_sequential $inst] && ![string match *lgcp* [[$inst getMaster] getName]]} {
        if {$pin_name in [clock_pins]} {
          dict set sinks [$inst getName] $pin_name
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $sinks
}

set phy_instances [instances_of $::env(PHY_MASTER)]
if {[llength $phy_instances] != 1} {
  error "floorplan: expected one $::env(PHY_MASTER), found [llength $phy_instances]"
}
set phy [lindex $phy_instances 0]
set link_buffers [instances_of $::env(LINK_BUFFER_MASTER)]
set banks [instances_of $::env(BANK_MASTER)]
if {[llength $link_buffers] != 4 || [llength $banks] != 8} {
  error "floorplan: expected 4 link buffers and 8 banks, found [llength $link_buffers] and [llength $banks]"
}

# Name each link buffer by the PHY channel that clocks its write port
set link_domain [dict create]
for {set link 0} {$link < 4} {incr link} {
  set sinks [clocked_by $phy rx${link}_clk]
  dict set link_domain $link $sinks
  foreach buffer $link_buffers {
    if {[dict exists $sinks [$buffer getName]]} {
      set link_buffer($link) $buffer
    }
  }
  if {![info exists link_buffer($link)]} {
    error "floorplan: no link buffer is written on rx${link}_clk"
  }
  puts "floorplan: link $link buffer [$link_buffer($link) getName], [dict size $sinks] registers on rx${link}_clk"
}

proc place {inst x y orientation args} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation {*}$args
  $inst setPlacementStatus FIRM
}

set halo $::env(MACRO_HALO_UM)
set keepout $::env(PHY_KEEPOUT_UM)
set buffer_master [[lindex $link_buffers 0] getMaster]
set buffer_long [um [$buffer_master getWidth]]
set buffer_short [um [$buffer_master getHeight]]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set phy_width [um [[$phy getMaster] getWidth]]
set phy_height [um [[$phy getMaster] getHeight]]

# The PHY takes the south-west corner of the core, analog face south over its
# own pad segment, and channel pins on its north and east faces.
# Its pins sit on the tracks when its origin is on the track grid, which
# the core's corner is.
place $phy $core_x $core_y R0 -exact
set phy_north [expr {$core_y + $phy_height}]
set phy_east [expr {$core_x + $phy_width}]

# Links 0 and 1 enter through the PHY's north face. Their buffers stand
# against the west edge on either side of a channel that starts at the
# keep-out, pins facing it, so that each receiver, its buffer's write port,
# its recovered-clock tree and the buffer's read flops share that channel.
# A strip stays free between each buffer and the core edge, because no
# signal crosses an SRAM, and the pads beside it route into the core there.
# Buffer 1 stands higher than buffer 0 for the same reason: its supply vias
# leave Metal5 almost no room over it, so the channel's wires to the core
# pass east beneath it.
set channel $::env(LINK_CHANNEL_UM)
set edge $::env(LINK_EDGE_UM)
set column_west [expr {$core_x + $edge}]
set column_bottom [expr {$phy_north + $keepout + $halo}]
set stagger $::env(LINK_STAGGER_UM)
place $link_buffer(0) $column_west $column_bottom R90
place $link_buffer(1) [expr {$column_west + $buffer_short + $channel}] \
  [expr {$column_bottom + $stagger}] R270
set north_channel [list [expr {$column_west + $buffer_short}] [expr {$phy_north + $keepout}] \
  [expr {$column_west + $buffer_short + $channel}] [expr {$column_bottom + $stagger + $buffer_long}]]

# Links 2 and 3 enter through the east face. Their buffers lie along the
# south edge either side of a channel level with that face.
set row_west [expr {$phy_east + $keepout + $halo}]
set row_south [expr {$core_y + $edge}]
place $link_buffer(2) $row_west $row_south MX
place $link_buffer(3) $row_west [expr {$row_south + $buffer_short + $channel}] R0
set east_channel [list [expr {$phy_east + $keepout}] [expr {$row_south + $buffer_short}] \
  [expr {$row_west + $buffer_long}] [expr {$row_south + $buffer_short + $channel}]]

# The banks form two columns of four in the north-east, each column two
# facing pairs around a channel for their pin registers. The crossbar root
# and the unpack lanes sit south and west of the array, next to the link
# buffers' read pins, and the drain and output registers sit in the margin
# toward the north and east pads.
set margin $::env(BANK_MARGIN_UM)
set bank_channel $::env(BANK_CHANNEL_UM)
set column_gap $::env(BANK_COLUMN_GAP_UM)
set right_x [expr {$core_x + $core_width - $margin - $bank_width}]
set left_x [expr {$right_x - $column_gap - $bank_width}]
set top [expr {$core_y + $core_height - $margin}]
set pair_height [expr {2 * $bank_height + $bank_channel}]
set bank_rows [list \
  [list [expr {$top - 2 * $pair_height - $halo}] MX] \
  [list [expr {$top - $pair_height - $halo - $bank_height}] R0] \
  [list [expr {$top - $pair_height}] MX] \
  [list [expr {$top - $bank_height}] R0]]
set index 0
foreach x [list $left_x $right_x] {
  foreach row $bank_rows {
    place [lindex $banks $index] $x {*}$row
    incr index
  }
}

# Check the macros against each other and the core
set macros [concat [list $phy] $link_buffers $banks]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  puts [format "floorplan: %-48s %-5s (%8.2f %8.2f) - (%8.2f %8.2f)" [$inst getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Cut the rows inside each macro's halo, which also clears the PHY keep-out
cut_rows -halo_width_x $halo -halo_width_y $halo

# Clear the rows a little beyond the keep-out too, because the grid's straps
# stop short of it and a rail right at its edge would get no via
set clearance 4.0
set cleared [list [expr {$core_x * $dbu}] [expr {$core_y * $dbu}] \
  [expr {($phy_east + $keepout + $clearance) * $dbu}] [expr {($phy_north + $keepout + $clearance) * $dbu}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $cleared 1] || [$box yMin] >= [lindex $cleared 3]
      || [$box xMax] <= [lindex $cleared 0] || [$box xMin] >= [lindex $cleared 2]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set keep_from [expr {int(ceil(double([lindex $cleared 2] - [$box xMin]) / $site_width))}]
  set sites [expr {[$row getSiteCount] - $keep_from}]
  set name [$row getName]
  set orient [$row getOrient]
  set origin_x [expr {[$box xMin] + $keep_from * $site_width}]
  set origin_y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
  }
}

# Keep every cell out of the PHY's keep-out on its north and east faces
set keepout_north [list $core_x $phy_north [expr {$phy_east + $keepout}] [expr {$phy_north + $keepout}]]
set keepout_east [list $phy_east $core_y [expr {$phy_east + $keepout}] [expr {$phy_north + $keepout}]]
foreach box [list $keepout_north $keepout_east] {
  create_blockage -region $box
}

# Fix each channel's test clock mux just outside the keep-out at its PHY pin
# The PHY's rxN_clk pins carry a 200 fF limit. Left to the placer, link 1's
# mux stood among its loads at (708, 1251) um, and the pin drove 343.7 fF
# up the channel between link buffers 0 and 1 (run r42). With the mux on the
# nearest row in front of the pin, the pin sees a wire of about 50 um and
# the mux drives the tree.
set phy_box [$phy getBBox]
for {set link 0} {$link < 4} {incr link} {
  set pin [$phy findITerm rx${link}_clk]
  set loads {}
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set mux [lindex $loads 0]
  if {[llength $loads] != 1 || ![string match sg13g2_mux2* [[$mux getMaster] getName]]} {
    error "floorplan: rx${link}_clk drives [llength $loads] cells, not one clock mux"
  }

  # Aim at the keep-out's edge straight out from the pin
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$mux getMaster] getWidth]
  set height [[$mux getMaster] getHeight]
  if {[$phy_box yMax] - $pin_y < [$phy_box xMax] - $pin_x} {
    set target_x $pin_x
    set target_y [expr {[$phy_box yMax] + round($keepout * $dbu)}]
  } else {
    set target_x [expr {[$phy_box xMax] + round($keepout * $dbu)}]
    set target_y [expr {$pin_y - $height / 2}]
  }

  # Take the nearest site of a row that can hold the mux
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    if {[$box dx] < $width} {
      continue
    }
    set steps [expr {round(double($target_x - [$box xMin]) / $site_width)}]
    set x [expr {min(max([$box xMin] + $steps * $site_width, [$box xMin]),
      [$box xMin] + (([$box dx] - $width) / $site_width) * $site_width)}]
    set y [$box yMin]
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y [$row getOrient]]
    }
  }
  lassign $best distance x y orientation
  $mux setOrient $orientation
  $mux setLocation $x $y
  $mux setPlacementStatus FIRM
  puts [format "floorplan: %s fixed at (%.2f %.2f) um, %.0f um from rx%d_clk" [$mux getName] \
    [um $x] [um $y] [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] $link]
}

# Fence each link receiver, that is every cell on its recovered clock and
# the logic between those registers, into its half of the channel
proc domain_logic {domains} {
  # Label each register by its link, then mark the logic that each link's
  # registers reach before the next register
  set owner [dict create]
  set reached [dict create]
  foreach inst [$::block getInsts] {
    if {![is_sequential $inst] && ![[$inst getMaster] isPad]} {
      continue
    }
    set label other
    dict for {link sinks} $domains {
      if {[dict exists $sinks [$inst getName]]} {
        set label $link
      }
    }
    if {[[$inst getMaster] isBlock]} {
      set label other
    }
    dict set owner [$inst getName] $label
    set queue {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[is_sequential $sink] || [[$sink getMaster] isPad]} {
          continue
        }
        set name [$sink getName]
        if {[dict exists $reached $name] && $label in [dict get $reached $name]} {
          continue
        }
        dict lappend reached $name $label
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set members [dict create]
  dict for {name label} $owner {
    if {$label ne "other"} {
      dict lappend members $label $name
    }
  }
  dict for {name labels} $reached {
    if {[llength $labels] == 1 && [lindex $labels 0] ne "other"} {
      dict lappend members [lindex $labels 0] $name
    }
  }
  return $members
}
set members [domain_logic $link_domain]

# The tie cells on a link buffer's constant pins join that link's region,
# because the buffer's pins face the channel and a tie cell outside it
# would need a wire around the buffer
for {set link 0} {$link < 4} {incr link} {
  set ties 0
  foreach iterm [$link_buffer($link) getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set cell [$driver getInst]
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[$cell getMaster] getName]]} {
        dict lappend members $link [$cell getName]
        incr ties
      }
    }
  }
  puts "floorplan: link $link buffer has $ties tie cells"
}

# Each region is its half of the channel and runs on past the far end of
# the buffers, because the halos take most of the channel's rows
set half [expr {$channel / 2.0}]
set reach $::env(LINK_REGION_REACH_UM)
lassign $north_channel x1 y1 x2 y2
set y2 [expr {$y2 + $reach}]
set fence(0) [list $x1 $y1 [expr {$x1 + $half}] $y2]
set fence(1) [list [expr {$x1 + $half}] $y1 $x2 $y2]
lassign $east_channel x1 y1 x2 y2
set x2 [expr {$x2 + $reach}]
set fence(2) [list $x1 $y1 $x2 [expr {$y1 + $half}]]
set fence(3) [list $x1 [expr {$y1 + $half}] $x2 $y2]
for {set link 0} {$link < 4} {incr link} {
  set region [odb::dbRegion_create $block link$link]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region link$link]
  lassign $fence($link) x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set count 0
  set area 0.0
  if {[dict exists $members $link]} {
    foreach name [dict get $members $link] {
      set inst [$block findInst $name]
      $group addInst $inst
      incr count
      set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  set box_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  puts [format "floorplan: region link%d, %d cells, %.0f um2 in %.0f um2" $link $count $area $box_area]
}

# Fence the SPI target beside its pads
# Left to the placer, the SPI registers went to both sides of link buffer 1,
# over which no clock wire passes, and the SPI tree's upper nets went round
# the buffer at up to 7 times their length (run r40). The registers on the
# SPI clock and the logic between them get a square at the west core edge,
# level with the SPI pads. The global placer takes the keep-out's blockages
# (46,093 um2) off every region's area, so a square sized for the cells
# alone (136 um) read as overfull there (utilization -27.6%). SPI_REGION_UM
# is well above that.
set spi_sinks [clocked_by [$block findInst [pad_of_port spi_sclk]] p2c]
set spi_members [dict get [domain_logic [dict create spi $spi_sinks]] spi]

# Add the logic that feeds only SPI cells, such as the read data's load
# gates, which the core's registers reach too, so that none of the SPI
# registers' input logic stays behind in the core
set spi_cells [dict create]
foreach name [concat $spi_members [dict keys $spi_sinks]] {
  dict set spi_cells $name 1
}
set added 1
while {$added} {
  set added 0
  foreach name [dict keys $spi_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $spi_cells [$cell getName]]
            || [is_sequential $cell] || [[$cell getMaster] isPad]
            || [$cell getGroup] ne "NULL"} {
          continue
        }
        set inside 1
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $spi_cells [[$load getInst] getName]]} {
                set inside 0
              }
            }
          }
        }
        if {$inside} {
          dict set spi_cells [$cell getName] 1
          lappend spi_members [$cell getName]
          set added 1
        }
      }
    }
  }
}
set spi_area 0.0
foreach name $spi_members {
  set master [[$block findInst $name] getMaster]
  set spi_area [expr {$spi_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set pad_ys {}
foreach port {spi_sclk spi_cs_n spi_mosi spi_miso} {
  set box [[$block findInst [pad_of_port $port]] getBBox]
  lappend pad_ys [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
}
set spi_side $::env(SPI_REGION_UM)
set spi_centre [expr {([tcl::mathfunc::min {*}$pad_ys] + [tcl::mathfunc::max {*}$pad_ys]) / 2.0}]
set spi_box [list $core_x [expr {$spi_centre - $spi_side / 2}] [expr {$core_x + $spi_side}] \
  [expr {$spi_centre + $spi_side / 2}]]
foreach inst $macros {
  set box [$inst getBBox]
  lassign $spi_box x1 y1 x2 y2
  if {[um [$box xMin]] - $halo < $x2 && $x1 < [um [$box xMax]] + $halo
      && [um [$box yMin]] - $halo < $y2 && $y1 < [um [$box yMax]] + $halo} {
    error "floorplan: the SPI region meets [$inst getName]'s halo"
  }
}
set region [odb::dbRegion_create $block spi]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region spi]
lassign $spi_box x1 y1 x2 y2
odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
  [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
foreach name $spi_members {
  $group addInst [$block findInst $name]
}
puts [format "floorplan: region spi, %d cells on %d registers, %.0f um2 in (%.1f %.1f) - (%.1f %.1f)" \
  [llength $spi_members] [dict size $spi_sinks] $spi_area $x1 $y1 $x2 $y2]

write_db $::env(OUTPUT)

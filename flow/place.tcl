# Global placement and repair of gwadar_chip
read_db $::env(BUILD_DIR)/4_pdn.odb
source flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold the test pins as sign-off does. With them free, the clock muxes put
# core_clk on every domain and the crossings become false same-clock paths.
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# Keep timing-driven buffering off the nets that reach the SPI region
# That buffering stopped on two of the region's wide nets and then on the
# rst_n pad's net, one after the other (RSZ-2008, wire step options empty).
# The repair after placement buffers them.
set spi_nets {}
foreach inst [[$block findGroup spi] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend spi_nets $net
    }
  }
}
puts "place: [llength $spi_nets] nets of the SPI region held from buffering during global placement"

# Place
set timing_driven [expr {$::env(TIMING_DRIVEN) ? "-timing_driven" : ""}]
puts "place: global placement at density $::env(PLACE_DENSITY) $timing_driven"
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$timing_driven
foreach net $spi_nets {
  $net setDoNotTouch 0
}

# Stitch the scan chains by location
# Flops are grouped by the clock that reaches them in shift (the clock mux,
# pad or gate at the root of their tree, and its edge). A flop whose output
# feeds only the next flop's data input is kept just ahead of it, so that a
# synchronizer's first stage feeds nothing but its second. Each group is
# ordered along rows of bands, the groups follow one another with a lockup
# latch between two of them, and the sequence is cut into the chains.
set scan_band_um 60.0

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none 0]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] [expr {$inverted % 2}]]
    }
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_inv_* {
        incr inverted
        set iterm [$cell findITerm A]
      }
      sg13g2_buf_* {
        set iterm [$cell findITerm A]
      }
      sg13g2_*lgcp_* {
        set iterm [$cell findITerm CLK]
      }
      default {
        return [list [$cell getName] [expr {$inverted % 2}]]
      }
    }
  }
  return [list deep 0]
}

proc band_key {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [expr {int($y / ($::scan_band_um * $::dbu))}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# Group by clock root and edge
set groups [dict create]
foreach inst $scan_flops {
  set key [join [clock_root $inst] /]
  dict lappend groups $key $inst
  set group_of([$inst getName]) $key
}

# Pair a flop with the one flop that its output alone feeds
foreach inst $scan_flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  set name [$inst getName]
  set next_name [$next getName]
  if {[[$load getMTerm] getName] ne "D" || ![info exists group_of($next_name)]
      || $group_of($next_name) ne $group_of($name) || [info exists previous($next_name)]
      || $next_name eq $name} {
    continue
  }
  # Refuse a link that would close a ring
  set walk $name
  while {[info exists previous($walk)]} {
    set walk $previous($walk)
  }
  set tail $next_name
  while {[info exists following($tail)]} {
    set tail $following($tail)
  }
  if {$walk eq $next_name || $tail eq $name} {
    continue
  }
  set following($name) $next_name
  set previous($next_name) $name
}

# Order each group's runs along the bands; falling-edge groups come first
set sequence {}
set ordered_groups [concat \
  [lsort [lsearch -all -inline -glob [dict keys $groups] */1]] \
  [lsort [lsearch -all -inline -glob [dict keys $groups] */0]]]
foreach key $ordered_groups {
  set heads {}
  foreach inst [dict get $groups $key] {
    if {![info exists previous([$inst getName])]} {
      lappend heads [concat [band_key $inst] [list $inst]]
    }
  }
  foreach head [lsort -command {apply {{a b} {
      if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
      return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
    }}} $heads] {
    set inst [lindex $head 2]
    set run [list $inst]
    set name [$inst getName]
    while {[info exists following($name)]} {
      set name $following($name)
      lappend run [$block findInst $name]
    }
    lappend sequence $run
  }
}

# Cut the sequence of runs into the chains, nearly equal in length
set chain_count $::env(SCAN_CHAINS)
set target [expr {double([llength $scan_flops]) / $chain_count}]
set chains {}
set current {}
foreach run $sequence {
  if {[llength $current] >= $target && [llength $chains] < $chain_count - 1} {
    lappend chains $current
    set current {}
  }
  lappend current {*}$run
}
lappend chains $current

proc pad_net {port pin} {
  set bterm [$::block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} {
      set pad_pin [$pad findITerm $pin]
      if {[$pad_pin getNet] eq "NULL"} {
        $pad_pin connect [odb::dbNet_create $::block "${port}_$pin"]
      }
      return [$pad_pin getNet]
    }
  }
  error "place: no pad on $port"
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $::block "[$inst getName]_scan"]
  }
  return [$q getNet]
}

set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster [lindex $::env(TIEHI_CELL) 0]]
set lockups 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set source [pad_net "scan_in\[$chain\]" p2c]
  set previous_flop ""
  foreach inst $flops {
    set launch_group [expr {$previous_flop eq "" ? "" : $group_of([$previous_flop getName])}]
    if {[string match */0 $launch_group] && $launch_group ne $group_of([$inst getName])} {
      # Hold the data for half a cycle of the launching clock across groups.
      # Falling-edge groups come first and need none.
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      set high [odb::dbNet_create $block "${name}_high"]
      [$tie findITerm [lindex $::env(TIEHI_CELL) 1]] connect $high
      [$latch findITerm RESET_B] connect $high
      set source [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $source
      set box [$previous_flop getBBox]
      foreach cell [list $latch $tie] {
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
      }
      incr lockups
    }
    [$inst findITerm SCD] connect $source
    set source [output_net $inst]
    set previous_flop $inst
  }

  # Hand the chain's end to the output mux in front of out_data[chain]
  set net [pad_net "out_data\[$chain\]" c2p]
  set mux ""
  while {$mux eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set mux $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$mux eq "" || ![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
    error "place: out_data\[$chain\] is not driven by a scan output mux"
  }
  set scan_pin [$mux findITerm A1]
  set old [$scan_pin getNet]
  $scan_pin disconnect
  $scan_pin connect $source
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  puts "place: scan chain $chain, [llength $flops] flops, from scan_in\[$chain\] to [$mux getName]"
}
puts "place: [dict size $groups] clock groups, $lockups lockup latches"

# Repair slew, capacitance, fanout and long wires, then legalize. The scan
# enable is freed first, because repair passes a net held constant by, and
# this one reaches every scan flop.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

join_region_groups $block $::env(MACRO_HALO_UM)

# Let legalization move a cell far, because the output flops of the pads
# under the lying link buffers find free rows only beyond their regions
detailed_placement -max_displacement {600 600}
global_connect
check_placement -verbose
estimate_parasitics -placement
report_design_area

write_db $::env(OUTPUT)

# Check the macros: inside the core, on the grid, fixed and apart
set failures 0
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    puts "place: FAIL macro [$inst getName]: [join $problems {, }]"
    incr failures
  }
}
puts "place: [llength $macros] macros checked"

# Check that every supply pin is on a net, and that the core nets reach
# every cell and macro. The PHY supplies are checked in the grid stage.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$floating < 20} {
        puts "place: FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
      incr floating
    }
  }
}
puts "place: $floating supply pins on no net"
incr failures $floating
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "place: FAIL $net: $message"
    incr failures
  }
}

if {$failures} {
  error "place: $failures failures"
}

# Core utilization of the routed chip
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set planned_pct 52.0

# Sort the instances by master
set cell_count 0
set cell_area 0.0
set skipped_area 0.0
set sram_count 0
set sram_area 0.0
set phy_count 0
set phy_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    if {$name eq $::env(PHY_MASTER)} {
      incr phy_count
      set phy_area [expr {$phy_area + $area}]
    } else {
      incr sram_count
      set sram_area [expr {$sram_area + $area}]
    }
  } elseif {[string match CORE* $type]} {
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match {sg13g2_fill_*} $name] \
        || [string match {sg13g2_decap_*} $name]} {
      set skipped_area [expr {$skipped_area + $area}]
    } else {
      incr cell_count
      set cell_area [expr {$cell_area + $area}]
    }
  }
}

# Core area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $cell_count == 0 || $phy_count != 1 || $sram_count == 0} {
  error "cannot measure: core $core_area um2, $cell_count cells, $sram_count SRAMs, $phy_count PHY"
}
set utilization [expr {100.0 * ($cell_area + $sram_area + $phy_area) / $core_area}]

puts [format "utilization: core %.1f x %.1f um, %.0f um2" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "utilization: %d standard cells, %.0f um2 (fill and decap apart, %.0f um2)" \
  $cell_count $cell_area $skipped_area]
puts [format "utilization: %d SRAMs, %.0f um2; PHY %.0f um2" $sram_count $sram_area $phy_area]
puts [format "utilization: %.1f%% of the core, against %.0f%% planned at freeze (%+.1f points)" \
  $utilization $planned_pct [expr {$utilization - $planned_pct}]]
puts [format "RESULT %.2f %.0f" $utilization $cell_area]

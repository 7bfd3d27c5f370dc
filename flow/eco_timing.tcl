# Timing ECO on the routed gwadar_chip, one mode a session
read_db $::env(ECO_INPUT)
source flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/eco_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(MODE)
set started [clock seconds]

set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Read the extracted parasitics over a placement estimate
# Nets that the SPEF holds take its values. The estimate stays on the nets
# that an earlier session of this stage added, and the resizer estimates the
# nets that it changes here.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}

# Leave the output port to its own repair
# With both corners loaded the forwarded clock takes the slow corner's
# latency against the fast corner's data (-3.8 ns of false hold slack on the
# port, run r11), so the port is judged one corner a session.
if {[llength $corners] > 1 && $mode eq "func"} {
  set port_outputs [get_ports {out_data[*] out_sid[*] out_valid out_line_start out_frame_end}]
  set_false_path -to $port_outputs
}

# Report slack at each corner, and the pins over a capacitance or slew limit
# apart from the pads' board side
proc eco_figures {label} {
  set counts {}
  foreach corner $::corners {
    set setup [sta::worst_slack -corner $corner -max]
    set tns [sta::total_negative_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set hold_tns [sta::total_negative_slack -corner $corner -min]
    puts [format "eco: %-8s %-5s %-4s setup %7.3f ns, tns %9.3f ns, hold %7.3f ns, tns %8.3f ns" \
      $label $::mode $corner $setup $tns $hold $hold_tns]
  }
  foreach check {capacitance slew} {
    sta::redirect_string_begin
    report_check_types -max_$check -violators -no_line_splits
    set text [sta::redirect_string_end]
    set pads 0
    set cells 0
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
      if {[string match u_pad_*/pad $pin]} {
        incr pads
      } else {
        incr cells
      }
    }
    lappend counts $cells $pads
  }
  puts [format "eco: %-8s %-5s capacitance violations %d (and %d pad pins), slew violations %d (and %d pad pins)" \
    $label $::mode {*}$counts]
}

# Report only when no output is asked for. The session runs the script at
# its top level, where return is an error, so it ends with exit.
if {![info exists ::env(ECO_OUTPUT)]} {
  eco_figures result
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  exit
}
eco_figures before

# Record cells and connections ahead of the repair
set masters [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Repair within the stage's effort
# Slew and capacitance limits do not depend on the mode, so they are
# repaired once, in the functional session.
# The margins cover the nets that the repair changes, which it sees only
# as placement estimates: on run r20's database one round left 69 pins over
# their capacitance limit on its own extraction, most within 0.1 pF of it.
# Nets that are over the fanout limit only with their antenna diodes are
# kept from the electrical repair, since sign-off leaves diodes out of the
# fanout: in runs r27 and r28 the buffers that it put on them cost up to
# 0.9 ns on the paths to u_core.head_ready.
# With ECO_MEND_ONLY, mend the pins over a limit and nothing else
# A further full round clears such pins but adds buffers whose routes
# make new ones (run r33: round 3 cleared three pins and left two others).
if {[info exists ::env(ECO_MEND_ONLY)] && $::env(ECO_MEND_ONLY)} {
  mend_limits $block $::env(ECO_LIMIT_BUFFER)
  eco_figures mended
} else {
  if {$mode eq "func"} {
    set held {}
    if {$::env(ECO_HOLD_DIODE_FANOUT)} {
      set held [diode_fanout_nets $block $::env(DIODE_CELL) $::env(ECO_MAX_FANOUT)]
      foreach net $held {
        puts "eco: [$net getName] kept from the electrical repair, over the fanout limit only with its antenna diodes"
        $net setDoNotTouch 1
      }
    }
    repair_design -slew_margin $::env(ECO_DESIGN_MARGIN_PCT) -cap_margin $::env(ECO_DESIGN_MARGIN_PCT) -verbose
    mend_limits $block $::env(ECO_LIMIT_BUFFER)
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $::env(ECO_DESIGN_MARGIN_PCT) -cap_margin $::env(ECO_DESIGN_MARGIN_PCT) -verbose
    set_case_analysis 0 [get_ports test_mode]
    foreach net $held {
      $net setDoNotTouch 0
    }
    eco_figures mended
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -repair_tns $::env(ECO_SETUP_TNS_PCT) \
    -max_passes $::env(ECO_SETUP_PASSES) -verbose
  # Where a setup miss is left, take out the buffer runs that stand along a
  # detour on the worst violating paths, so that their driver reaches the
  # load straight, then repair the limits and setup again. The names are
  # listed one by one: remove_buffers with no name strips every buffer.
  set detours [dict create]
  foreach corner $corners {
    if {$::env(ECO_DETOUR_PATHS) > 0 && [sta::worst_slack -corner $corner -max] < 0} {
      set detours [dict merge $detours [detour_buffers $block $::env(ECO_DETOUR_RATIO) \
        $::env(ECO_DETOUR_EXCESS_UM) $::env(ECO_DETOUR_PATHS)]]
    }
  }
  dict for {name reason} $detours {
    puts "eco: detour buffer $name, $reason"
  }
  if {[dict size $detours]} {
    remove_buffers {*}[dict keys $detours]
    puts "eco: [dict size $detours] buffers along detours removed"
    eco_figures unchained
    repair_design -slew_margin $::env(ECO_DESIGN_MARGIN_PCT) -cap_margin $::env(ECO_DESIGN_MARGIN_PCT) -verbose
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -repair_tns $::env(ECO_SETUP_TNS_PCT) \
      -max_passes $::env(ECO_SETUP_PASSES) -verbose
  }
  # Hold is repaired to three times the flow's margin here: on run r20's
  # database a memory input that the second round had repaired to +0.054 ns on
  # its estimate read -0.047 ns on the extraction of its routes.
  repair_timing -hold -hold_margin [expr {3 * $::env(HOLD_MARGIN_NS)}] -setup_margin 0.0 \
    -max_buffer_percent $::env(ECO_HOLD_BUFFER_PCT) -verbose
  eco_figures repaired
}

# Find the new and the resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: $mode repair added or resized [llength $changed] cells"

# Take the new cells that stand where no row is to the rows beside their
# pins. A resized cell keeps its legal origin, even where its larger master
# now reaches past the end of its row.
set added [lmap inst $changed {
  if {[dict exists $masters [$inst getName]]} continue
  set inst
}]
puts "eco: [pull_into_rows $block $added] new cells taken out of memories and keep-outs"

# Free the decap sites round each of them
set points [lmap inst $changed {$inst getLocation}]
puts "eco: [free_decaps $block $points $::env(ECO_DECAP_REACH_UM)] decap cells removed beside them"

# Legalize the new and resized cells only
# Every other cell is locked, so that legalization takes each changed cell
# to the nearest free site beside the pins it serves and moves nothing else.
set changed_names [dict create]
set origins [dict create]
foreach inst $changed {
  dict set changed_names [$inst getName] 1
  dict set origins [$inst getName] [$inst getLocation]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM}} {
    continue
  }
  if {[dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus PLACED
  } else {
    $inst setPlacementStatus LOCKED
  }
  lappend locked $inst
}

# Give a changed cell that lies in a link region the region's group, since
# legalization keeps every other cell out of it
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]
  foreach inst $changed {
    lassign [$inst getLocation] x y
    if {[$inst getGroup] eq "NULL" && $x >= [$box xMin] && $x < [$box xMax]
        && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
    }
  }
}
# A cell that the repair put where no row is near, such as a hold buffer
# beside a PHY pin in the keep-out, finds no free site within the decaps
# removed round it (run r19: DPL-0017 on one hold buffer of a PHY capture
# path). Legalization then runs again with the decaps removed three and
# nine times as far round every changed cell.
set reach $::env(ECO_DECAP_REACH_UM)
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_placement} message]} {
    break
  }
  if {$attempt >= 2} {
    error "eco: legalization of the changed cells stopped three times: $message"
  }
  set reach [expr {$reach * 3}]
  puts "eco: legalization stopped ($message); decaps removed within $reach um of each changed cell"
  puts "eco: [free_decaps $block $points $reach] more decap cells removed"
}
foreach inst $locked {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
global_connect
check_placement -verbose

# Report how far legalization took the changed cells
set moves [lsort -real -decreasing -index 0 [lmap inst $changed {
  lassign [dict get $origins [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  list [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}] [$inst getName]
}]]
set total [tcl::mathop::+ 0.0 {*}[lmap move $moves {lindex $move 0}]]
puts [format "eco: legalization moved the changed cells by %.1f um on average" \
  [expr {$total / max(1, [llength $moves])}]]
foreach move [lrange $moves 0 4] {
  puts [format "eco: %s moved %.1f um" [lindex $move 1] [lindex $move 0]]
}

# Unroute every net whose pins changed or moved, and list it for routing
# The routing session routes the nets of both modes' sessions globally and
# in detail, so that a net that both sessions change gets one set of guides.
set listed {}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_names [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {!$touched} {
    continue
  }
  lappend listed $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set channel [open [file rootname $::env(ECO_OUTPUT)]_nets.txt w]
puts $channel [join $listed \n]
close $channel
puts "eco: [llength $listed] nets changed, $rerouted of them unrouted"

eco_figures legal
report_design_area
puts "eco: $mode repair took [expr {[clock seconds] - $started}] s"
write_db $::env(ECO_OUTPUT)

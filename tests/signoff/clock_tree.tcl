# Clock tree figures at one corner
source tests/signoff/load_corner.tcl

set corner $::env(CORNER)
set failures 0

# Update the timer, so that the generated clock has its waveform
find_timing_paths -path_delay max
report_clock_properties

# Check that every clock of the functional mode is defined
foreach name {core_clk rx0_clk rx1_clk rx2_clk rx3_clk out_clk out_fwd_clk spi_clk} {
  if {[llength [get_clocks -quiet $name]] == 0} {
    puts "clock_tree: $corner: FAIL, no clock $name"
    incr failures
  }
}

# Read an arrival, empty where the timer left it unset
proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Insertion delay at each register clock pin, to the rising pin edge that the
# register acts on. Both ends of the range use the late arrival, so the skew
# carries no derate spread.
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_edge fall_edge
  set generated [$clock is_generated]
  if {$generated} {
    set sinks [lmap source [$clock sources] {sta::find_pin [get_full_name $source]}]
  } else {
    # Drop the pins that the clock cannot reach under the case analysis, since
    # all_registers looks through the test-mode clock muxes. List the macro
    # clock pins apart, so that the skew is that of the registers.
    set sinks {}
    set macro_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {$name ni [lmap seen [get_property $pin clocks] {get_full_name $seen}]} continue
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend macro_pins $pin
      } else {
        lappend sinks $pin
      }
    }
    if {[llength $macro_pins]} {
      set macro_late {}
      foreach pin $macro_pins {
        set late [arrival $pin arrival_max_rise]
        if {$late eq ""} {
          puts "clock_tree: $corner: FAIL, no arrival at [get_full_name $pin]"
          incr failures
          continue
        }
        lappend macro_late [expr {$late - $rise_edge}]
      }
      if {[llength $macro_late]} {
        puts [format "clock_tree: %s: %s reaches %d macro clock pins at %.3f to %.3f ns" $corner $name \
          [llength $macro_pins] [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late]]
      }
    }
  }
  if {[llength $sinks] == 0} {
    puts "clock_tree: $corner: FAIL, $name reaches no register"
    incr failures
    continue
  }
  set late_min 1e9
  set late_max -1e9
  set early_min 1e9
  set unset 0
  set shared 0
  set inverted 0
  foreach pin $sinks {
    set late [arrival $pin arrival_max_rise]
    set early [arrival $pin arrival_min_rise]
    set late_fall [arrival $pin arrival_max_fall]
    if {$late eq "" || $early eq "" || $late_fall eq ""} {
      incr unset
      continue
    }
    if {[llength [get_property $pin clocks]] > 1} {
      incr shared
    }

    # Count from the source edge that made the rising pin edge. Behind an
    # inverting branch (a falling-edge register mapped to a rising flop), that
    # is the falling edge, and the pin then falls before it rises.
    set edge $rise_edge
    if {!$generated && $late_fall < $late} {
      set edge $fall_edge
      incr inverted
    }
    set early [expr {$early - $edge}]
    set late [expr {$late - $edge}]
    if {$late < $late_min} {
      set late_min $late
      set first_pin [get_full_name $pin]
    }
    if {$late > $late_max} {
      set late_max $late
      set last_pin [get_full_name $pin]
    }
    set early_min [expr {min($early_min, $early)}]
  }
  if {$unset} {
    puts "clock_tree: $corner: FAIL, $unset of [llength $sinks] sinks of $name have no arrival"
    incr failures
    continue
  }
  if {$shared} {
    puts "clock_tree: $corner: note, $shared sinks of $name see more than one clock"
  }
  if {$inverted} {
    puts "clock_tree: $corner: $name reaches $inverted sinks through an inverting branch, counted from its falling edge"
  }
  puts "clock_tree: $corner: $name earliest at $first_pin, latest at $last_pin"
  puts [format "ROW %s %s %d %.3f %.3f %.3f %.3f" $corner $name [llength $sinks] \
    $early_min $late_min $late_max [expr {$late_max - $late_min}]]
}

puts "RESULT $corner $failures"

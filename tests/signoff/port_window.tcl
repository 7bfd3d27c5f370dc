# Output-port window at one corner
source tests/signoff/load_corner.tcl

set corner $::env(CORNER)
set window_low [expr {[info exists ::env(WINDOW_LOW_NS)] ? $::env(WINDOW_LOW_NS) : -3.5}]
set window_high [expr {[info exists ::env(WINDOW_HIGH_NS)] ? $::env(WINDOW_HIGH_NS) : 1.0}]
set block [ord::get_db_block]

# Tell whether a tie cell drives the pad of a port
proc tied {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} continue
    foreach input [$pad getITerms] {
      set core_net [$input getNet]
      if {[$input getIoType] ne "INPUT" || $core_net eq "NULL" || [$core_net getSigType] ne "SIGNAL"} continue
      foreach driver [$core_net getITerms] {
        if {[string match {sg13g2_tie*} [[[$driver getInst] getMaster] getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Read a pin's arrival, and refuse one that the timer left unset
proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $property at [get_full_name $pin]"
  }
  return $value
}

# Timer slack on the data pins, with uncertainty and reconvergence credit
set ports [get_ports {out_data[*] out_sid[*] out_valid out_line_start out_frame_end}]
foreach delay {max min} check {setup hold} {
  set path [lindex [find_timing_paths -to $ports -path_delay $delay] 0]
  if {$path eq ""} {
    error "no $check path to the output port"
  }
  set $check [get_property $path slack]
  puts [format "port_window: %s: timer %s slack %+.3f ns, from %s to %s" $corner $check [set $check] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Edges: data leave on the out_clk rise, the host captures on the forwarded
# rise. A generated clock's waveform is known only once the timer has run.
set launch_edge [sta::time_sta_ui [lindex [[get_clocks out_clk] waveform] 0]]
set capture_edge [sta::time_sta_ui [lindex [[get_clocks out_fwd_clk] waveform] 0]]

# Forwarded clock at its pin
set clock_pin [sta::find_pin out_fwd_clk]
set clock_early [expr {[arrival $clock_pin arrival_min_rise] - $capture_edge}]
set clock_late [expr {[arrival $clock_pin arrival_max_rise] - $capture_edge}]
puts [format "port_window: %s: out_fwd_clk at its pin %.3f to %.3f ns after its out_clk edge" \
  $corner $clock_early $clock_late]

# Data at their pins, rise and fall
set port_count [llength $ports]
if {$port_count != 55} {
  error "expected 55 output-port data pins, found $port_count"
}
set data_early 1e9
set data_late -1e9
set constant {}
foreach port $ports {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  if {[tied $name]} {
    lappend constant $name
    continue
  }
  set early [expr {min([arrival $pin arrival_min_rise], [arrival $pin arrival_min_fall]) - $launch_edge}]
  set late [expr {max([arrival $pin arrival_max_rise], [arrival $pin arrival_max_fall]) - $launch_edge}]
  if {$early < $data_early} {
    set data_early $early
    set earliest_port $name
  }
  if {$late > $data_late} {
    set data_late $late
    set latest_port $name
  }
}
if {[llength $constant]} {
  puts "port_window: $corner: tied off and not timed: [join $constant {, }]"
}
puts [format "port_window: %s: %d data pins at %.3f ns (%s) to %.3f ns (%s) after the out_clk edge" \
  $corner [expr {$port_count - [llength $constant]}] $data_early $earliest_port $data_late $latest_port]

# Window, without credit for the shared out_clk pad and mux
set earliest [expr {$data_early - $clock_late}]
set latest [expr {$data_late - $clock_early}]
set margin_low [expr {$earliest - $window_low}]
set margin_high [expr {$window_high - $latest}]
set offset [expr {($earliest + $latest) / 2.0 - ($window_low + $window_high) / 2.0}]
puts [format "port_window: %s: data minus clock %+.3f to %+.3f ns in the window %+.2f to %+.2f ns" \
  $corner $earliest $latest $window_low $window_high]
puts [format "port_window: %s: margin %+.3f ns to %+.2f and %+.3f ns to %+.2f, centre %+.3f ns, offset %+.3f ns" \
  $corner $margin_low $window_low $margin_high $window_high [expr {($earliest + $latest) / 2.0}] $offset]

set verdict [expr {$margin_low >= 0 && $margin_high >= 0 ? "PASS" : "FAIL"}]
puts [format "RESULT %s %.3f %.3f %.3f %.3f %.3f %.3f %.3f %s" \
  $corner $earliest $latest $margin_low $margin_high $offset $setup $hold $verdict]

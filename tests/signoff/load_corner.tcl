# Routed chip at one corner
read_db $::env(ODB)
source flow/libraries.tcl

# Read the constraints as sign-off reads them, with every clock propagated
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Read the corner's parasitics after the constraints, because a load set after
# read_spef is timed wrongly until the SPEF is read again. The signoff run
# writes | as the divider when flat names hold a slash.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    error "no parasitics at $::env(SPEF)"
  }
  puts "load: parasitics from $::env(SPEF)"
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
} elseif {[info exists ::env(DEV_PARASITICS)] && $::env(DEV_PARASITICS) eq "placement"} {
  puts "load: DEVELOPMENT ONLY, parasitics estimated from placement"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  error "no SPEF given for corner $::env(CORNER)"
}

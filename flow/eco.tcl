# ECO on the routed gwadar_chip: antennas, then timing
# Each step runs in an OpenROAD session of its own on the database that the
# step before wrote: extraction drops the router's patches from the database
# in memory, and a session times one set of constraints.
set started [clock seconds]
file mkdir $::env(BUILD_DIR)/eco

proc session {script settings {log ""}} {
  set started [clock seconds]
  puts "eco: $script with $settings"
  set command [list env {*}$settings openroad -no_init -exit -threads $::env(NUM_THREADS) $script]
  if {$log eq ""} {
    exec {*}$command >@ stdout 2>@ stderr
  } else {
    exec {*}$command |& tee $log >@ stdout
  }
  puts "eco: $script took [expr {[clock seconds] - $started}] s"
}

# Antenna rounds after a routing session, each in a session of its own, up
# to round 4, while the session's list of antenna nets is not empty. The
# stage stops on any net that round 4 leaves.
proc antenna_rounds {db log_stem} {
  for {set round 1} {1} {incr round} {
    set channel [open $db.antenna_nets]
    set nets [lsearch -all -inline -not -exact [split [string trim [read $channel]] \n] {}]
    close $channel
    if {[llength $nets] == 0} {
      return
    }
    if {$round > 4} {
      error "eco: the timing ECO leaves [llength $nets] antenna nets ([join $nets {, }]) after round [expr {$round - 1}]"
    }
    puts "eco: antenna round $round on [llength $nets] nets ([join $nets {, }]) in a session of its own"
    routing_session flow/eco_antenna_round.tcl [list ECO_INPUT=$db ECO_OUTPUT=$db.round ECO_ROUND=$round] \
      ${log_stem}_antenna$round.log
    file rename -force $db.round $db
    file rename -force $db.round.antenna_nets $db.antenna_nets
  }
}

# Run a session that routes, and run it once more if the router's final
# check stops on DRT-0206. On run r11's database (timing ECO) and on run
# r17's (antenna repair) that check found nets broken whose pins the session
# had not meant to move ("checkConnectivity break, net NAME", pin not
# visited); on r17 the legalization had moved diodes on them. The router
# names each such net in its log; the second session destroys their wires
# and routes them again (ECO_BROKEN).
proc routing_session {script settings log} {
  set broken_file [file rootname $log]_broken_nets.txt
  file delete $broken_file
  for {set attempt 0} {1} {incr attempt} {
    set extra [expr {$attempt ? [list ECO_BROKEN=$broken_file] : [list ECO_BROKEN=]}]
    if {![catch {session $script [concat $settings $extra] $log} message]} {
      return
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set broken [regexp -all -inline -line {checkConnectivity break, net (\S+)} $text]
    # DRT-1231 names a pin without an access point instead (run r22's
    # antenna session, on a register that the session had not touched); its
    # net is routed again the same way
    lappend broken {*}[regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
    set broken [lsort -unique [lmap {line name} $broken {set name}]]
    if {$attempt > 0 || [llength $broken] == 0} {
      error "eco: $script stopped ($message), [llength $broken] broken nets named, attempt $attempt"
    }
    puts "eco: the router found [llength $broken] nets broken ([join $broken {, }]); routing them again"
    set channel [open $broken_file w]
    puts $channel [join $broken \n]
    close $channel
  }
}

# Repair the antennas that detailed routing left
set antenna_db $::env(BUILD_DIR)/8_eco_antenna.odb
set diodes_db $::env(BUILD_DIR)/8_eco_diodes.odb
set rerouted $::env(BUILD_DIR)/eco/8_eco_rerouted_nets.txt
# ECO_REUSE_ANTENNA = 1 takes the antenna session's database of an earlier
# try of this stage on the same routed database, when a fix touched only the
# timing rounds (run r22, about 45 minutes saved); the flow's default of 0
# always runs the sessions, which repeat exactly at a fixed thread count.
if {$::env(ECO_REUSE_ANTENNA) && [file exists $antenna_db]} {
  puts "eco: the antenna session's database of an earlier try is taken ($antenna_db, ECO_REUSE_ANTENNA = 1)"
} else {
  session flow/eco_diodes.tcl [list ECO_INPUT=$::env(BUILD_DIR)/8_droute.odb ECO_OUTPUT=$diodes_db ECO_REROUTE=$rerouted]
  routing_session flow/eco_antenna.tcl \
    [list ECO_INPUT=$diodes_db ECO_OUTPUT=$antenna_db ECO_REROUTE=$rerouted] \
    $::env(BUILD_DIR)/eco/8_eco_antenna.log
}

# Stop here unless the timing ECO is on, after extracting the result for the
# final reports
if {!$::env(ECO_TIMING)} {
  file copy -force $antenna_db $::env(OUTPUT)
  session flow/eco_extract.tcl [list EXTRACT_INPUT=$::env(OUTPUT) EXTRACT_OUTPUT=$::env(BUILD_DIR)/eco/8_eco]
  puts "eco: timing repair is off (ECO_TIMING = 0)"
  exit
}
# Repair and route in rounds, each on the extraction of the round before
# Each session reads the routed wires' parasitics from the extraction and
# estimates only the nets that it changes, over their placement. On run
# r20's database one round's repair read -0.214 ns of setup on its estimate,
# and -0.939 ns on the extraction of its own routes, on the crossbar's
# return paths, whose small gates the next round can size on real wires.
# After the rounds that the settings ask for, the result is extracted and
# timed one mode and corner a session; up to ECO_EXTRA_ROUNDS more rounds
# follow while a setup, hold or limit miss is left (on run r20's database the second round left -0.219 ns
# of setup and -0.047 ns of hold at a memory input, both on nets that it had
# changed).
proc time_result {db spef} {
  session flow/eco_extract.tcl [list EXTRACT_INPUT=$db EXTRACT_OUTPUT=$spef]
  set missed 0
  set worst ""
  set limits 0
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set log [file rootname $spef]_${mode}_${corner}.log
      session flow/eco_timing.tcl [list MODE=$mode CORNER=$corner ECO_INPUT=$db ECO_SPEF=$spef] $log
      set channel [open $log]
      set text [read $channel]
      close $channel
      if {![regexp -line {^eco: result +\S+ +\S+ +setup +(\S+) ns, tns +\S+ ns, hold +(\S+) ns} $text -> setup hold]} {
        error "eco: no result line in $log"
      }
      # Pins over a capacitance or slew limit count as a miss too: run
      # r33's second round met setup and hold but left three pins up to
      # 0.02 pF over the 0.3 pF limit, and no further round ran
      if {![regexp -line {^eco: result +\S+ +capacitance violations (\d+) \(and \d+ pad pins\), slew violations (\d+)} \
          $text -> capacitance slew]} {
        error "eco: no limit line in $log"
      }
      if {$setup < 0 || $hold < 0 || $capacitance > 0 || $slew > 0} {
        incr missed
      }
      incr limits [expr {$capacitance + $slew}]
      foreach slack [list $setup $hold] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  dict set ::timed_rounds $db [list $worst $limits]
  return $missed
}

# Keep the best timed round, by met timing, then the fewest limit misses,
# then worst slack: in run r28 the third round read -0.389 ns where the
# second had read -0.008 ns, its electrical repair having put buffers on the
# nets of near-critical paths again. Counting the misses, not only their
# presence, keeps a round with 4 over one with 6 (run r42 kept the 6)
set ::timed_rounds [dict create]
proc round_rank {db} {
  lassign [dict get $::timed_rounds $db] worst limits
  return [list [expr {$worst >= 0}] [expr {-$limits}] $worst]
}
proc best_round {} {
  set best ""
  dict for {db figures} $::timed_rounds {
    if {$best eq ""} {
      set best $db
      continue
    }
    lassign [round_rank $db] met fewer worst
    lassign [round_rank $best] best_met best_fewer best_worst
    if {$met > $best_met || ($met == $best_met && ($fewer > $best_fewer
        || ($fewer == $best_fewer && $worst > $best_worst)))} {
      set best $db
    }
  }
  return $best
}

set input $antenna_db
set rounds $::env(ECO_TIMING_ROUNDS)
for {set round 1} {1} {incr round} {
  set spef $::env(BUILD_DIR)/eco/8_eco_round${round}_input
  set func_db $::env(BUILD_DIR)/8_eco_round${round}_func.odb
  set shift_db $::env(BUILD_DIR)/8_eco_round${round}_shift.odb
  set routed $::env(BUILD_DIR)/8_eco_round${round}.odb
  puts "eco: timing round $round on $input"
  # ECO_REUSE_ROUNDS takes the routed database of as many rounds of an
  # earlier try on the same antenna database, as ECO_REUSE_ANTENNA does for
  # the antenna session (run r22)
  if {$round <= $::env(ECO_REUSE_ROUNDS) && $::env(ECO_REUSE_ANTENNA) && [file exists $routed]} {
    puts "eco: round $round's routed database of an earlier try is taken ($routed, ECO_REUSE_ROUNDS = $::env(ECO_REUSE_ROUNDS))"
    set input $routed
    if {$round < $rounds} {
      continue
    }
    set missed [time_result $routed $::env(BUILD_DIR)/eco/8_eco]
    puts "eco: round $round leaves $missed of 4 modes and corners with a setup, hold or limit miss"
    if {$missed == 0 || $round >= $rounds + $::env(ECO_EXTRA_ROUNDS)} {
      break
    }
    continue
  }
  if {$round <= $rounds} {
    session flow/eco_extract.tcl [list EXTRACT_INPUT=$input EXTRACT_OUTPUT=$spef]
  } else {
    set spef $::env(BUILD_DIR)/eco/8_eco
  }

  # Repair slew, capacitance, setup and hold in the functional mode, then
  # hold in scan shift, both at the slow and the fast corner
  # The functional session runs once more without the detour step if it
  # stops: on run r26's second-round database, repair_timing stopped on a
  # segmentation fault in the resizer's router callbacks
  # (grt::GlobalRouter::addDirtyNet, grt::GlobalRouter::getPinGridPositions)
  # whenever buffers had been removed after the last repair_design, or no
  # repair_design of the session had put in a buffer
  if {[catch {session flow/eco_timing.tcl [list MODE=func ECO_INPUT=$input ECO_SPEF=$spef ECO_OUTPUT=$func_db]} message]} {
    puts "eco: the functional session stopped ($message); again without the detour step"
    session flow/eco_timing.tcl [list MODE=func ECO_INPUT=$input ECO_SPEF=$spef ECO_OUTPUT=$func_db ECO_DETOUR_PATHS=0]
  }
  session flow/eco_timing.tcl [list MODE=shift ECO_INPUT=$func_db ECO_SPEF=$spef ECO_OUTPUT=$shift_db]

  # Route the changed nets
  set net_lists [list [file rootname $func_db]_nets.txt [file rootname $shift_db]_nets.txt]
  routing_session flow/eco_route.tcl [list ECO_INPUT=$shift_db "ECO_NETS=$net_lists" ECO_OUTPUT=$routed] \
    $::env(BUILD_DIR)/eco/8_eco_round${round}_route.log
  antenna_rounds $routed $::env(BUILD_DIR)/eco/8_eco_round${round}_route
  set input $routed
  if {$round < $rounds} {
    continue
  }

  # Time the result as sign-off does, one mode and corner a session
  set missed [time_result $routed $::env(BUILD_DIR)/eco/8_eco]
  puts "eco: round $round leaves $missed of 4 modes and corners with a setup, hold or limit miss"
  if {$missed == 0 || $round >= $rounds + $::env(ECO_EXTRA_ROUNDS)} {
    break
  }
}
# Mend the last limit misses alone where the last round met timing
lassign [dict get $::timed_rounds $routed] worst limits
if {$::env(ECO_LIMIT_MEND) && $worst >= 0 && $limits > 0} {
  puts "eco: limits mended alone on $routed"
  set mend_func $::env(BUILD_DIR)/8_eco_mend_func.odb
  set mend_db $::env(BUILD_DIR)/8_eco_mend.odb
  session flow/eco_timing.tcl [list MODE=func ECO_MEND_ONLY=1 ECO_INPUT=$routed \
    ECO_SPEF=$::env(BUILD_DIR)/eco/8_eco ECO_OUTPUT=$mend_func]
  routing_session flow/eco_route.tcl [list ECO_INPUT=$mend_func "ECO_NETS=[file rootname $mend_func]_nets.txt" \
    ECO_OUTPUT=$mend_db] $::env(BUILD_DIR)/eco/8_eco_mend_route.log
  antenna_rounds $mend_db $::env(BUILD_DIR)/eco/8_eco_mend_route
  set missed [time_result $mend_db $::env(BUILD_DIR)/eco/8_eco]
  puts "eco: the limit mend leaves $missed of 4 modes and corners with a setup, hold or limit miss"
  set routed $mend_db
}
set best [best_round]
if {$best ne "" && $best ne $routed} {
  puts "eco: $best ranks best of the timed rounds (worst slack and limit misses [dict get $::timed_rounds $best], against [dict get $::timed_rounds $routed]) and is kept"
  time_result $best $::env(BUILD_DIR)/eco/8_eco
  set routed $best
}
# Date the copy now, since a kept earlier round is older than the stage's
# stamp and make would run the stage again at every call (run r28)
file copy -force $routed $::env(OUTPUT)
file mtime $::env(OUTPUT) [clock seconds]
puts "eco: stage took [expr {[clock seconds] - $started}] s"

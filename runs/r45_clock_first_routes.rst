Run r45: clock trees routed first, and the ECO's antenna rounds (commits e68cd9d to ddc92a0)
============================================================================================

Run r45 is a layout at the default settings: no variable is set on make's
command line apart from ``SIGNOFF_ARGS=--record``. Runs r40 to r44 needed
``CLOCK_DETOURS_ALLOWED=2``. At the default of 0, a clean ``make signoff``
of commit 77f091f stops in the global route stage. The RTL is that of
commit 96faa4b, as in run r44. The run did not reach the sign-off command:
it was stopped in the ECO stage three times, once for each mend of the
stage's antenna rounds below, and the last mend (the rounds in sessions of
their own) was checked on one round and not in a full stage.

The stop at global route
------------------------

A fresh clone of commit 77f091f with an empty build folder reproduces the
stop, with ``make cts`` (14 minutes) and then ``make groute`` (15.5
minutes) at the default settings::

   trunk: detour clock_trunk_14_net   from clock_trunk_14   routed 432 um, pins' box 249 um, spanning tree 249 um, 1.7 times
   trunk: detour clock_tap_10_net     from clock_tap_10     routed 347 um, pins' box 196 um, spanning tree 196 um, 1.8 times
   trunk: 2 of 1819 clock nets routed over 1.5 times their pins' spanning tree, worst 6.03 times
   Error: route_global.tcl, 164 route_global: 2 core and SPI clock nets take detours, 0 allowed

Both nets lie in the channel between link buffers 0 and 1, as in runs r40
to r44. The signal nets fill Metal4 there: run r32 counted 13 to 17 guides
a gcell against about 12.75 tracks. The stage prints the line
``-0.140 slack (VIOLATED)`` before it stops (``-0.135`` in this clone's
log). That line is its report of the worst hold paths on the routed
estimate ahead of hold repair (``report_checks -path_delay min -corner
fast``), not a check.

The global router orders its nets before routing them. A net with a
non-default rule goes ahead of all nets without one. Clock nets go first
only when the router runs resistance-aware. Four probes on the same
placement (``6_hold.odb``) ran the stage's first global route alone, at 4
threads each:

=================================================  ============  ========  ============  =========
probe                                              core clock    SPI tree  wirelength    router
                                                   detours                               time
=================================================  ============  ========  ============  =========
the stage of commit 77f091f                        2 of 1,819    0 of 21   8,017,372 um  4 min 6 s
both trees under a rule of the layers' own         0 of 1,819    0 of 21   8,016,422 um  3 min 43 s
width and spacing
``global_route -resistance_aware``                 0 of 1,819    0 of 21   7,974,698 um  5 min 22 s
the same rule at double spacing                    not judged    -         -             stopped
=================================================  ============  ========  ============  =========

The probe at double spacing was stopped after about 25 minutes in the
router's overflow iterations.

The rule at the layers' own width and spacing became the stage's way
(commit e68cd9d). The rule changes the order of the nets, and it takes no
more tracks. Resistance-aware routing changes the layer choice of every
net as well. The stage puts the rule on the core and SPI clock trees'
1,840 nets before its first global route and keeps it through the repair
passes. It takes the rule off again before it writes its database, so the
detailed router and the later stages see ordinary nets. The rule itself
stays in the database, unused.

Command
-------

The clone of commit 77f091f moved on with ``git pull`` to each commit
below, and ran::

   make signoff SIGNOFF_ARGS=--record

A stage runs again when the content of its inputs changes. So each pull
reran only the stage whose scripts changed and the stages after it. The
stages up to hold repair are those of the reproduction above. Their
inputs are the same in commit 8971a50.

Stages
------

===========================  ==========  ===================================================================
stage (commit)               time        result
===========================  ==========  ===================================================================
synthesis to hold repair     14 min      as for commit 77f091f
global route (e68cd9d)       15.5 min    overflow 0 after repair; core clock detours 0 of 1,819, SPI tree 0 of 21
                                         (worst 6.03 and 1.81 times, on nets within the 100 um excess);
                                         output clock tree 13 of 168 (reported); wirelength 8,016,422 um
detailed route (e68cd9d)     68 min      0 violations; antenna repair 377 nets, then 22, then 0
ECO (e68cd9d)                stopped     round 1's routing: 65 antenna nets, 1 left after rounds 0 and 1
ECO (4a4c48e)                stopped     the same net after rounds 0 to 2, its pin diodes 100 to 119 um away
ECO (8971a50)                stopped     the same net after rounds 0 to 1, its pin diodes 2.6 to 5.0 um away
===========================  ==========  ===================================================================

At global route, after the stage's repair and on its estimate, the
functional mode misses setup at the slow corner by 0.315 ns on
``core_clk`` (4 endpoints), and hold is met (+0.050 ns at the fast
corner). The shift mode misses setup at the slow corner by 2.026 ns, on
the ``rst_n`` path-delay group. These are the flow's reports after the
stage, one mode and corner a session, run outside make on a copy of
``7_groute.odb``. The ECO stage repairs timing on the extracted routes.
In run r44 the ECO stage's input missed setup by 1.408 ns, and its result
met timing.

The ECO's antenna rounds
------------------------

The first routing session of ECO round 1 routes 2,186 changed nets. After
that, 65 nets break an antenna rule. The repair on the detailed routes
(round 0) mends 64 of them. It leaves ``net31824``, the fanout of
``test_mode`` from ``fanout31825`` at (535, 1649) um to the SPI clock mux's
select and ``_140340_``'s input in the SPI region, about 680 um north, and
to the output clock mux's select, 1,220 um east. Both gates in the region
read a Metal3 cumulative ratio of 223.20 and 221.46, against 200. The net
runs on Metal2 and Metal3 only: a Metal3 trunk of 1,250 um at y = 1787 um
and Metal2 risers, with 7 um of Metal4.

* **Commit e68cd9d.** In each later round, ffaa107's rounds destroyed the
  net's wires and gave it a new global route. The repair then judged the
  new global route alone and found no violation there (``GRT-0012 Found 0
  antenna violations``). Rounds 0 and 1 left the net at exactly 223.20.
  The run was stopped in round 2.
* **Commit 4a4c48e** puts a diode beside each pin that the checker's
  report names, in every round after the first. The two diodes landed 100
  to 119 um from their pins, because the legalizer keeps a cell that is
  not in the SPI region's group out of that region. Rounds 0 to 2 left
  the net at 223.20. The run was stopped in round 3.
* **Commit 8971a50** puts each pin diode into its pin's region. The diodes
  landed 2.6 and 3.6 um from their pins (round 1), then 3.3 and 5.0 um
  (round 2). Round 1 still left the net at 223.20. The run was stopped in
  round 2.

The same cumulative ratio to two decimals after each round, with new
diodes and wires destroyed, pointed at the routes themselves. Two probes
showed it. The first repeated round 1's routing session of commit 8971a50
from its input database, up to the end of round 0, and stopped there: the
same net at 223.20, routed as above. The second started a fresh OpenROAD
session on that database and ran one round of commit 8971a50's steps: the
pin diodes 2.6 and 3.6 um from their pins, the net unrouted and given a
new global route, repair and detailed route. The net was routed on a
Metal5 trunk (1,010 um) with 340 um of Metal4, and no net broke a rule.
Inside the stage's own session, the detailed router did not read the
design again between rounds. The net came back at the same ratio each
time.

Commit ddc92a0 therefore runs each antenna round after the first in a
session of its own (``flow/eco_antenna_round.tcl``), up to round 4, as
the stage runs its other steps. The stage still stops on any net that
round 4 leaves. That script was run once, as round 1, on the first
probe's database, from the files of that commit. It took 833 s and left no
antenna net, no routing violation and no signal net without wires. The
stage's handling of the rounds in ``flow/eco.tcl`` has not run.

What stays open
---------------

* **No layout of the frozen RTL at the default settings has passed the
  ECO stage.** The ECO stage with its rounds in sessions of their own has
  not run in full, and neither have the final stage, the GDS or the
  sign-off command. ``runs/signoff.csv`` is not renewed: it is still run
  r40's record.
* The ECO's first antenna session (``flow/eco_antenna.tcl``, on the
  routing stage's database) still runs its later rounds inside one
  session, the same pattern as above. In r45 it met no antenna net after
  the routing stage, so those rounds did not run.
* The clock precedence was judged on one placement.
* The output clock tree's detours: 13 of 168 nets, reported and not held
  to the check, as in r44.

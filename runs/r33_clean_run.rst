Run r33: clean run with 200 um bank channels
============================================

A fresh clone of commit c48fba9, which makes run r32a's settings the
defaults (200 um bank channels and the clear-path rule for the test clock
muxes' feeds), with an empty build folder and the locked files beside it,
at the default 4 threads::

   make signoff DROUTE_THREADS=12 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8

No detour allowance is set, so the flow's check holds detailed routing back
on any core clock detour.

First try: the ECO stage stopped
--------------------------------

Every database up to ``5_place.odb`` has r32a's MD5 sum, and the global
route repeated r32a's figures::

   trunk: 0 of 1748 clock nets routed over 1.5 times their pins' spanning tree, worst 3.70 times
   route_global: overflow 0 after repair, limit 0

Detailed routing ended with 0 violations. Synthesis to detailed routing
took 53 minutes: placement 4 min 35 s, trees and port repair 3 min 8 s,
global route 12 min 58 s, detailed route 31 min 18 s.

The ECO stage's first functional session started from -2.189 ns of setup
(TNS -29.1 ns) and -0.058 ns of hold on the extracted routes, against
-3.039 ns (TNS -69.4 ns) and -0.038 ns in run r31. It then stopped after
18 minutes::

   [ERROR ODB-0372] Attempt to disconnect iterm u_core.u_bank_xbar.array_read_addr_q\[0\]\[5\]$_DFFE_PP_/Q of dont_touch net u_core.u_bank_xbar.array_read_addr_q\[0\]\[5\]

The net was one of 150 held from the electrical repair because it was over
the fanout limit only with its antenna diodes and had no pin over a limit.
repair_design left its driver's pin over the capacitance limit, and the
project's own limit mend then resized the driver, which disconnects the
held net. Commit b28229e releases a held net when the mend changes any net
of the cell that it resizes or buffers, and prints each release. The hold
is meant only for nets clean of every limit, so this changes no intent.

Second try
----------

The clone was brought to commit b28229e and ``make signoff`` was run again
with the same settings. The content stamps of every stage before the ECO
stage were unchanged, so the run went on from the ECO stage, which ran in
full (its antenna session included, with no reuse). This is what a clean
run of commit b28229e gives at these thread counts.

In the first functional session six nets were released, among them the
one that stopped the first try::

   eco: u_core.u_bank_xbar.array_read_addr_q\[0\]\[5\] released from the hold, u_core.u_bank_xbar.array_read_addr_q[0][5]$_DFFE_PP_/Q over its capacitance limit
   eco: limits mended on the extraction: 3 drivers sized up, 16 buffered, 108 buffers on long routes, 4 loads given tie cells of their own, 0 tie cells left without a load removed

The ECO stage's rounds, functional mode at the slow corner on its own
extraction (capacitance at the slow corner scaled by 1.12, as sign-off's
is):

=====================  ==============  ==========  ==============
point                  setup           hold        pins over a
                                       (worst)     limit
=====================  ==============  ==========  ==============
before round 1         -2.189 ns       -0.058 ns   102 cap, 142 slew
before round 2         -0.137 ns       +0.299 ns   -
after round 2          +0.028 ns       +0.102 ns   3 cap, 0 slew
r31 after round 3      +0.006 ns       +0.140 ns   0
=====================  ==============  ==========  ==============

Round 2 met setup and hold in both modes at both corners, so no further
round ran (the stage took 4,240 s). The command's run on this database was
stopped after 1,886 s, once its electrical group had failed::

   FAIL  electrical   17 of 19 items passed, 1791 s
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout32632/X 324.3 fF (at most 300), u_core.gen_bank[6].u_bank.addr[2]$_DFFE_PP_/Q 311.6 fF (at most 300)
   PASS  slack        39 of 39 items passed, 1792 s

By then lock, rebuilt, design, size, bench, structure, antenna,
placement, crossings, equiv, coverage, power, slack, corners and grid had
passed, and routing and parasitics were open on their ``tool:`` rows alone.
DRC, LVS, rtl, clocks, gatesim, mutants and IR had not reported.

The ECO stage counted only setup and hold misses when it decided whether
to run a further round, so three pins over the capacitance limit on its own
extraction ended the stage. Commit f05b03d counts a pin over a capacitance
or slew limit as a miss, and keeps the round that meets timing, then has
no limit miss, then has the best worst slack.

Third try
---------

The clone was brought to commit f05b03d, and ``make signoff`` was run again
with the ECO's first two rounds taken from the second try by name, a
departure from a clean run::

   make signoff DROUTE_THREADS=12 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 ECO_REUSE_ANTENNA=1 ECO_REUSE_ROUNDS=2

The antenna session and rounds 1 and 2 are the second try's, made by the
same scripts apart from the change to the round decision, which comes
after round 2.

Round 2 was timed again and counted as a miss for its three pins, so
round 3 ran on its extraction. Round 3 cleared those three pins, met
setup (+0.069 ns, functional mode, slow corner) and hold (+0.069 ns, fast
corner), and was kept, but two other pins were over the limit on its
extraction, both on nets that round 3 had changed::

   fanout32661/X                           0.30    0.32   -0.02 (VIOLATED)
   _148045_/Y                              0.30    0.30   -0.00 (VIOLATED)

With ``ECO_EXTRA_ROUNDS=1`` no further round ran. The command's run on
this database was stopped after 470 s, because its electrical group would
fail on these two pins: on the second try's database the ECO stage's
extraction and the command's agreed on every pin over the limit. The groups
that had reported by then passed (lock, rebuilt, design, size, bench,
structure, placement, antenna, crossings, equiv, grid, coverage, macros).

r33 therefore ends without a verdict of its own. Its ECO rounds are the
starting point of run r34, which adds a session that mends the last pins
over a limit alone.

Figures
-------

==============================  ==================  ==================
figure                          r31                 r33
==============================  ==================  ==================
core clock detours              5 of 1,798          0 of 1,748
detour allowance                6                   none
global route overflow           0                   0
global wirelength               8.35 m              8.00 m
setup before the ECO            -3.039 ns           -2.189 ns
ECO rounds run                  3                   3
setup, ECO result               +0.006 ns           +0.069 ns
hold, ECO result                +0.140 ns           +0.069 ns
pins over a limit, ECO result   0                   2 (up to 0.32 pF)
==============================  ==================  ==================

Not checked in r33: DRC, LVS, rtl, clocks, gatesim, mutants, IR and the
project's checks after the command, which did not run on any of its
databases.

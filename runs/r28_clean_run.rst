Run r28: clean run with the ECO detour step, at 12 threads
=========================================================

A fresh clone of commit 0106066 with an empty build folder, made at 12
threads with ``CLOCK_DETOURS_ALLOWED=6`` as r25 and r26::

   make gds NUM_THREADS=12 DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=6

The make was stopped once detailed routing had written its database, and
the clone was moved to commit a8ed6a0 before the ECO stage began (the
stages before it read none of the files that changed). The ECO stage ran
at a8ed6a0. Its third round came out worse than its second, so the stage
was given a rule to keep the best timed round (commit dab910c) and run
again as::

   make gds NUM_THREADS=12 DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=6 ECO_REUSE_ANTENNA=1 ECO_REUSE_ROUNDS=3

which took the antenna session and the three rounds of the first try by
their names, timed rounds 2 and 3 again and kept round 2. Departures:
``CLOCK_DETOURS_ALLOWED=6`` (as in r25 and r26) and the reuse of the ECO
rounds by name. Up to detailed routing r28 repeats r26 (the same flow
files up to that stage and the same thread count): its global route and
detailed route databases are byte for byte r26's (equal MD5 sums of
``7_groute.odb`` and ``8_droute.odb``), with 0 overflow, the same 5 core
clock detours and 0 routing violations.

Stage times: synthesis 1 min 9 s, placement 7 min 39 s, trees 2 min 33 s,
global route 9 min 20 s, detailed route 39 min 16 s, ECO stage 98 min for
the first try (three rounds, stopped while it timed the third round's
result) and 7 min 24 s for the second, filler 9 s, GDS 5 min 24 s.

ECO stage
---------

Against r26, the stage now has the detour step of commit 9fa04ac and one
extra round while a miss is left. In round 1 the detour step took out the
six buffers that r26 kept on the path to ``u_core.spi_rdata[31]``::

   eco: before   func  slow setup  -3.039 ns, tns   -69.379 ns, hold  -0.038 ns, tns   -0.134 ns
   eco: mended   func  slow setup  -1.733 ns, tns   -18.784 ns, hold  -0.043 ns, tns   -0.285 ns
   eco: 6 buffers along detours removed
   eco: unchained func  slow setup  -0.018 ns, tns    -0.018 ns, hold  -0.043 ns, tns   -0.285 ns
   eco: repaired func  slow setup   0.078 ns, tns     0.000 ns, hold   0.225 ns, tns    0.000 ns

===========  ===================  ===========================  ======================
round        setup at slow,       setup after the round's      r26, same point
             round's input        repair (estimate)
===========  ===================  ===========================  ======================
1            -3.039 ns            +0.078 ns                    -1.676 ns (estimate)
2            -0.234 ns            +0.084 ns                    -1.431 ns (input)
result 2     -0.008 ns, 1 endpoint (``u_core.fifo_write_beat[19]``), hold +0.223 ns
3            -0.008 ns            +0.056 ns
result 3     -0.389 ns, 1 endpoint
===========  ===================  ===========================  ======================

In round 3, as in r27's third round, the electrical repair put buffers on
nets that are over the fanout limit only with their antenna diodes
counted (``mended func slow setup -0.542 ns, tns -5.427 ns``); the
routed result lost 0.381 ns against round 2. The stage now keeps the round
with the best worst slack (commit dab910c)::

   eco: build/gwadar/8_eco_round2.odb has the best worst slack of the timed rounds (-0.008 ns against -0.389 ns) and is kept

Shift mode at the slow corner +0.036 ns, fast corner hold +0.137 ns,
0 capacitance and 0 slew misses on cell pins, every routing session 0
signal nets without wires, 0 antenna nets left.

During the sign-off run a picture target (``make build/gwadar/final.png``)
was started in the clone at 2 threads. Since the thread count is part of
each stage's stamp, it rebuilt floorplan, scan, power grid, placement and
the trees in the build folder, and was stopped in the global route stage.
The files that the sign-off run and its checks read (``1_synth.v``,
``final.odb``, ``final.def``, ``final.v``, ``final.gds``) and the routed
databases were not written. The picture was then made from
``final.odb`` with ``flow/image.tcl`` run directly.

Sign-off run
------------

At commit 11f50ee (only the open items changed), in the same clone::

   make signoff NUM_THREADS=12 DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=6 ECO_REUSE_ANTENNA=1 ECO_REUSE_ROUNDS=3 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8

The ECO stage ran a third time first (414 s, the same round kept), since
the kept round's database carried its older date (fixed in commit
e4fbbd8)::

   FAIL  rtl          5 of 6 items passed, 3615 s
           fail registers: 494 of 9816 registers' next states differ from the RTL: u_core.gen_link[0].u_link_buffer.grouped_core, u_core.u_reassembler.skip_armed_q, ...
   OPEN  slack        38 of 39 items passed, 1740 s
   OPEN  routing      5 of 6 items passed, 2798 s
   OPEN  parasitics   0 of 3 items passed, 1738 s
   PASS  drc          3 of 3 items passed, 5027 s
   PASS  lvs          28 of 28 items passed, 3631 s
   figures: power_mw=308 setup_slack_ns=-0.008478 hold_slack_ns=0.13659 wire_length_um=6.5402e+06
   SIGNOFF FAIL gwadar (not signed off): 27 passed; failed: rtl; open: routing, parasitics, slack; not applicable: frozen, levels, record

Setup: one endpoint, ``u_core.fifo_write_beat[19]`` from
``u_core.u_out_drain.head_select_q[6]``, -0.0085 ns at the slow corner in
the functional mode, the same figure as the ECO stage's extraction. Every
other group passes, clocks 13 of 13 and electrical 19 of 19 among them.

rtl: the same 494 registers as in r26, with patience doubled. Run alone on
r28's final database after the full run::

   signoff run signoff/gwadar.toml --only rtl -j 3 --out ...
   PASS  rtl          7 of 7 items passed, 819 s

As on r26 (858 s), the check passes alone and fails in the full run on
one database and one configuration. It now stands as a ``tool:`` row;
nothing of the project's own stands in for it.

Project checks after the command: scan shift 4,971 of 4,971 bits, no
mismatch or unknown; four-state reset passes; ``signoff checks: 0 of 7
failed``. ``make phy-doc PHY_RUN=r28``: every channel meets capture setup
and hold at both corners (smallest hold +0.476 ns, ``rx1_clk`` slow;
smallest setup 3.778 ns, ``rx3_clk`` slow), keep-out check 0 foreign nets.
``runs/signoff.csv``, the picture and the PHY interface document are
r28's.

Not done: a sign-off run at commit e4fbbd8 and a clean run in which the
ECO stage runs once; the core clock detours (5, allowed by the setting).

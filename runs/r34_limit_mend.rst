Run r34: the ECO stage's limit mend on run r33's rounds
=======================================================

A fresh clone of commit 000f5cc with a copy of run r33's build folder,
made with r33's settings and its ECO rounds taken by name::

   make signoff DROUTE_THREADS=12 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 ECO_REUSE_ANTENNA=1 ECO_REUSE_ROUNDS=3

Every stage before the ECO stage is r33's, unchanged by content stamp. The
ECO stage took r33's antenna session and its three timing rounds, timed
rounds 2 and 3 again (the same figures as in r33), and then ran the new
limit mend, because round 3 met timing and left two pins over the 300 fF
limit. This is a departure from a clean run: the rounds are taken by name,
and a clean run of commit 000f5cc at these settings was not made.

The change
----------

Where the last timed round meets setup and hold and leaves pins over a
capacitance or slew limit, one more functional session mends those pins
alone (``ECO_LIMIT_MEND``, ``ECO_MEND_ONLY`` in the session). It runs the
project's limit mend and nothing else: no repair_design, no timing repair
and no hold repair, so it adds no buffer that the rest of the repair would
place on estimates. Its changed nets are routed and the result is timed one
mode and corner a session, and ranked with the rounds.

Result
------

::

   eco: limits mended alone on build/gwadar/8_eco_round3.odb
   eco: limits mended on the extraction: 1 drivers sized up, 0 buffered, 2 buffers on long routes, 0 loads given tie cells of their own, 0 tie cells left without a load removed
   eco: 5 nets changed, 2 of them unrouted
   eco: 0 routing violations, 0 antenna nets after the timing ECO
   eco: result   func  slow setup   0.067 ns, tns     0.000 ns, hold   0.265 ns, tns    0.000 ns
   eco: result   func  capacitance violations 0 (and 60 pad pins), slew violations 0 (and 58 pad pins)
   eco: the limit mend leaves 0 of 4 modes and corners with a setup, hold or limit miss

===============================  ==================  ==================
figure (ECO stage's extraction)  r33 round 3         r34 limit mend
===============================  ==================  ==================
setup, func slow                 +0.069 ns           +0.067 ns
hold, worst (fast corner)        +0.069 ns           +0.069 ns
shift slow setup                 +0.512 ns           +0.512 ns
pins over a limit                2                   0
===============================  ==================  ==================

The ECO stage took 964 s. Its result was then taken through filler, GDS
and the sign-off command in the same ``make signoff``.

Sign-off
--------

The command ran on r34's final database with the locked files beside the
clone, and ``make signoff`` then ran the project's checks::

   PASS  electrical   19 of 19 items passed, 1606 s
   PASS  slack        39 of 39 items passed, 1606 s
   PASS  clocks       13 of 13 items passed, 1906 s
   PASS  lvs          28 of 28 items passed, 3026 s
   PASS  rtl          7 of 7 items passed, 3404 s
   PASS  drc          3 of 3 items passed, 4694 s
   figures: ... power_mw=306.38 period_ns=8.695 setup_slack_ns=0.066732 hold_slack_ns=0.069298 timed_endpoints=42483 ...
   SIGNOFF OPEN gwadar (not signed off): 29 passed; open: routing, parasitics; not applicable: frozen, levels, record

Routing and parasitics are open on their ``tool:`` rows alone, with the
same 75 pad nets and the same four coax nets as in r31. The project's
checks all pass: scan shift (4,971 bits through each chain, 0 mismatches,
0 unknown), four-state reset, and 0 of 7 failed in the sign-off checks
(output-port window at every corner, clock tree, utilization 51.6%, the
PHY supply loop at 2.11 mV, 0 of 1,253,253 routed segments above Metal5,
0 crossing bond wires, the coax routes). ``make signoff`` exited 0.

==================================  ==================  ==================
figure                              r31                 r34
==================================  ==================  ==================
core clock detours, allowance       5 of 1,798, 6       0 of 1,748, none
setup, worst                        +0.0056 ns          +0.0667 ns
hold, worst                         +0.140 ns           +0.069 ns
electrical                          19 of 19            19 of 19
power                               308.0 mW            306.4 mW
routed wirelength (command)         6.53 m              6.33 m
groups passing                      28 (29 with lock)   29
verdict                             OPEN                OPEN
==================================  ==================  ==================

The worst setup path ends at ``u_core.fifo_write_beat[2]`` (functional
mode, slow corner) and the worst hold path at
``u_core.gen_bank[5].u_bank.men`` (fast corner). ``runs/signoff.csv`` is
r34's record. The PHY interface document was generated from r34
(``make phy-doc PHY_RUN=r34``); ``make handoff`` was not run.

r34 is not a clean run: its ECO rounds come from r33 by name, so the
closure target, one clean ``make signoff`` with only the top-layer row
open, is not met on this count as well as on the parasitics row.

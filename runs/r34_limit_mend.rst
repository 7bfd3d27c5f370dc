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

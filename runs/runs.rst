Runs
====

Each row is one run of the flow that decided something. Setup WNS and hold are
the worst slack over every clock of the functional mode at the slow corner
(setup) and at either corner (hold), setup TNS is summed over the clocks, with ideal clocks and parasitics
estimated from placement up to run r07, from the tree stage for runs r08 to
r10 and r13, and from the global routes for run r11 (one corner a session,
5% derates, both modes). Hold is not repaired before the clock tree. Hold for
runs r12 and r13 is the fast-corner figure on the global routes ahead of
repair. Overflow is the global router's count of overflowing gcells, DRC the
detailed router's count of violations. Each run has a record beside this
table; r14 was stopped before global routing and appears only in r12's.
The second r11 row is the full ``signoff run`` on the routed, ECO'd chip
(sign-off's own extraction and corners, every mode); its DRC column is the
detailed router's count after the ECO stage.

=====  ===============  ========  =============  ============  ========  ========  =====  ===============
run    stage reached    contexts  setup WNS      setup TNS     hold WNS  overflow  DRC    cell area
=====  ===============  ========  =============  ============  ========  ========  =====  ===============
r01    synthesis        4, 8, 16  not timed      not timed     -         -         -      54,433 cells at 4
r02    placement        8         -0.784 ns      -37.3 ns      -0.62 ns  -         -      1.286 mm2
r02    placement        4         -0.667 ns      -36.3 ns      -0.64 ns  -         -      1.114 mm2
r03    placement        4         -1.492 ns      -33.9 ns      -0.59 ns  -         -      1.134 mm2
r04    placement        4         -1.639 ns      -23.0 ns      -0.58 ns  -         -      1.14 mm2
r05    placement        4         -1.639 ns      -30.3 ns      -0.58 ns  -         -      1.139 mm2
r06    none (crash)     4         -              -             -         -         -      -
r07    placement        4         -2.614 ns      -26.7 ns      -0.59 ns  -         -      1.136 mm2
r08    probes (groute)  4         +0.091 ns      0             met       6,983     -      -
r09    groute (stop)    4         +0.059 ns      0             met       813       -      -
r10    groute (stop)    4         +0.055 ns      0             met       0         -      1.257 mm2
r11    groute           4         -3.219 ns      -24.1 ns      -0.70 ns  0         -      52% of core
r11    sign-off         4         -3.662 ns      -131.3 ns     -0.30 ns  0         0      52% of core
r12    groute (probe)   4         -              -             -1.84 ns  -         -      -
r13    groute (probe)   4         +0.043 ns      0             -1.84 ns  -         -      -
r15    groute (stop)    4         -              -             -         22,411    -      -
r16    groute (probe)   4         -              -             -0.26 ns  -         -      -
r17    sign-off         4         -2.365 ns      -60.2 ns      -0.05 ns  0         0      -
r19    probes (r17 db)  4         -              -             -         -         -      -
r20    sign-off         4         -2.188 ns      -64.35 ns     -0.01 ns  0         0      -
r21    probes (r20 db)  4         -              -             -         -         -      -
r22    ECO (extracted)  4         -0.771 ns      -1.58 ns      +0.03 ns  0         0      -
r23    sign-off         4         -0.123 ns      -0.25 ns      +0.14 ns  0         0      -
r24    routed (ECO on)  4         -2.790 ns      -171.9 ns     -0.08 ns  0         0      -
r25    sign-off         4         +0.004 ns      0             +0.13 ns  0         0      -
r26    sign-off         4         -1.431 ns      -1.431 ns     +0.14 ns  0         0      -
r27    ECO (extracted)  4         -0.651 ns      -8.001 ns     +0.14 ns  0         0      -
r28    sign-off         4         -0.009 ns      -0.009 ns     +0.14 ns  0         0      -
r29    ECO (extracted)  4         -0.647 ns      -8.007 ns     +0.14 ns  0         0      -
r30    ECO (extracted)  4         +0.006 ns      0             +0.14 ns  0         0      -
r30    sign-off         4         +0.006 ns      0             +0.14 ns  0         0      -
r31    sign-off         4         +0.006 ns      0             +0.14 ns  0         0      1.305 mm2
r32    probes (groute)  4         -0.010 ns      -0.010 ns     +0.05 ns  0         -      -
r33    ECO (extracted)  4         +0.028 ns      0             +0.10 ns  0         0      -
r33    ECO (extracted)  4         +0.069 ns      0             +0.07 ns  0         0      -
r34    ECO (extracted)  4         +0.067 ns      0             +0.07 ns  0         0      -
r34    sign-off         4         +0.067 ns      0             +0.07 ns  0         0      1.303 mm2
r35    sign-off (part)  4         +0.067 ns      0             +0.07 ns  0         0      1.303 mm2
r36    sign-off         4         +0.067 ns      0             +0.07 ns  0         0      1.303 mm2
r37    sign-off         4         +0.067 ns      0             +0.07 ns  0         0      1.303 mm2
r38    ECO (stopped)    4         -              -             -         0         0      -
r39    sign-off         4         +0.067 ns      0             +0.07 ns  0         0      1.303 mm2
r40    global route     4         -              -             -         0         -      -
r40    sign-off         4         +0.020 ns      0             +0.15 ns  0         0      1.321 mm2
r41    groute (stop)    4         -              -             -         0         -      -
r42    sign-off (part)  4         +0.148 ns      0             +0.14 ns  0         0      -
r43    eco (stop)       4         +0.083 ns      0             +0.15 ns  0         0      -
r44    layout           4         +0.194 ns      0             +0.10 ns  0         0      -
r45    ECO (stopped)    4         -0.315 ns      -0.629 ns     +0.05 ns  0         0      -
r46    sign-off         4         +0.211 ns      0             +0.12 ns  0         0      1.330 mm2
=====  ===============  ========  =============  ============  ========  ========  =====  ===============

r02 at four contexts: core_clk -0.575 ns, out_fwd_clk -0.667 ns (two corners a
session). r03: core_clk +0.385 ns, rx0_clk -1.492 ns, out_fwd_clk +1.411 ns (one
corner a session). r04 added a setup repair at placement and was rejected.
r05: core_clk -0.576 ns, rx0_clk -1.639 ns, out_fwd_clk +1.252 ns. r06 widened
the link channel and stopped in the placer. r07: core_clk -0.228 ns, rx0_clk
-2.614 ns, out_fwd_clk +1.433 ns. r16 is the last of five probes of the
clock trunk, on the global routes ahead of the routing stage's repairs: its
hold figure is core_clk's at the fast corner (scan inputs only), and one
core clock net of 1,776 read over 1.5 times its pins' spanning tree. r17 is
``make signoff`` from an empty build folder, with the detour check let through
and the ECO stage skipped (its record gives both); its row is the sign-off
command's figures, hold the worst of every mode and corner.
r19 is a set of probes on copies of run r17's databases for the ECO stage
and the clock leaves (no figures of its own in the table). r20 is release
1.0, ``make signoff`` and ``make handoff`` from a clean checkout, with the
timing ECO off after its routing left shorts; its row is the sign-off
command's figures, hold the worst of every mode and corner (-0.007 ns).
r21 is a set of probes on copies of run r20's databases for the timing
ECO, the out_clk tree and the fill (no figures of its own in the table).
r22 is the closure run from a clean checkout; its row is the ECO stage's
own extraction after one timing round, timed one mode and corner a session
(hold the worst of both modes and corners); that routing left 1,091 new nets
without wires, which the timing estimated, so the row is not a routed result.
r23 is r22's clone and routed database through the ECO stage again at
commit c78d26d, with two timing rounds, and its sign-off run; its row is
the sign-off command's figures (hold the worst of every mode and corner on
the ECO stage's extraction, the command's slack group passing hold). r24 is
a clean clone at 6 threads with the SPI clock mux and long-route fixes; its
row is the extraction of its routed database at the start of its ECO
stage's first timing round; the working session that ran it ended in its ECO stage, and r25 repeats it.
r25 is a clean build from an empty build folder at 12 threads on a newly
laid machine, with the flow of r24; its row is the sign-off command's slack
group on its final database (hold the worst of every mode and corner).
r26 is a clean build at 12 threads with the tree change (commit 1dac7aa)
and the keep-out channel change (commit 9e28f89); its row is the sign-off
command's figures (SIGNOFF FAIL on rtl; setup -1.431 ns at
u_core.spi_rdata[31]). r27 is r26's build folder through a third ECO round
with the detour step (commit 9fa04ac), reusing r26's ECO rounds by name;
its row is the ECO stage's own extraction, timed one mode and corner a
session; no sign-off run. r28 is a clean build at 12 threads with the
detour step, the extra round and the kept best round (commits a8ed6a0 and
dab910c; the ECO stage run a second time reusing its first try's rounds by
name); its row is the sign-off command's slack figures (setup -0.0085 ns at
u_core.fifo_write_beat[19], hold +0.137 ns).
r29 is a clean build at 12 threads of commit 03d52f4 (the ECO stage's own
setup margin of 0.15 ns), with the ECO stage run once; its row is the ECO
stage's extraction of the kept second round, timed one mode and corner a
session; no sign-off run.
r30 is r29's build folder through the ECO stage of commit 4b6f6b7 (diode-only
fanout nets kept from the electrical repair), filler and GDS; its row is the
ECO stage's extraction of the kept third round. Its second row is its
sign-off run, begun at commit 81805b8 and run again at three cores outside
make after the first try was stopped with its session (SIGNOFF OPEN,
setup +0.0056 ns, hold +0.140 ns).
r31 is a clean ``make signoff`` of commit c0b70ab at 12 threads from an
empty build folder, the flow of r30; its final database is r30's byte for
byte, and its row is the sign-off command's figures (SIGNOFF OPEN, 28 groups passing, routing and parasitics open on their
``tool:`` rows, rtl passing in the full run; setup +0.0056 ns, hold +0.140 ns).
r32 is four probes to global route at 4 threads, each a fresh clone of
commit fb4d05b, of the bank channels, the link channel, the clock layers
and the test clock muxes' feed rule; its row is probe r32a (200 um bank
channels and the feed rule, which became the defaults), on the flow's
reports after the routing stage (global-route parasitics, one mode and
corner a session), with no core clock detour of 1,748 nets.
r33 is a clean ``make signoff`` of commit c48fba9 (200 um bank channels) at
the default 4 threads with no detour allowance; its first try stopped in the
ECO stage, and its second went on from the ECO stage at commit b28229e. Its
row is the ECO stage's extraction of round 2, timed one mode and corner a
session: setup and hold met, three pins over the 300 fF capacitance limit,
on which the sign-off command's electrical group failed. Its second row is
the third try, at commit f05b03d, which took ECO rounds 1 and 2 by name and
ran round 3: timing met, two other pins over the limit, its sign-off run
stopped before a verdict.
r34 is r33's build folder at commit 000f5cc with r33's three ECO rounds
taken by name and the new limit mend after them; its row is the ECO
stage's extraction of the mend, with no pin over a limit.
Its second row is its sign-off run (SIGNOFF OPEN, 29 groups passing,
routing and parasitics open on their ``tool:`` rows, the project's checks
passing).
r35 is run r34's build folder with the final stage of commit 951feaa, which
carries the four coax routes as regular wiring; its row is the command's
layout and timing groups on that database (17 groups run, 15 passing,
routing and parasitics open on their ``tool:`` rows, the parasitics row
with a new cause). A clean run of commit 1d24844 was started and stopped in
the clock-tree stage for it.
r36 is a clean ``make signoff`` of commit 951feaa from an empty build folder
(SIGNOFF OPEN, 29 groups passing, routing and parasitics open on their
``tool:`` rows, the project's checks passing); its databases equal r33's
and r34's up to the ECO stage's result and r35's after it.
r37 is run r36's build folder with the final stage of commit 0884c23,
which brings every pin of the coax nets into the extracted network, and
the full ``make signoff`` on it (SIGNOFF FAIL: parasitics passing, the
routing group stopped on DRT-0302 at the port's second pin, the rtl check
failing on 494 registers through its second read of the RTL).
r38 is a clean run of commit 0884c23, stopped in the ECO stage when r37
showed DRT-0302; its detailed route equals r36's.
r39 is a clean ``make signoff`` of commit 71b5e24 from an empty build
folder (SIGNOFF OPEN, 30 groups passing, parasitics among them, routing open on
its ``top_layer`` ``tool:`` row alone, the project's checks passing); its
databases equal r36's up to the ECO stage's result and r37's check after
it).
r40 is a clean ``make signoff`` of commit 030db29, the first with the
mended RTL; its first row is the stop at global route on two core clock
detours, its second the same build folder from global route on with two
detours allowed, ending SIGNOFF FAIL on the shift-mode port skew at the SPI
output register (29 groups passing, routing open on its ``tool:`` row, the
project's checks passing).
r41 is a clean ``make groute`` of commit 496a1f0 with r40's flow, stopped
at global route on one core clock detour, its SPI tree detouring again.
r42 is a clean run of commit dfdaca4 (RTL 496a1f0, the SPI region) with two
core clock detours allowed; its setup and hold are the flow's final report,
and its row stands for the sign-off groups that had finished when it was
recorded (SIGNOFF FAIL on electrical, clocks and rtl, the shift port skew of
r40 passing).
r43 is a clean run of commit 96faa4b (the bounded disable wait) with r42's
flow, stopped in the ECO stage on one antenna net that three repair rounds
left; its setup and hold are the ECO stage's estimate after the first
round's repair, before that round was routed.
r44 is a clean run of commit 2164904 (the recovered-clock muxes beside the
PHY pins) with ``DROUTE_THREADS=8``; its setup and hold are the ECO
stage's third round on the flow's extraction, and its sign-off had not
ended when the row was written.
r45 is ``make signoff SIGNOFF_ARGS=--record`` at the default settings in
a clone of commit 77f091f, moved on to commits e68cd9d (the clock trees
routed first: no core or SPI clock detour at global route), 4a4c48e and
8971a50; its setup and hold are the flow's reports after global route, its
DRC column the detailed route's, and it was stopped three times in the ECO
stage on one antenna net that the rounds inside one session could not
mend.
r46 is ``make signoff SIGNOFF_ARGS=--record`` at the default settings on
commit 3c960e1 in r45's clone, its stages up to detailed routing being
r45's (same inputs); its setup and hold are the sign-off command's
extraction, and it ended SIGNOFF FAIL on the functional ``out_clk`` port
skew alone (28 groups passing, routing open on its ``tool:`` row, the
project's checks passing).

Run r36: clean ``make signoff`` of commit 951feaa
=================================================

One ``make signoff`` of commit 951feaa in a fresh clone with an empty build
folder and the locked files beside it::

   make signoff DROUTE_THREADS=12 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8

Commit 951feaa holds every flow change since run r31: the 200 um bank
channels and the test clock muxes' feed rule (run r32), the ECO stage's
release of held nets, its ranking of rounds and its limit mend (runs r33
and r34), and the coax routes as regular wiring in the final stage (run
r35). No stage was restarted, no database was taken by name and no
setting was given beyond the command line above.

Stages
------

===========================  =========  =========================================================
stage                        time       result
===========================  =========  =========================================================
synthesis to hold repair     9.9 min    databases equal to run r33's, MD5 for MD5
global route                 15.6 min   0 of 1,748 core clock nets over the detour limit, 0 overflow
detailed route               40.3 min   0 violations; MD5 equal to r33's
ECO stage                    86.8 min   rounds 1 to 3 and the limit mend as in r33 and r34
final stage and GDS          3.8 min    four coax routes as regular wiring
sign-off and project checks  73 min     SIGNOFF OPEN, 29 groups passing, project checks passing
===========================  =========  =========================================================

The global route database differs from r33's in its bytes, as r31's did
from r29's, while its guides and the clock detour report are the same
(``trunk: 0 of 1748 clock nets routed over 1.5 times their pins' spanning
tree``). Every later database equals r33's or r34's: the detailed route,
the ECO stage's antenna session and its result (``8_eco.odb``, MD5
8d064fba8479...). The final database, DEF and netlist equal those of run
r35, which ran the same final stage on r34's ECO result; the GDS differs in
its bytes.

The ECO stage repeated r33's rounds and r34's mend::

   eco: result   func  slow setup   0.028 ns, tns     0.000 ns, hold   0.279 ns, tns    0.000 ns    (round 2)
   eco: result   func  slow setup   0.069 ns, tns     0.000 ns, hold   0.265 ns, tns    0.000 ns    (round 3)
   eco: limits mended alone on build/gwadar/8_eco_round3.odb
   eco: limits mended on the extraction: 1 drivers sized up, 0 buffered, 2 buffers on long routes, 0 loads given tie cells of their own, 0 tie cells left without a load removed
   eco: result   func  slow setup   0.067 ns, tns     0.000 ns, hold   0.265 ns, tns    0.000 ns
   eco: result   func  fast setup   1.439 ns, tns     0.000 ns, hold   0.069 ns, tns    0.000 ns
   eco: the limit mend leaves 0 of 4 modes and corners with a setup, hold or limit miss
   eco: stage took 5210 s

Sign-off
--------

The command ran with the locked files beside the clone, and ``make signoff``
then ran the project's checks::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 71 s
   PASS  crossings    18 of 18 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  grid         19 of 19 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 231 s
   PASS  macros       15 of 15 items passed, 387 s
   PASS  power        5 of 5 items passed, 650 s
   OPEN  routing      5 of 6 items passed, 1183 s
   OPEN  parasitics   0 of 3 items passed, 1387 s
   PASS  electrical   19 of 19 items passed, 1387 s
   PASS  slack        39 of 39 items passed, 1388 s
   PASS  corners      12 of 12 items passed, 1388 s
   PASS  clocks       13 of 13 items passed, 1945 s
   PASS  constrained  19 of 19 items passed, 1945 s
   PASS  sdc          24 of 24 items passed, 1946 s
   PASS  exceptions   3 of 3 items passed, 1946 s
   PASS  ir           4 of 4 items passed, 2072 s
   PASS  gatesim      22 of 22 items passed, 2252 s
   PASS  mutants      2 of 2 items passed, 2431 s
   PASS  lvs          28 of 28 items passed, 2867 s
   PASS  rtl          7 of 7 items passed, 2904 s
   PASS  drc          3 of 3 items passed, 4181 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 4 s
   SIGNOFF OPEN gwadar (not signed off): 29 passed; open: routing, parasitics; not applicable: frozen, levels, record

The routing item ``top_layer`` and the three parasitics items fail on
their ``tool:`` rows alone, as in r35. The project's checks after the
command::

   SCAN PASS: chains of 4871/4871 shift cycles, 4971/4971 bits checked, no mismatch or unknown
   XPROP PASS
   port_window: PASS
   signal_layers: 1253257 routed segments read, top signal layer Metal5
   signal_layers: 0 nets above Metal5
   bond_wires: PASS 0 faults
   coax_routes: PASS, 4 drawn routes read
   vdda_loop: loop: 2.11 mV at 80 mA, limit 12 mV, ok
   utilization: 51.6% of the core, against 52% planned at freeze (-0.4 points)
   signoff checks: 0 of 7 failed
   signoff: command and project checks done, status 0

``make signoff`` took 3 hours 51 minutes (13,875 s) and exited 0. Every
figure of the command's report equals r34's but the wire length, which
grows by the four coax routes (6.3293e+06 um, against 6.32922e+06), and the
signal layer check reads four more segments (1,253,257). After the run,
``make handoff DROUTE_THREADS=12`` passed its five read-back checks (timing
models within 0.384 ns of flat timing over 68 ports), and ``make phy-doc
PHY_RUN=r36`` rewrote the PHY interface, which now lists a Metal2 route on
each coax input.

===============================  ==================  ==================
figure (sign-off command)        run r34             run r36
===============================  ==================  ==================
setup, func slow                 +0.0667 ns          +0.0667 ns
hold, worst (fast corner)        +0.0693 ns          +0.0693 ns
groups passing                   29                  29
open items                       top_layer, coax     top_layer, coax
clean ``make signoff``           no (rounds by name) yes
===============================  ==================  ==================

Recovered clock rx0
-------------------

The PHY interface gives ``rx0_clk`` a skew of 113 ps at the slow corner,
against 42 to 60 ps on the other three channels. A timing session on r34's
database (the same ECO result) with the command's slow parasitics traced
it. The tree has 33 leaf buffers of eight flops each in the link 0 region,
which is 110 um wide and 1,243 um tall. The earliest leaves (1.129 ns) sit
at y 1,531 um, the latest (leaf 22, 1.236 to 1.242 ns) at y 1,096 um.
Leaf 22's own net spreads its flops by 4 ps, but its input arrives 62 ps
after its driver, a buffer of the third level placed at y 1,395 um, about
300 um north of it. The tree's upper buffers stand near the region's
middle, and the branches to the south end of the region carry the extra
wire. No limit applies to these trees and the capture slack holds (setup
3.9 ns, hold +0.48 ns at the slow corner), so nothing was changed.

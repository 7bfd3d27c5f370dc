Run r44: the bounded disable wait with the recovered-clock muxes beside the PHY (commit 2164904)
==================================================================================================

Run r44 lays out the RTL of commit 96faa4b (design review rows D10 to D12)
with two flow changes against run r42:

* The floorplan fixes each recovered clock's test clock mux on the nearest
  row straight out from its PHY pin, beyond the keep-out, 45 to 68 um from
  the pin. In r42 the placer put link 1's mux among its loads and the
  ``rx1_clk`` pin drove a 1,889 um wire up the link channel, 343.7 fF
  against the PHY's 200 fF at sign-off.
* The ECO stage keeps, among timed rounds that meet timing, the one with
  the fewest limit misses (commit 2ef362e).

A trial in a working build seeded with r42's databases judged the mux
placement at global route on the RTL of 496a1f0: the four pins' loads fell
from 98, 261, 105 and 117 fF to 12.8, 11.0, 15.5 and 12.2 fF (slow corner,
global-route estimate), the recovered-clock insertion grew by up to
0.48 ns (rx1) and capture hold stayed positive (+0.046 ns smallest).

Command
-------

A fresh clone of commit 2164904 with an empty build folder, started while
run r43 was still routing, so the two shared the machine until r43
stopped::

   make gds views finish DROUTE_THREADS=8 CLOCK_DETOURS_ALLOWED=2
   make signoff DROUTE_THREADS=8 CLOCK_DETOURS_ALLOWED=2 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8

Before the second step the clone's ``tb/`` was taken from commit adeddbd,
the bench of the new RTL. The bench is not an input of any layout stage.

Results
-------

=====================================  ======================  ======================
figure                                 run r44                 run r42
=====================================  ======================  ======================
global route overflow after repair     0                       0
core clock detours                     2 of 1,819 (1.7, 1.8x)  2 of 1,765 (1.7, 1.9x)
SPI tree detours                       0 of 21                 0 of 21
``out_clk`` tree detours (reported)    13 of 168               12 of 171
``rxN_clk`` pin loads, global route    11.0 to 15.5 fF         98 to 261 fF
``out_clk`` port clocks, global route  2.391 to 2.984 ns       2.483 to 3.013 ns
detailed route violations              0                       0
ECO input, func slow setup             -1.408 ns               -2.194 ns
ECO rounds run and kept                3, round 3              3, round 2
func slow setup, flow's final report   +0.194 ns               +0.148 ns
hold, fast corner, ECO result          +0.103 ns               +0.141 ns
cap and slew misses on cell pins       0 and 0                 1 and 0
=====================================  ======================  ======================

The layout took 4 h 10 min, most of it in the ECO stage (8,401 s), whose
antenna rounds met one net after each routing session that the first
round did not mend and the second did. Round 2 met timing and left two
capacitance misses at the slow corner, so the extra round ran, and round 3
leaves no miss in any mode or corner::

   eco: round 3 leaves 0 of 4 modes and corners with a setup, hold or limit miss

The flow's final report, on its own extraction at the slow corner, gives
setup +0.194 ns (``core_clk``) and hold +0.269 ns (``rx0_clk``) in the
functional mode.

Sign-off
--------

The ``make signoff`` step started when the layout ended. When this record
was written it had not ended, and these groups had passed::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  bench        17 of 17 items passed, 121 s
   PASS  antenna      1 of 1 items passed, 183 s
   PASS  crossings    21 of 21 items passed, 206 s
   PASS  placement    3 of 3 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  coverage     3 of 3 items passed, 346 s
   PASS  power        5 of 5 items passed, 934 s
   OPEN  routing      5 of 6 items passed, 1390 s
   PASS  grid         19 of 19 items passed, 1523 s

Routing is open on its ``top_layer`` ``tool:`` row alone, the 75 pad nets
on TopMetal2 as in r42.

No other group had reported, so the verdict, and the groups in which r42
failed (electrical, clocks, rtl), are not known. ``runs/signoff.csv`` is
not renewed, and neither the PHY interface document nor the hand-off
views were made from r44.

What stays open
---------------

* The sign-off verdict of r44.
* The functional ``out_clk`` port skew, which failed r42: on r44's global
  routes the port registers' clocks spread from 2.391 to 2.984 ns (mean
  2.583 ns) at the slow corner, where r42's global routes gave 2.483 to
  3.013 ns and its sign-off 0.763 ns from the mean.
* Two core clock detours, allowed by ``CLOCK_DETOURS_ALLOWED=2``.


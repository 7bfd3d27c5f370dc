Run r31: clean run and sign-off of the held diode-fanout ECO
============================================================

A fresh clone of commit c0b70ab with an empty build folder, made at 12
threads with the same settings as r25 to r30, in one make call from
synthesis to the sign-off command and the project's checks::

   make signoff NUM_THREADS=12 DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=6 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8

Commit c0b70ab has the flow of commit 4b6f6b7 (the commits between them
change only records, documents and the open items), so r31 is the clean
run that r30 stood in for. Synthesis to GDS took 2 hours 22 minutes:
synthesis 58 s, placement 5 min 18 s, trees and port repair 3 min 20 s,
global route 10 min 20 s, detailed route 36 min 23 s, ECO stage 79 min
44 s, filler 7 s, GDS 4 min 13 s.

Repeatability
-------------

Every database up to ``6_hold.odb``, the unrepaired global routes and
``8_droute.odb`` have the same MD5 sums as r29's, and so do ``final.odb``
and ``final.v`` against r30's. ``7_groute.odb`` differs from r29's in
110,000 bytes, but a dump of every net's guides and wire length and every
instance's master, place and orientation is the same line for line
(823,849 lines), and the global route log is the same apart from run
times. The GDS differs from r30's in its time stamps and in the order of
the shapes inside the eight fill cells; read as sets of elements, each of
its 421 structures equals r30's. The ECO log is r30's line for line, apart
from run times:

* 0 overflow, 5 of 1,798 core clock nets over 1.5 times their pins'
  spanning tree (``CLOCK_DETOURS_ALLOWED=6``), 0 detailed routing
  violations;
* ECO rounds as in r30: round 2 -0.651 ns, round 3 +0.006 ns, round 3
  kept, 0 of 4 modes and corners with a setup or hold miss.

Sign-off
--------

The command ended **SIGNOFF OPEN**: 28 groups pass, routing and
parasitics are open on their ``tool:`` rows alone, and lock, frozen,
levels and record are not applicable. Lock is not applicable because the
clone had no locked files beside it; ``signoff run --only lock`` in the
same clone with them beside it passes, 2 of 2. Record is written, not
compared, with ``--record``. ``make signoff`` then ran the project's
checks, and all pass: the scan shift simulation (4,971 bits through each
chain, 0 mismatches, 0 unknown), the four-state reset simulation, and 0 of
7 failed in ``make signoff-checks`` (output-port window, clock tree,
utilization, the PHY supply loop, signal layers with 1,268,964 routed
segments and Metal5 on top, and the coax routes). ``make signoff`` exited
0 after 3 hours 55 minutes::

   PASS  slack        39 of 39 items passed, 1710 s
   OPEN  routing      5 of 6 items passed, 2134 s
   PASS  clocks       13 of 13 items passed, 2590 s
   PASS  lvs          28 of 28 items passed, 3284 s
   PASS  rtl          7 of 7 items passed, 3690 s
   PASS  drc          3 of 3 items passed, 5276 s
   figures: ... power_mw=308.01 period_ns=8.695 setup_slack_ns=0.005623 hold_slack_ns=0.13969 timed_endpoints=42434 ...
   SIGNOFF OPEN gwadar (not signed off): 28 passed; open: routing, parasitics; not applicable: lock, frozen, levels, record

The figures equal r30's sign-off run, whose final database is the same.

==========================  ====================  ======================
figure                      r28 (sign-off)        r31 (sign-off)
==========================  ====================  ======================
setup, worst                -0.0085 ns            +0.0056 ns
hold, worst                 +0.137 ns             +0.140 ns
groups passing              27                    28 (29 with lock)
rtl in the full run         fails, 494 registers  passes, 7 of 7
verdict                     FAIL                  OPEN
==========================  ====================  ======================

The rtl check passed inside the full runs of r30 (three cores) and r31
(eight cores), on written-form RTL, with 16 of 32,932 compare points left
to random cycles. It had failed inside the full runs of r26 and r28 on 494
registers, after reading the RTL a second time in an optimised form, and
passed alone on their databases; why the command chose that form there is
not shown. With nothing failing under it, its ``tool:`` row was taken out
of the open items after this run, so a new failure of the check fails the
verdict.

What stays open: the two ``tool:`` rows, which keep the chip short of
the closure target that allows only ``top_layer`` open, and the five
core clock detours that ``CLOCK_DETOURS_ALLOWED=6`` lets through. Setup
is met by 5.6 ps.

Run r30's sign-off
------------------

r30's sign-off run, begun at commit 81805b8 in the last session, was
stopped with that session before its verdict. It was run again in r30's
clone, outside make, at three cores, beside r31::

   signoff run signoff/gwadar.toml -j 3 --record

It ended **SIGNOFF OPEN** (29 groups pass; routing and parasitics open on
their ``tool:`` rows; frozen, levels and record not applicable). The rtl
check passed inside this full run, 7 of 7 items in 9,462 s, with 16 of
32,932 compare points left to random cycles, and the command noted that
nothing failed under the pending row ``gwadar:rtl:registers``::

   PASS  slack        39 of 39 items passed, 6264 s
   OPEN  routing      5 of 6 items passed, 7851 s
   PASS  drc          3 of 3 items passed, 8247 s
   PASS  rtl          7 of 7 items passed, 9462 s
   figures: ... power_mw=308.01 period_ns=8.695 setup_slack_ns=0.005623 hold_slack_ns=0.13969 ...
   SIGNOFF OPEN gwadar (not signed off): 29 passed; open: routing, parasitics; not applicable: frozen, levels, record

The project's checks were run on r30 separately, with the hand-off
read-back, for the integration notes; ``make signoff`` of r31 runs them in
order.

Core clock detours on r31's global routes
-----------------------------------------

The five nets that ``CLOCK_DETOURS_ALLOWED=6`` lets through were read on
r31's ``7_groute.odb`` (pins, guides and the macros in each net's pins'
box, OpenROAD at one thread). Only one of them has a memory between its
pins.

.. list-table:: Core clock detours (run r31, um)
   :header-rows: 1
   :widths: 34 8 20 38

   * - Net
     - Times
     - Pins
     - Route
   * - ``clknet_1_1__leaf_clock_tap_5_net``
     - 1.7
     - (712, 796) to (711, 1204)
     - North through the link region between link buffers 0 and 1
       (x 537 to 757), jogging east to x 756, in link buffer 1's halo
   * - ``clknet_1_0__leaf_clock_tap_5_net``
     - 1.9
     - (641, 784) to (592, 1208)
     - The same region, guides from x 547 to 756
   * - ``clock_trunk_18_net``
     - 1.8
     - (1612, 1888) to (1708, 1578)
     - Round the east end of bank 0 (x 931 to 1716, y 1633 to 1825) to
       x 1800. The output clock mux stands south of the bank, 8 um inside
       its span, and the trunk buffer north of it
   * - ``clknet_4_3__leaf_clock_tap_15_net_regs``
     - 1.6
     - (1402, 1884) to (1740, 1900)
     - Along the pin channel between banks 0 and 1 (y 1825 to 1975),
       north to y 1966
   * - ``clock_trunk_26_net``
     - 1.5
     - (1605, 1900) to (2094, 1911)
     - The same channel, east to bank 4, guides from y 1858 to 1951

Two detours come from congestion in the link region beside the PHY, two
from congestion in the 150 um channel that banks 0 and 1 face with their
pins, and one from a load placed south of bank 0 and driven from north of
it. Only the last is a placement of the tree against a memory. The others
need room in those two channels, or clock routes laid ahead of the
signals there. No change was tried in this run.

Run r42: the three link-path mends and the SPI region (commit dfdaca4)
=======================================================================

Commit dfdaca4 lays out the RTL of commit 496a1f0, which mends three faults
of the link path (design review rows D2, D6 and D9), with one floorplan
change for the port skew that failed run r40:

* A disabled link stays in the start and skip rules while it may still
  commit a packet: for 15 core cycles after ``link_en`` falls, and then
  while a two-bit Gray count of its commits, which crosses through its own
  synchronizer, is ahead of the count that the commit handshake brought.
* ``link_rx`` takes a start code only with its synchronized lock high, so a
  packet that starts while the lock is low is lost without a CRC count, in
  a one-link group too.
* The lock pin path acts on a level only once it has held for 63 core
  cycles, also right after a long steady level.
* The SPI target's registers, the logic between them and the logic that
  feeds only them (301 cells) are fenced into a 250 um square at the west
  core edge, level with the SPI pads, and the SPI clock tree counts against
  the global route detour limit. In r40 and r41 (``runs/r41_spi_tree_baseline.rst``)
  the SPI registers stood on both sides of link buffer 1 and the tree's
  upper nets went round it at up to 7 times their spanning tree.

The bench run ``restarts`` has four new steps (``disable_commit``,
``disable_stop_commit``, ``lock_low_start``, ``phy_reset_relock``), each of
which fails on the RTL of commit 030db29 and passes on 496a1f0.

Trials in the working build
---------------------------

The region was tried in the working build up to global route before the
run. Two problems were met and mended there:

* A square sized for the cells alone (136 um, 18,513 um2) read as
  overfull to the global placer, which takes the keep-out's blockages
  (46,093 um2) off every region's area (utilization -27.6%). The square is
  now 250 um.
* Timing-driven placement's buffering stopped with RSZ-2008 (wire step
  options empty), on two wide nets of the region and then on the
  ``rst_n`` pad's net, one after the other. The nets that reach the region
  are now held from that buffering during global placement, and
  ``repair_design`` buffers them after it.

The trial's global route and r42's agree net for net: 0 of 21 SPI tree
nets over the limit, 2 of 1,765 core clock nets (1.7 and 1.9 times, both in
the channel between link buffers 0 and 1), overflow 0 after repair.

Command
-------

A fresh clone of commit dfdaca4 with an empty build folder and the locked
files beside it, in two steps, with two core clock detours allowed from the
start as in r40's second part::

   make gds views finish DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=2
   make signoff DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=2 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8

Between the two steps the clone moved on to commit c79091d, which adds only
run r41's record, so no stage ran again.

Stages
------

===========================  =========  =========================================================
stage                        time       result
===========================  =========  =========================================================
synthesis to hold repair     13 min     region spi: 301 cells on 89 registers, 6,278 um2 in (340.3 2234.5) - (590.3 2484.5) um
global route                 30.3 min   0 overflow after repair; core clock detours 2 of 1,765 (allowed), SPI tree 0 of 21
detailed route               40 min     0 violations, 0 antenna violations
ECO stage                    83.6 min   rounds 1 to 3 and the limit mend; round 2 kept: setup +0.148 ns (func slow), hold +0.141 ns (fast), 1 capacitance miss left
final stage and GDS          5.2 min    coax routes, port shapes and joins as before
===========================  =========  =========================================================

The SPI tree's 21 nets stand inside the region (x 367 to 583 um, y 2,239 to
2,426 um), and the SPI clock mux's test input hangs on trunk buffer 31 at
0.982 ns, 204 um from its loads' centre. The two core clock detours lie in
the channel between link buffers 0 and 1, as in r40: the feed of tap 14 to
a delay buffer (1.7 times) and tap 5's leaf to the test input of link 1's
clock mux (1.9 times).

Each ECO round left a setup, hold or limit miss in every mode and corner,
and the stage kept round 2 by its ranking. Its one capacitance miss on the
flow's extraction is the PHY's ``rx1_clk`` output pin (below)::

   eco: result   func  slow setup   0.148 ns, tns     0.000 ns, hold   0.185 ns, tns    0.000 ns
   eco: result   func  fast setup   1.003 ns, tns     0.000 ns, hold   0.141 ns, tns    0.000 ns
   eco: result   shift slow setup   0.626 ns, tns     0.000 ns, hold   0.284 ns, tns    0.000 ns
   eco: result   shift fast setup   3.498 ns, tns     0.000 ns, hold   0.141 ns, tns    0.000 ns
   eco: build/gwadar/8_eco_round2.odb ranks best of the timed rounds (worst slack and limit misses 0.141 6, against 0.141 4) and is kept

Sign-off
--------

The sign-off step began at 17:23 and ran beside the hand-off build, the
picture and a first try of ``make phy-doc`` in a copy of the build folder.
When this record was written its DRC group and the project's checks after
the command were still running. The groups that had finished::

   PASS  lock, rebuilt, design, size, structure, bench (17 items), placement, antenna,
         equiv, crossings (20 of 20), coverage, power, grid, parasitics (3 of 3), slack
         (39 of 39), corners, macros, ir, constrained, sdc, exceptions, lvs (28 of 28),
         gatesim (24 of 24), mutants (28 of 30 and 19 of 20)
   OPEN  routing      5 of 6 items passed (top_layer, its tool: row)
   FAIL  electrical   13 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_phy/rx1_clk 343.7 fF (at most 200), place22978/X 306.3 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_phy/rx1_clk 307.4 fF (at most 200)
           fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_phy/rx1_clk 271 fF (at most 200)
           (the same three in shift mode)
   FAIL  clocks       11 of 14 items passed
           fail port_skew/func/slow_1p08V_125C/out_clk: 0.76347 ns (at most 0.5), u_core.port_data[39]$_DFFE_PN0P_/CLK at 3.402, mean 2.638; 2 of 54 port registers over
           fail port_skew/func/typ_1p20V_25C/out_clk: 0.57667 ns (at most 0.5), u_core.port_data[39]$_DFFE_PN0P_/CLK at 2.292, mean 1.716; 2 of 54 port registers over
           fail pending/port_skew/shift/slow_1p08V_125C/core_clk: nothing fails under the pending row gwadar:clocks:port_skew/shift/slow_1p08V_125C/core_clk: remove the row
   FAIL  rtl          5 of 6 items passed
           fail registers: 403 of 10085 registers' next states differ from the RTL: u_core.gen_link[0].u_link_buffer.grouped_core, u_core.u_reassembler.skip_armed_q, u_core.fifo_free[4], u_core.frame_line[0], u_core.frame_line[10] and 398 more

The verdict is therefore SIGNOFF FAIL whatever DRC gives.

**The shift-mode SPI port skew passes.** The item that failed r40 is met,
and the command asks for its pending row to go, which the next commit
does.

**Capacitance at the PHY's rx1_clk pin.** The net ``rx1_clk`` has two pins,
the PHY's output and the A0 input of link 1's test clock mux at (708, 1251)
um (r40: (706, 1213) um). With no buffer at the PHY pin, the wire up the
channel between link buffers 0 and 1 loads the pin with 343.7 fF against
the PHY view's 200 fF. The ECO stage's limit mend left this one miss in
every round, because it does not buffer a clock root at a macro pin. The
mend is a buffer beside each recovered clock's PHY pin, or the root nets
held to the detour check; neither is written.

**The output clock's port skew.** ``u_core.port_data[39]`` at (1463, 2797)
um on the north edge gets ``out_clk`` through twelve tree levels that
zigzag between the banks' columns, (1867, 1841) to (1428, 1879) to
(1429, 2389) to (1756, 2155) to (1440, 1879) and up to (1426, 2801) um.
The flow reports the output tree's detours on the global routes (12 of
171 nets, up to 3.4 times, as in r40) and does not check them. The mend
is to hold that tree to the detour check; it is not written.

**The rtl check** made its second, optimised read, as in r37, after a
first read of about an hour beside the other groups and this run's other
jobs. None of the listed points is a register that commit 496a1f0 added or
changed. The points were not examined further.

After the command's slack and parasitics groups,
``make handoff DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=2 HANDOFF_RUN=r42``
in a copy of the build folder rebuilt the hand-off views, and all five
read-back checks pass. At the slow corner the model minus flat slack
spans -0.245 to +0.431 ns over 68 ports (r40: the timing check failed at
``spi_cs_n``, 0.528 ns apart). ``flow/image.tcl`` drew the README's
picture from r42's final database. ``make phy-doc PHY_RUN=r42`` stopped
because it reads the sign-off report, which is written at the end of the
command. Its PHY keep-out check passed on the way (0 foreign cells, shapes
or nets).

===============================  ==================  ==================
figure                           run r40             run r42
===============================  ==================  ==================
SPI tree detours (global route)  4 to 7 times        0 of 21 nets
core clock detours               2 of 1,765          2 of 1,765
setup, func slow (flow's final)  +0.020 ns           +0.148 ns
hold, fast (flow's final)        +0.148 ns           +0.141 ns
shift port skew, slow            1.695 ns            within 1.5 ns
func out_clk port skew, slow     0.240 ns            0.763 ns
electrical                       19 of 19            13 of 19
rtl                              7 of 7              5 of 6
hand-off read-back               4 of 5              5 of 5
verdict                          SIGNOFF FAIL        SIGNOFF FAIL
===============================  ==================  ==================

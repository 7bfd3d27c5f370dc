Run r24: clean run with the SPI clock mux on the trunk and buffers on long routes (ended in its ECO stage)
==========================================================================================================

A fresh clone with ``build/`` linked to an empty folder, started at commit
c78d26d as::

   make finish gds NUM_THREADS=6 DROUTE_THREADS=6 CLOCK_DETOURS_ALLOWED=6

at 6 threads, so that it could run beside run r23's ECO stage and sign-off
run at 8 on the 15 cores. The clone moved to commit 35adda1 (the clock tree
script only) while its placement ran, so that the tree stage took the SPI
clock mux change. During its global route the clone moved to commit
df9e35e, which adds ``ECO_SPLIT_UM`` to the ECO stage's settings and
``Makefile``: ``make`` was stopped and started again with the same line,
and only the global route began again (every earlier content stamp
unchanged). Its ECO stage was in its first timing round's routing session when this
record was written (below); the run had not ended.

Tree
----

::

   cts: u_core.u_out_clock_mux.u_mux's test input on clock_trunk_18, 1.160 ns, 409 um from its loads' centre (1702 1574) um
   cts: u_core.u_spi_clock_mux.u_mux's test input on clock_trunk_11, 0.660 ns, 213 um from its loads' centre (693 1615) um

The SPI clock mux's test input hung on tap 16 in run r22 (behind the
tap's 14 delay buffers), and r22's sign-off found spi_miso's register
1.72 ns from the mean of the shift-mode core_clk port registers, against
1.5 ns. A session on each run's tree-stage database (``6_hold.odb``),
shift mode, slow corner, propagated clocks on the placement estimate, took
the arrival at the start of the worst path to each of the 55 timed output
ports (``out_data``, ``out_sid``, ``out_valid``, ``out_line_start``,
``out_frame_end``, ``spi_miso``, ``irq``; two ``out_sid`` ports have no
path): their largest distance from the mean is 1.916 ns on r22's tree,
at ``spi_miso``, and 0.680 ns on r24's. These are launch arrivals at the
registers' outputs on an estimate, not the sign-off command's clock-pin
figure.

Global route
------------

0 overflow. The clock detour check found four core clock nets over 1.5
times their pins' spanning tree, where r22 found one (the leaf of tap 9,
which r24 routes within the limit)::

   trunk: detour clknet_1_1__leaf_clock_tap_5_net         from clkbuf_1_1__f_clock_tap_5_net routed     778 um, pins' box     408 um, spanning tree     408 um, 1.9 times
   trunk: detour clock_trunk_18_net                       from clock_trunk_18               routed    1002 um, pins' box     422 um, spanning tree     437 um, 2.3 times
   trunk: detour clock_tap_15_net                         from clock_tap_15                 routed     302 um, pins' box     196 um, spanning tree     196 um, 1.5 times
   trunk: detour clock_trunk_26_net                       from clock_trunk_26               routed     761 um, pins' box     506 um, spanning tree     506 um, 1.5 times
   trunk: 4 of 1798 clock nets routed over 1.5 times their pins' spanning tree, worst 3.60 times

Apart from the SPI mux's input the two trees are built alike; the detours
moved with the congestion of a changed placement, on nets that the change
does not touch. The clock nets are routed among the signal nets by the
same global route, so their detours follow the congestion of each
placement; ``CLOCK_DETOURS_ALLOWED=6`` lets these through, and the target
of no detour stays open.

Detailed route
--------------

0 violations after the first detailed route (r22: 0). The stage's antenna
repair found 373 nets over the rules, placed its diodes without the
DPL-0036 stop of r22, and routed them again to 0 violations; its second
round found 19 nets, and the stage ended with 3 over the rules by the ECO
stage's count (r22: 348, left to the ECO).

ECO stage (running)
-------------------

Antenna session: 3 nets, 4 of the routing stage's diodes removed from 2 of
them, repaired in one round (0 left), 0 signal nets without wires; 36 min.

Timing round 1, functional session, on the extraction of the antenna
session's database::

   eco: before   func  slow setup  -2.790 ns, tns  -171.930 ns, hold  -0.081 ns, tns   -0.477 ns
   eco: before   func  capacitance violations 117 (and 60 pad pins), slew violations 274 (and 58 pad pins)
   eco: limits mended on the extraction: 2 drivers sized up, 7 buffered, 89 buffers on long routes, 3 loads given tie cells of their own, 2 tie cells left without a load removed
   eco: mended   func  slow setup  -1.180 ns, tns   -18.760 ns, hold  -0.081 ns, tns   -0.617 ns
   eco: mended   func  capacitance violations 3 (and 60 pad pins), slew violations 0 (and 58 pad pins)
   eco: repaired func  slow setup   0.070 ns, tns     0.000 ns, hold   0.347 ns, tns    0.000 ns

The electrical repair split 42 nets over their capacitance limit by 89
buffers on their routes (routes of 1,226 to 3,164 um), and left 3 pins over
their capacitance limit and no slew miss on the session's own view, where
r23's first round, sizing drivers on the same kind of nets, left 9 and 2.
These are the session's figures, with the new nets estimated over their
placement; the routed result is the next extraction's. The round went on
to route 2,396 nets.

End
---

The working session that ran r24 ended while its ECO stage's first
routing session ran, and every run of that session ended with it; its
build folder did not survive. Run r25 (``runs/r25_clean_run.rst``) repeats
it at 12 threads from an empty build folder with the same flow; its trees
and global route are r24's, with the same four core clock detours.

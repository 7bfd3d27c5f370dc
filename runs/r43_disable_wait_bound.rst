Run r43: the bounded disable wait, stopped in the ECO stage (commit 96faa4b)
===========================================================================

Run r43 lays out the RTL of commit 96faa4b with the flow of run r42: the
wait for a disabled link's owed commit ends 63 core cycles after
``link_en`` falls, a link or core reset ends it at once, an owed commit is
flushed when it crosses, and ``link_rx`` drops a commit pending at its
clock's restart (design review rows D10 to D12). The clone moved on to
commit 2ef362e before the ECO stage started, which changes only the ECO
stage's choice among timed rounds, so no earlier stage's inputs changed.

Command
-------

A fresh clone of commit 96faa4b with an empty build folder::

   make gds views finish DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=2

Run r44 ran beside it from placement on, so both shared the machine.

Result
------

The run stopped in the ECO stage after 2 h 49 min::

   eco: round 2 leaves 1 nets that break the antenna rules
   eco: 0 routing violations, 1 antenna nets after the timing ECO
   Error: eco_route.tcl, 76 eco: the timing ECO leaves 0 routing violations and 1 antenna nets

The net is ``net31683``, ``test_mode`` into the select pin of the
``rx2_clk`` test clock mux, which the placer had put in the link channel.
Its Metal3 wire reaches a cumulative area ratio of 260 against 200. Each of
the three repair rounds inserted one diode and routed again, and the ratio
stayed. No sign-off ran.

=====================================  ===================  ===================
figure                                 run r43              run r42
=====================================  ===================  ===================
global route overflow after repair     0                    0
core clock detours                     1 of 1,765 (1.5x)    2 of 1,765
SPI tree detours                       0 of 21              0 of 21
detailed route violations              0                    0
ECO input, func slow setup             -2.930 ns            -2.194 ns
ECO round 1, func slow setup (legal)   +0.083 ns            not recorded
ECO round 1, func capacitance misses   5                    not recorded
=====================================  ===================  ===================

What stays open
---------------

The ECO stage's antenna rounds insert one diode a round with every other
cell locked, and a net whose diode cannot stand beside its gate keeps its
ratio. The stage has no fallback for such a net. The floorplan of commit
2164904 fixes the four recovered-clock muxes beside the PHY, so this net
runs differently in run r44.

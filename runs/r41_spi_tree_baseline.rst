Run r41: the new RTL's layout without an SPI region, to global route
=====================================================================

Commit 496a1f0 changes the RTL for the three link-path faults of design
review rows D2, D6 and D9. Run r41 laid it out with the flow of run r40
unchanged, to see whether the SPI clock tree that failed r40's port skew
detours again on another placement.

Command
-------

One ``make groute`` in a fresh clone of commit 496a1f0 with an empty build
folder::

   make groute DROUTE_THREADS=12

Result
------

The global route stage stopped 40 minutes into the run, on the project's
core clock detour check, with one net over the limit::

   trunk: detour clock_trunk_13_net                       from clock_trunk_13               routed     282 um, pins' box     180 um, spanning tree     180 um, 1.6 times
   Error: route_global.tcl, 156 route_global: 1 core clock nets take detours, 0 allowed

Overflow was 0 after repair, and the design area 3,148,767 um2 (52% of the
core). The SPI tree, which that flow reports without a limit, detoured as in
r40, now at 2.9 to 5.7 times::

   trunk: detour clknet_3_3_0_u_core.spi_clk_int          from clkbuf_3_3_0_u_core.spi_clk_int routed    1239 um, pins' box     421 um, spanning tree     421 um, 2.9 times
   trunk: detour clknet_4_0__leaf_u_core.spi_clk_int      from clkbuf_4_0__f_u_core.spi_clk_int routed    2387 um, pins' box     598 um, spanning tree     610 um, 3.9 times
   trunk: detour clknet_4_7__leaf_u_core.spi_clk_int      from clkbuf_4_7__f_u_core.spi_clk_int routed    2440 um, pins' box     426 um, spanning tree     426 um, 5.7 times

On r40's global routes the SPI registers stand on both sides of link buffer
1: about 90 at x 935 to 1,055 um east of it and seven at x 490 to 520 um
north of link buffer 0, with the clock mux at (695, 1572) um west of it. The
buffer's supply vias leave Metal5 almost no room (7 nets cross it on
Metal5 in r40), so every tree net with loads on both sides goes round the
buffer's ends. The SPI detours are not an effect of one placement, so the
next run takes the SPI target into a region beside its pads (run r42). The
run was not continued.

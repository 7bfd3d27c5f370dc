Run r25: clean run at 12 threads, from an empty build folder
============================================================

A fresh clone of commit e64c63c with ``build/`` linked to an empty folder
on a newly laid machine (no earlier build folder survived), made as::

   make droute NUM_THREADS=12 DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=6
   make finish gds NUM_THREADS=12 DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=6
   make signoff NUM_THREADS=12 DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=6 SIGNOFF_ARGS=--record

The three lines are one make target taken in steps with the same
settings, so that the sign-off configuration's open items could be set
from the command's early groups before the full run (below); every stage
ran once, from synthesis on. The flow is that of run r24 (commit df9e35e:
the SPI clock mux on the trunk, buffers on long routes), at 12 threads
instead of 6. Departure: ``CLOCK_DETOURS_ALLOWED=6`` lets the four core
clock detours through (below).

Stage times: synthesis 50 s, placement 5 min 20 s, trees 2 min 25 s,
global route 15 min 43 s, detailed route 37 min 11 s, ECO stage 55 min
15 s, filler 9 s, each timing report about 30 s.

Tree and global route
---------------------

The trees are r24's, cell for cell and place for place::

   cts: u_core.u_out_clock_mux.u_mux's test input on clock_trunk_18, 1.160 ns, 409 um from its loads' centre (1702 1574) um
   cts: u_core.u_spi_clock_mux.u_mux's test input on clock_trunk_11, 0.660 ns, 213 um from its loads' centre (693 1615) um

Global route: 0 overflow after repair. The same four core clock nets as
r24 over 1.5 times their pins' spanning tree (the leaf of tap 5, 1.9
times; trunk 18, 2.3; tap 15, 1.5; trunk 26, 1.5), so r24's global route
repeats at 12 threads.

Detailed route
--------------

0 violations after the first detailed route. The stage's antenna repair
and its second round (19 nets) routed to 0 violations, and the ECO stage
found 3 nets over the rules.

ECO stage
---------

Antenna session: 3 nets; 4 of the routing stage's diodes removed from 2
of them; 184 decaps cleared; 0 nets left over the rules after one round; 0
signal nets without wires; 553 s.

Timing round 1, functional session, on the extraction of the antenna
session's database::

   eco: before   func  slow setup  -2.790 ns, tns  -171.930 ns, hold  -0.081 ns, tns   -0.477 ns
   eco: before   func  capacitance violations 117 (and 60 pad pins), slew violations 274 (and 58 pad pins)
   eco: limits mended on the extraction: 2 drivers sized up, 7 buffered, 89 buffers on long routes, 3 loads given tie cells of their own, 2 tie cells left without a load removed
   eco: mended   func  slow setup  -1.180 ns, tns   -18.760 ns, hold  -0.081 ns, tns   -0.617 ns
   eco: repaired func  slow setup   0.070 ns, tns     0.000 ns, hold   0.347 ns, tns    0.000 ns
   eco: repaired func  capacitance violations 3 (and 60 pad pins), slew violations 0 (and 58 pad pins)

The long-route repair split 42 nets (routes of 1,226 to 3,164 um) with 89
buffers. The routing session routed 2,396 nets: 0 violations, 0 antenna
nets, 0 signal nets without wires (1,184 s).

Timing round 2, on the extraction of round 1's routes::

   eco: before   func  slow setup  -0.043 ns, tns    -0.043 ns, hold   0.328 ns, tns    0.000 ns
   eco: before   func  capacitance violations 4 (and 60 pad pins), slew violations 1 (and 58 pad pins)
   eco: mended   func  capacitance violations 0 (and 60 pad pins), slew violations 0 (and 58 pad pins)
   eco: repaired func  slow setup   0.054 ns, tns     0.000 ns, hold   0.301 ns, tns    0.000 ns

Routing session: 138 nets, 0 violations, 0 antenna nets, 0 signal nets
without wires (973 s). r23's first round had left -0.399 ns and 9
capacitance misses on the same kind of figure, its second -0.123 ns.

The result, extracted and timed one mode and corner a session::

   eco: result   func  slow setup   0.004 ns, tns     0.000 ns, hold   0.236 ns, tns    0.000 ns
   eco: result   func  fast setup   1.423 ns, tns     0.000 ns, hold   0.129 ns, tns    0.000 ns
   eco: result   shift slow setup   0.810 ns, tns     0.000 ns, hold   0.309 ns, tns    0.000 ns
   eco: result   shift fast setup   3.775 ns, tns     0.000 ns, hold   0.129 ns, tns    0.000 ns
   eco: round 2 leaves 0 of 4 modes and corners with a setup or hold miss

with 0 capacitance and 0 slew misses in every mode and corner (the pad
pins' board side aside, as before).

The rtl check along the flow
----------------------------

Runs r20, r22 and r23 failed the command's rtl group (451 to 462 of 9,816
registers unmatched or unproved), and r17, whose ECO stage was skipped,
passed it. ``signoff run --only rtl`` was run on r25's databases in
folders of their own, with a copy of the configuration that names each
database (``odb`` only changed): it passes on the scan database
(``3_scan.odb``), the tree stage's (``6_hold.odb``), the global route's
(``7_groute.odb``), the detailed route's (``8_droute.odb``), the antenna
session's (``8_eco_antenna.odb``), the first timing round's functional
session before routing (``8_eco_round1_func.odb``) and that round's routed
database (``8_eco_round1.odb``), 7 of 7 items each, in 680 to 746 s, with
16 of 32,932 compare points (the unpacker lanes' ``group_sample_q`` bits)
resting on 20,000 random cycles. On ``8_eco_round1_func.odb`` 28 register
outputs carry new net names from the long-route split
(``eco_split_N_0_net``), and the check still pairs them. The cause of the
earlier runs' failure is not shown by these runs.

Early sign-off groups
---------------------

``signoff run signoff/gwadar.toml --only slack,clocks,electrical,routing,parasitics,rtl``
on the final database, in a folder of its own, with the open items of
commit e64c63c (r23's)::

   PASS  rtl          7 of 7 items passed, 754 s
   OPEN  routing      5 of 6 items passed, 851 s
           fail top_layer: 75 nets above Metal5: core_clk on TopMetal2 at 105.000 1653.000 um, ...
   OPEN  parasitics   0 of 3 items passed, 1858 s
           fail slow_1p08V_125C: 4 of 77590 loaded nets have no or partial parasitics (unrouted or open?): cxp_in[0], cxp_in[1], cxp_in[2], cxp_in[3]
   FAIL  electrical   19 of 20 items passed, 1858 s
           fail pending/*: nothing fails under the pending row gwadar:electrical: remove the row
   FAIL  slack        39 of 40 items passed, 1859 s
           fail pending/*: nothing fails under the pending row gwadar:slack: remove the row
   OPEN  clocks       11 of 13 items passed, 1969 s
           fail slew/func/typ_1p20V_25C: 606.8 ps (at most 150), u_core.u_spi_slave.read_shift_q[15]$_DFFE_PN0P_/CLK; 12 of 9749 pins over
           fail slew/shift/typ_1p20V_25C: 606.8 ps (at most 150), u_core.u_spi_slave.read_shift_q[15]$_DFFE_PN0P_/CLK; 12 of 9749 pins over
   figures: wire_length_um=6.5563e+06 period_ns=8.695 setup_slack_ns=0.004289 hold_slack_ns=0.12935

Slack and electrical pass, so their rows went (commit 0acd5fd), and the
clocks row was narrowed to the clock slew. The port skew that r23 missed
passes: shift-mode core_clk 0.858 ns against 1.5 ns, func spi_clk 0.916 ns
(typical) and out_clk 0.277 ns (slow). The two ``tool:`` rows were tried
again with signoff 1.6d and fail as before, on the bond pads' TopMetal2
ports and the coax inputs' special wires alone.

Clock slew at the SPI shift register
------------------------------------

The SPI clock's tree nets on the final database, routed length against
the half perimeter of their pins' box::

   clknet_4_1__leaf_u_core.spi_clk_int   6 loads   2,542 um   380 um
   clknet_4_0__leaf_u_core.spi_clk_int   3 loads   2,544 um   685 um
   clknet_3_2_0_u_core.spi_clk_int       2 loads   2,626 um   262 um
   clknet_4_6__leaf_u_core.spi_clk_int   6 loads   1,025 um   449 um
   clknet_3_3_0_u_core.spi_clk_int       2 loads     939 um   387 um

The lengths were the same on the routing stage's database, so the ECO
did not make them. On the tree stage's database (``6_hold.odb``) the
leaf buffer of ``clknet_4_1`` stands at (705, 1478) um in the group of
link region 1 (the strip between link buffers 0 and 1's memories), and
its six loads at x 942 to 961 um, east of link buffer 1's memory (x 757
to 894 um): 341 um from their centre. Six leaf and branch buffers of the
SPI tree stand so in the link regions' groups with none of their loads
there (up to 356 um away). The tree builder had put them inside the
memory or its halo; ``join_region_groups``, which takes every cell in a
region or in a memory halo beside one into the region's group, took them
in and legalized them on the region's side of the memory. The routing
stage's detour check follows core_clk's tree from its pad and stops at
the clock muxes, so it did not list these nets.

The fix (``pull_clock_buffers_to_loads`` in ``flow/regions.tcl``, called
by the tree stage before the region step): a buffer of the tree builder
or the leaf split with two loads or more, none of them in a region by
group or by place, that the region step would take, goes to its loads'
centre first. Tried on r25's placement in a clone of its own (``make
cts`` and ``make groute`` from a copy of r25's build folder up to
placement; placement reran, since it reads ``flow/regions.tcl``, and gave
the same database byte for byte): the tree stage moved 16 buffers::

   regions: clkbuf_4_1__f_u_core.spi_clk_int taken from (757.3, 1487.2) to its 6 loads' centre (955.4, 1387.3) um
   regions: clkbuf_4_6__f_u_core.spi_clk_int taken from (757.3, 1184.8) to its 6 loads' centre (958.3, 1289.6) um
   ...
   cts: 16 clock buffers taken out of link regions and memory halos to their loads

ten of the SPI tree, five of core_clk's tap trees (taps 3, 12 and 15) and
none of the recovered clocks' trees. After legalization every SPI leaf
buffer stands within 80 um of its loads' centre (341 and 356 um before).
Two earlier forms of the rule were dropped on that probe's output: one
that moved every tree buffer in any memory halo collapsed the leaf
split's one-load repeater chains onto their loads and moved the output
clock's balanced buffers; one that judged loads by group alone moved the
recovered clocks' buffers, whose registers lie in the link regions
without being members.

Global route with the tree change
---------------------------------

The same probe clone through ``make groute`` (commit 1dac7aa's scripts):
0 overflow after repair; core_clk's detours 3 of 1,798 nets (the two
leaves of tap 5, 1.9 and 1.8 times; trunk 26, 1.6 times), against r25's 4
(trunk 18 and tap 15's net no longer detour; tap 5's second leaf does).
The new report of the SPI and output clocks' trees::

   trunk: detour clknet_1_0_0_u_core.spi_clk_int          from clkbuf_1_0_0_u_core.spi_clk_int routed    2772 um, pins' box     866 um, spanning tree     866 um, 3.2 times
   trunk: detour clknet_3_0_0_u_core.spi_clk_int          from clkbuf_3_0_0_u_core.spi_clk_int routed    2426 um, pins' box     504 um, spanning tree     538 um, 4.5 times
   trunk: detour clknet_4_0__leaf_u_core.spi_clk_int      from clkbuf_4_0__f_u_core.spi_clk_int routed    2646 um, pins' box     685 um, spanning tree     685 um, 3.9 times
   ...
   trunk: 12 of 298 clock nets routed over 1.5 times their pins' spanning tree, worst 4.78 times

The SPI leaves of six loads are gone from the list; three upper nets of
the SPI tree, each with loads on both sides of link buffer 1's memory,
and nine nets of the SPI and output trees remain (the same report on
r25's own routes was not made, since the report is new). The sign-off
limit is on the register clock pins' slew, which only a routed run shows.

Full sign-off run
-----------------

``make signoff`` (third line above) at commit 0acd5fd, with the folder of
locked files linked beside the clone, so that the lock group compares them
(without it the group reads N/A)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 5085 s
   PASS  lvs          28 of 28 items passed, 2619 s
   PASS  rtl          7 of 7 items passed, 1945 s
   PASS  slack        39 of 39 items passed, 2083 s
   PASS  electrical   19 of 19 items passed, 2081 s
   OPEN  routing      5 of 6 items passed, 1300 s
   OPEN  parasitics   0 of 3 items passed, 2081 s
   OPEN  clocks       11 of 13 items passed, 2182 s
   figures: ... power_mw=308.02 period_ns=8.695 setup_slack_ns=0.004289 hold_slack_ns=0.12935 timed_endpoints=42418 ...
   SIGNOFF OPEN gwadar (not signed off): 28 passed; open: routing, parasitics, clocks; not applicable: frozen, levels, record

The other passing groups: rebuilt, design, bench 16 of 16, size,
placement, structure, antenna, equiv, crossings, grid 19 of 19, coverage,
macros 15 of 15, mutants, power 5 of 5 (308.0 mW), gatesim 22 of 22, ir 4
of 4 (VDD 1.196%, VSS 1.197%), corners, constrained, sdc, exceptions,
goals, faults. DRC: 863 KLayout rules and density, 0 markers counted; the
1,384 recommended Pad.fR markers where a bond pad meets its I/O cell lie
inside black boxes and are not counted. ``record`` wrote
``runs/signoff.csv``.

The project's checks that ``make signoff`` runs after the command all
pass: scan shift (4,971 of 4,971 bits on each chain, no mismatch or
unknown), four-state reset, and ``make signoff-checks`` 7 of 7 (output-port
window slow -3.314 to -0.424 ns, typical -2.639 to -0.609 ns, fast -2.158
to -0.647 ns; clock tree; utilization 51.7%; ``VDDA``/``VSSA`` loop
2.11 mV; 0 of 1,271,953 routed segments above Metal5; bond wires 0
crossings; coax routes). ``make signoff`` exited 0. ``make handoff``: 5 of
5 read-back checks pass.

PHY figures (``make phy-report`` on the command's parasitics of the final
database): data capture setup slow 3.948 / 4.135 / 3.918 / 3.794 ns, fast
4.026 / 4.082 / 3.991 / 3.952 ns; hold slow +0.566 / +0.377 / +0.634 /
+0.647 ns, fast +0.722 / +0.664 / +0.768 / +0.774 ns (channels 0 to 3);
recovered-clock insertion slow 1.110-1.178, 1.279-1.339, 1.018-1.075,
1.025-1.071 ns and fast 0.488-0.526, 0.535-0.582, 0.438-0.475, 0.448-0.474
ns.

The PHY keep-out check (``tests/signoff/phy_keepout.py``, in ``make
phy-doc``, not in ``make signoff``) fails::

   phy_keepout: route of net29162: 5 shapes in the keep-out
   phy_keepout: COUNTS cells 0 supply_shapes 0 fill_shapes 0 foreign_nets 1 foreign_shapes 5 own_nets 53
   phy_keepout: FAIL, 1 of 4 counts not zero

``net29162`` joins two wire buffers of the global route stage's repair,
at (935, 1259) and (627, 1406) um, on either side of link buffer 1's
memory; it is routed over 2,345 um, the same on the routing stage's
database, so the ECO did not make it. The keep-out's routing obstructions
leave channels on Metal2 to Metal5 for the PHY's own nets, and nothing
keeps other nets out of those channels.

Clock check on the probe's routes
---------------------------------

The probe clone went on through ``make droute`` (0 violations after the
routing stage), and ``signoff run --only clocks`` ran on its
``8_droute.odb`` (a copy of the configuration naming that database, in a
folder of its own; before any ECO stage, which does not change clock
nets)::

   PASS  clocks       13 of 13 items passed, 1608 s
   slew/func/typ_1p20V_25C | 67.249 ps (at most 150), u_core.port_data[12]$_DFFE_PN0P_/CLK; 0 of 9749 pins over
   slew/shift/typ_1p20V_25C | 67.249 ps (at most 150), u_core.port_data[12]$_DFFE_PN0P_/CLK; 0 of 9749 pins over
   port_skew/func/slow_1p08V_125C/out_clk | 0.40597 ns (at most 0.5), u_core.u_out_port.ready_q$_DFF_PN0_/CLK at 3.19, mean 2.784; 0 of 54 port registers over
   port_skew/shift/slow_1p08V_125C/core_clk | 0.92468 ns (at most 1.5), out_line_start_c2p$_DFFE_PN0P_/CLK at 3.622, mean 2.698; 0 of 56 port registers over

With the tree change the worst clock slew at the typical corner is
67.2 ps against r25's 606.8 ps, and every port skew item passes; the
output clock's port registers are spread 0.406 ns from their mean at the
slow corner, against r25's 0.277 ns and the 0.5 ns limit, which leaves
less room there. This is a routed database without the ECO stage and
without a full sign-off run; the full run with the change is not made.

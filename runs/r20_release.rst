Run r20: release 1.0, ``make signoff`` and ``make handoff`` from a clean checkout
=================================================================================

A fresh clone of commit 6429c0c, with ``build/`` linked to an empty folder,
run as::

   make signoff NUM_THREADS=8 DROUTE_THREADS=8 ECO_TIMING=1 CLOCK_DETOURS_ALLOWED=6 SIGNOFF_ARGS=--record

The run was started at commit 82e8532 and stopped by hand as its ECO stage
began, so that the ECO fixes of commits 79016b0 to 6429c0c (found by the
probes of run r19 while this run routed) would be in it; the clone was then
moved to 6429c0c, whose changes touch only the ECO stage's scripts and the
project's checks, and ``make signoff`` went on from the ECO stage, every
earlier stage's stamp unchanged. The timing ECO's routing session then
stopped on routing shorts (below), and the run went on from the ECO stage
once more with ``ECO_TIMING=0``, the flow's default. ``CLOCK_DETOURS_ALLOWED``
lets the clock detour check pass the one detour that it found; the flow's
own setting stays 0.

Stages
------

==============  ========  ===================================================
stage           time      result
==============  ========  ===================================================
synthesis       52 s
floorplan to    5 min     floorplan 13 s, scan 5 s, grid 7 s with the PHY's
placement                 own I/O pair and the coax routes, placement 4 min 45 s
tree            2 min     19 taps; 26 wide or over-loaded nets split by 84
                          buffers; 144 delay buffers balance the output port's
                          26 leaf buffers, 168 the taps
global route    9.5 min   0 overflow; 1 core clock net of 1,803 over 1.5 times
                          its pins' spanning tree (below); repair 386 buffers
                          on 268 nets for setup and 48 hold buffers
detailed route  44 min    0 violations; antennas 370, 14, then 2 nets after
                          the stage's two repair rounds; 139,027 decap cells
ECO             37 min    antenna session twice (DRT-0206 once), 0 antenna nets;
                          timing ECO off (see below)
finish, GDS     4.5 min   58,470 filler cells; fill as in ``flow/gds.py``
sign-off        80 min    SIGNOFF FAIL (below); DRC the long pole at 79 min
==============  ========  ===================================================

Clock detours
-------------

The detour check on the global routes read one core clock net over the
limit::

   trunk: detour clock_trunk_2_net   from clock_trunk_2   routed 882 um, pins' box 539 um, spanning tree 566 um, 1.6 times
   trunk: 1 of 1803 clock nets routed over 1.5 times their pins' spanning tree, worst 3.60 times

It is the trunk wire down the gap between the bank columns that run r17
found at 954 um; the two leaf nets among the link buffers that r17 also
found are gone. The "worst 3.60 times" is a short net under the check's
100 um excess, which the check does not count.

ECO stage
---------

The antenna session met DRT-0206 once, on net ``_084021_``, which it had not
touched; the second session, with that net's wires destroyed and routed
again, cleared the antennas.

The timing ECO then ran as far as its routing session:

=====================  ======================  ======================
figure (func, slow)    before                  after repair
=====================  ======================  ======================
setup WNS              -2.188 ns               -0.214 ns
setup TNS              -64.353 ns              -0.263 ns
hold WNS (both)        -0.007 ns (fast)        +0.051 ns
capacitance misses     128                     72
slew misses            201                     42
=====================  ======================  ======================

The shift session added or resized a few cells more. Its routing session
routed the 539 changed nets in 21 minutes, repaired the 7 antenna nets that
the new routes broke, and ended with 21 shorts, all on one net,
``u_core.gen_link[3].u_link_buffer.sram_dout[15]``, whose new route runs up
and down Metal5 over link buffer 3 across the SRAM's VDD and VSS straps.
The stage stops on any routing violation, so it wrote no database. The
net joins the SRAM's ``B_DOUT[15]`` pin on its south edge at (1140.6,
757.2) um to a buffer ``wire31840`` that the repair put for the long wire at
(1360.3, 1001.7) um, north of the memory, so the only way left is Metal5
over it. On a copy (run r19's ECO probe on run r17's database, which put
the same buffer there), the routing session with Metal5 over the memories
taken out of the incremental global route still left 14 shorts on that net.
The cause is where the repair places its buffers, not the routing. The run
went on with ``ECO_TIMING=0``: its figures below are without the timing
ECO.

Sign-off
--------

The command's last line::

   SIGNOFF FAIL gwadar (not signed off): 20 passed; failed: rtl, grid, antenna; open: routing, drc, lvs, parasitics, slack, clocks, electrical; not applicable: lock, frozen, levels, record

``grid`` and ``antenna`` fail only with "nothing fails under the pending row
... remove the row": ``signoff/pending`` at 6429c0c still held run r17's rows
for items that r20 passes (the PHY segment's I/O pair, the antenna nets).
The rows are gone since. The open and failed items, from the command's
lines:

=============  ====================================================================
group          r20
=============  ====================================================================
routing        11 of 76,420 signal nets open, each at an antenna diode that the ECO
               stage's legalization moved (``ANTENNA_10/A on Metal1 ... does not
               reach _204608_/A``); top_layer as in r17 (75 pad nets, the
               command's fault)
lvs            27 of 28; the same 11 nets in two or three pieces
parasitics     15 of 76,349 loaded nets: the 11 open nets and ``cxp_in[0..3]``
rtl            451 of 9,816 registers unmatched or unproved, 2 differ
               (``u_core.gen_link[0].u_link_buffer.grouped_core``,
               ``u_core.u_reassembler.skip_armed_q``); ``signoff run --only rtl``
               on run r17's database with the same command passes, and the
               synthesis netlists of r17 and r20 are the same file, so the open
               nets are the likely cause (not shown)
drc            3 of 5: AFil.g2 and M1Fil.h, one 800 um window at (800, 400) um over
               the PHY and the south pads; the grid rules pass
slack          setup func slow -2.188 ns (107 endpoints, TNS -64.35 ns); hold func
               and shift fast -0.007 ns (1); recovery shift slow -0.916 ns (6)
clocks         clock slew 545 ps at the SPI shift register (12 pins); out_clk port
               registers 0.507 ns from their mean (2 of 54); shift core_clk
               1.792 ns (33 of 56)
electrical     128 pins over 300 fF at slow (worst 535.7 fF); 204 slew misses at
               slow, the four coax pins at 150 ns among them
=============  ====================================================================

Passing groups include power (308.1 mW, the PHY counted once), ir (VDD and
VSS 14.3 mV, 1.19%), gatesim 22 of 22, mutants 28 of 30 and 19 of 20,
coverage 99.1% and 98.7%, crossings, equiv, corners, sdc and constrained.
``--record`` wrote 16 figures to ``runs/signoff.csv``.

Project checks in ``make signoff``: 5 of 7 pass. The port window fails at
the slow corner (data minus clock -3.551 to -0.367 ns against -3.5 to
+1.0 ns, 0.051 ns early at ``out_data[1]``; typical and fast pass). The
bond check fails on the committed list of r17, which names the PHY
segment's I/O pair ``IOVDD``/``IOVSS`` where r20's DEF has ``IOVDD_PHY``
and ``IOVSS_PHY``; the list regenerated from r20 passes. Scan shift,
four-state reset, clock tree, utilization, the ``VDDA`` loop (2.11 mV),
signal layers (0 of 1,253,695 segments above Metal5) and the coax routes
(1.143 ohm, 2.79 fF each) pass.

Hand-off
--------

``make handoff`` with the same settings, started while the command's DRC
group was still running, on the SPEF that its parasitics group had written:
5 of 5 read-back checks pass (LEF, netlist and netlist with supply pins in
OpenROAD; the Liberty models within 0.5 ns of flat timing on the port paths
at slow, typical and fast; the GDS in KLayout, 3150 um square, one top cell
and 95 pin labels). The manifest names the run by its folder,
``build/gwadar``, and commit 6429c0c1cc74. ``make phy-doc PHY_RUN=r20`` and
``flow/bond_list.py --run r20`` then wrote the PHY interface and the bond
list, committed from this run.

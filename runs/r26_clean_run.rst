Run r26: clean run with the tree and keep-out changes, at 12 threads
==================================================================

A fresh clone of commit 9e28f89 with its build folder in an empty folder
on a newly laid machine (no earlier build folder survived), made as::

   make droute NUM_THREADS=12 DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=6
   make finish gds NUM_THREADS=12 DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=6
   make signoff NUM_THREADS=12 DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=6 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8

The three lines are one make target taken in steps with the same
settings. The first ``make droute`` was started at commit 9e983e6 and
stopped after synthesis, floorplan and scan, before the power grid stage,
when the keep-out change (commit 9e28f89) was committed; it was started
again at 9e28f89, which reused those three stages by their content stamps
(their inputs did not change). The sign-off run was made at commit 2289a16,
which changes only the open items. Departure, as in r25:
``CLOCK_DETOURS_ALLOWED=6`` lets the core clock detours through (below).

Changes against r25: the tree stage takes a clock buffer that the region
step would carry into a link region to its loads' centre first (commit
1dac7aa), and the channels through the PHY keep-out are open along their
depth only on the layers that run across the PHY's face, the other channel
layers only in a 2 um access strip against the PHY (commit 9e28f89).

Stage times: floorplan 14 s, scan 6 s, power grid 8 s, placement 5 min
46 s, trees 2 min 29 s, global route 9 min 30 s, detailed route 38 min
12 s, ECO stage 62 min 31 s, filler 7 s, GDS 4 min 18 s.

Power grid
----------

::

   pdn: keep-out channel north, x 359.19 to 369.45 um
   pdn: keep-out channel north, x 558.39 to 602.25 um
   pdn: keep-out channel north, x 618.39 to 662.25 um
   pdn: keep-out channel east, y 522.39 to 567.93 um
   pdn: keep-out channel east, y 572.37 to 617.91 um
   pdn: 44 keep-out obstructions

Trees and global route
----------------------

::

   cts: 16 clock buffers taken out of link regions and memory halos to their loads

Global route: 0 overflow after repair. Core clock nets over 1.5 times
their pins' spanning tree: 5 of 1,798 (r25: 4; the tree change on r25's
placement, without the keep-out change: 3)::

   trunk: detour clknet_1_1__leaf_clock_tap_5_net   routed 677 um, spanning tree 408 um, 1.7 times
   trunk: detour clknet_1_0__leaf_clock_tap_5_net   routed 880 um, spanning tree 472 um, 1.9 times
   trunk: detour clock_trunk_18_net                 routed 786 um, spanning tree 437 um, 1.8 times
   trunk: detour clknet_4_3__leaf_clock_tap_15_net_regs routed 589 um, spanning tree 375 um, 1.6 times
   trunk: detour clock_trunk_26_net                 routed 775 um, spanning tree 506 um, 1.5 times

The SPI and output clocks' trees, reported without a limit: 12 of 298
nets over 1.5 times, among them three upper SPI tree nets (3.2, 4.8 and
4.0 times) whose loads lie on both sides of link buffer 1's memory.

Detailed route
--------------

0 violations after the first detailed route (the PHY's nets routed
through the narrowed channels). The stage's antenna repair took 337 nets
to 15 and routed both rounds to 0 violations.

Clock check on the routed database
----------------------------------

``signoff run --only clocks,routing,parasitics`` on ``8_droute.odb``
(a copy of the configuration naming that database, in a folder of its
own, so its block name carries no open items)::

   PASS  clocks       13 of 13 items passed, 2466 s
   FAIL  routing      5 of 6 items passed, 2678 s
           fail top_layer: 75 nets above Metal5: core_clk on TopMetal2 at 105.000 1653.000 um, cxp_in[0] on TopMetal2 ...
   FAIL  parasitics   0 of 3 items passed, 1907 s
           fail slow_1p08V_125C: 4 of 76372 loaded nets have no or partial parasitics (unrouted or open?): cxp_in[0], cxp_in[1], cxp_in[2], cxp_in[3]

So the clocks row went from the open items (commit 2289a16); the two
``tool:`` rows fail as before (signoff 1.6d).

ECO stage
---------

Antenna session: 1 net over the rules, 2 diodes removed from it, 0 left
after one round, 0 signal nets without wires (304 s).

Round 1 (functional session, on the antenna session's extraction)::

   eco: before   func  slow setup  -3.039 ns, tns   -69.379 ns, hold  -0.038 ns, tns   -0.134 ns
   eco: before   func  capacitance violations 117 (and 60 pad pins), slew violations 190 (and 58 pad pins)
   eco: limits mended on the extraction: 6 drivers sized up, 6 buffered, 78 buffers on long routes, 12 loads given tie cells of their own, 2 tie cells left without a load removed
   eco: mended   func  slow setup  -1.733 ns, tns   -18.784 ns, hold  -0.043 ns, tns   -0.285 ns
   eco: repaired func  slow setup  -1.676 ns, tns    -1.694 ns, hold   0.225 ns, tns    0.000 ns

Routing session: 2,485 nets, 0 signal nets without wires, antennas 64
nets to 0 in two rounds (1,879 s).

Round 2::

   eco: before   func  slow setup  -1.877 ns, tns   -23.643 ns, hold   0.255 ns, tns    0.000 ns
   eco: repaired func  slow setup  -1.615 ns, tns    -1.615 ns, hold   0.336 ns, tns    0.000 ns
   eco: before   shift slow setup  -0.406 ns, tns    -3.239 ns, hold   0.336 ns, tns    0.000 ns
   eco: repaired shift slow setup   0.068 ns, tns     0.000 ns, hold   0.336 ns, tns    0.000 ns

Routing session: 147 nets, 0 signal nets without wires (1,022 s).
Result, one mode and corner a session::

   eco: result   func  slow setup  -1.431 ns, tns    -1.431 ns, hold   0.227 ns, tns    0.000 ns
   eco: result   func  fast setup   1.317 ns, tns     0.000 ns, hold   0.140 ns, tns    0.000 ns
   eco: result   shift slow setup   0.137 ns, tns     0.000 ns, hold   0.334 ns, tns    0.000 ns
   eco: result   shift fast setup   3.769 ns, tns     0.000 ns, hold   0.140 ns, tns    0.000 ns
   eco: round 2 leaves 1 of 4 modes and corners with a setup or hold miss

with 0 capacitance and 0 slew misses in every mode and corner.

The setup miss
--------------

One endpoint, ``u_core.spi_rdata[31]``, at -1.431 ns (OpenROAD on the
final database with the stage's slow extraction). Its path, from the
register file's address through the SPI read mux, with each cell's
place::

   _204893_    sg13g2_a21oi_2   ( 804.0  2192.4)
   wire31280   sg13g2_buf_16    (1778.9  2192.4)
   _204895_    sg13g2_nor4_2    ( 934.6  1583.8)   0.167 pF, 2.204 ns slew, 1.802 ns
   wire31279   sg13g2_buf_8     (1599.4  1587.6)
   wire31278   sg13g2_buf_8     (1495.7  1867.3)
   wire31277   sg13g2_buf_8     ( 962.9  1927.8)
   place21950  sg13g2_buf_4     ( 441.6  1583.8)
   _204900_    sg13g2_a21oi_1   ( 432.5  1587.6)

The wire buffers that the global route stage's repair put on these nets
stand along a detour east of the bank columns' west edge: 2,428 um
through one buffer between cells 739 um apart, and 2,523 um through four
buffers between cells 506 um apart. ``repair_timing`` in both rounds only
sized cells on it (-1.676 and -1.615 ns). r23 had the same endpoint among
its three misses. The fix, taking such buffer runs out in the ECO stage
where setup repair leaves a miss (commit 9fa04ac), went into run r27 on
r26's databases.

The PHY keep-out
----------------

``make phy-keepout`` on the final DEF and GDS::

   phy_keepout: PHY's own nets through the keep-out: 53 nets, 65 shapes
   phy_keepout: COUNTS cells 0 supply_shapes 0 fill_shapes 0 foreign_nets 0 foreign_shapes 0 own_nets 53
   phy_keepout: PASS

r25 had one foreign net with 5 shapes there.

Sign-off run
------------

``make signoff`` (third line above) at commit 2289a16, ``SIGNOFF_JOBS=8``,
with the folder of the lock beside the clone::

   SIGNOFF FAIL gwadar (not signed off): 27 passed; failed: rtl; open: routing, parasitics, slack; not applicable: frozen, levels, record
   OPEN  slack        38 of 39 items passed, 1728 s
           fail setup/func/slow_1p08V_125C: -1.431 ns (at least 0), u_core.u_reg_file.addr_q[0]$_DFFE_PN0P_/Q to u_core.spi_rdata[31]$_DFFE_PN0P_/D; 1 of 20826 endpoints miss
   OPEN  routing      5 of 6 items passed (top_layer, the tool row)
   OPEN  parasitics   0 of 3 items passed (cxp_in[0] to cxp_in[3], the tool row)
   FAIL  rtl          5 of 6 items passed, 3415 s
           fail registers: 494 of 9816 registers' next states differ from the RTL: u_core.gen_link[0].u_link_buffer.grouped_core, u_core.u_reassembler.skip_armed_q, u_core.fifo_free[4], u_core.frame_line[0], u_core.frame_line[10] and 489 more
           note: 76 registers of the RTL have no partner; 54 registers of the final netlist have no partner
   PASS  clocks       13 of 13    PASS  electrical  19 of 19    PASS  lvs  28 of 28
   PASS  drc          3 of 3 (4689 s)    PASS  gatesim  22 of 22    PASS  ir  4 of 4
   figures: power_mw=308.01 setup_slack_ns=-1.431 hold_slack_ns=0.13969 wire_length_um=6.5444e+06

The clock slew that held r25 open passes (clocks 13 of 13). The rtl
check fails as in r20, r22 and r23 and unlike r25; its cause is not
shown, and was not looked into in this run (gate-level simulation passes
22 of 22, and the project's scan shift and four-state reset checks pass
on the same netlist). The project's checks after the command: 0 of 7
``make signoff-checks`` failed (output-port window, VDDA/VSSA loop 2.11
mV, signal layers 0 of 1,269,204 segments above Metal5, bond wires 0
crossings, coax routes); ``make signoff`` exits 2 on the command's FAIL.
``runs/signoff.csv`` is this run's record.

Run r27: the detour step on r26's databases
-------------------------------------------

A copy of r26's build folder in a clone of commit 9fa04ac, made as::

   make finish gds NUM_THREADS=12 DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=6 ECO_REUSE_ANTENNA=1 ECO_REUSE_ROUNDS=2 ECO_EXTRA_ROUNDS=1

so that the ECO stage took r26's antenna session and two rounds by name
and ran a third round with the new detour step. That round::

   eco: detour buffer wire31280, _204893_ to _204895_: 2428 um through 1 buffers for 739 um
   eco: detour buffer wire31279, _204895_ to _204900_: 2523 um through 4 buffers for 506 um
   eco: 6 buffers along detours removed
   eco: unchained func  slow setup   0.074 ns, tns     0.000 ns, hold   0.334 ns, tns    0.000 ns
   eco: result   func  slow setup  -0.651 ns, tns    -8.001 ns, hold   0.227 ns, tns    0.000 ns
   eco: result   func  capacitance violations 1 (and 60 pad pins), slew violations 0 (and 58 pad pins)
   eco: round 3 leaves 1 of 4 modes and corners with a setup or hold miss

On its estimate the round met setup (+0.074 ns); on the extraction of its
routes (1,225 s of routing) the worst endpoint is ``u_core.head_ready[3]``
at -0.651 ns (``head_ready[2]`` -0.61 ns), TNS -8.0 ns, with one
capacitance miss. ``spi_rdata[31]`` is no longer the worst. The
``head_ready`` endpoints were among r23's misses too. No sign-off run was
made on r27, and it does not stand for a clean run, since its ECO stage
reused r26's databases by name.

Why r27's third round lost setup
--------------------------------

Read from r27's ECO log. The round's extraction showed no capacitance or
slew miss on a cell pin (``eco: before ... capacitance violations 0 (and
60 pad pins), slew violations 0``), but its electrical repair (with 10%
margins) still put in three buffers::

   [INFO RSZ-0038] Inserted 3 buffers in 56 nets.
   eco: mended   func  slow setup  -1.431 ns, tns    -8.573 ns, hold   0.334 ns, tns    0.000 ns

28 more endpoints missed setup on the estimate. ``repair_timing`` then
brought them back on the estimate with four resized cells and pin swaps
(EnTNS -8.6 to -1.7 ns) while the buffers stayed, and the routed
extraction showed the ``head_ready`` endpoints at -0.651 ns.

The three buffers went on nets that are over the Liberty fanout limit of 8
only with their antenna diodes counted (``report_check_types -max_fanout``
on r26's second-round database: ``fanout32817/X`` 10, ``fanout31754/X`` 9,
``fanout32811/X`` 9, with 5, 1 and 1 antenna diodes among the loads); the
sign-off command leaves diodes out of the fanout. ``fanout31754`` drives
the path to ``u_core.head_ready[3]``, and the buffer put under it
(``fanout32852``) reads 0.905 ns there.

Fixes tried on r26's second-round database, each in one functional
session of the ECO stage (probes, not runs of the stage):

* leaving the electrical repair out where no cell pin is over a
  capacitance or slew limit (commit 0106066): ``repair_timing`` stopped on
  a segmentation fault in its first pin swap
  (``grt::GlobalRouter::addDirtyNet`` from ``dbITerm::disconnect``);
* the repair without margins there (commit 4ebe33e): it still finds 3
  fanout and 1 capacitance violations and puts in the same 3 buffers;
* taking those buffers out again with ``remove_buffers``: the estimate
  goes back to TNS -1.431 ns, then ``repair_timing`` stopped on a
  segmentation fault in its first buffer removal
  (``grt::GlobalRouter::getPinGridPositions``);
* disconnecting the diodes of those nets after the extraction is read:
  ``repair_design`` stopped on EST-0104 (inconsistent parasitics state);
  disconnected before it is read, ``repair_design`` put in no buffer and
  ``repair_timing`` stopped in its first sizing (``addDirtyNet`` from
  ``dbInst::swapMaster``), also with pin swaps and buffer removal turned
  off;
* ``global_route -start_incremental`` after the extraction is read:
  sizing and pin swaps then ran (10 cells resized, 5 swapped), and the
  detour step's repair stopped on GRT-0703 (no route segment reaches a
  pin), the routes of that session being the database's guides.

So in this version of the resizer a functional session's ``repair_timing``
runs only after a ``repair_design`` of the same session has put in a
buffer, and none has been removed since; r26's and r27's rounds met that
by chance. Commit a8ed6a0 goes back to the margins in every round and runs
a functional session that stops once more without the detour step. The
diode-only fanout buffers stay an open cause of setup loss in the ECO
stage.

Probes on r26's final database after the run
--------------------------------------------

In a later working session, on the unchanged r26 clone (commit 2289a16),
each with its own output folder:

* ``signoff run signoff/gwadar.toml --only rtl -j 3``: **rtl PASS**, 7 of 7
  items, 858 s, with 16 of 32,932 compare points resting on random cycles
  (``u_core.gen_lane[0].u_unpack_lane.group_sample_q`` bits). The same
  check on the same final database failed inside r26's full sign-off run
  (494 registers, 3,415 s), where it ran beside the other groups at eight
  jobs. No input differed between the two, and the cause of the
  difference is not known. The sign-off settings' time-outs were doubled
  (patience 8, commit 4959953) for the next full run.
* ``--only routing,parasitics -j 4``: routing's ``top_layer`` item fails as
  before (75 pad nets on TopMetal2, first ``core_clk`` at 105, 1653 um),
  the other five items pass; parasitics fails at each corner on the four
  coax nets alone (``4 of 77585 loaded nets have no or partial
  parasitics``: ``cxp_in[0]`` to ``cxp_in[3]``). Both stay on their
  ``tool:`` rows.

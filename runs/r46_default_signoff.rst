Run r46: ``make signoff`` at the default settings to a verdict (commit 3c960e1)
===============================================================================

Run r46 is the first run of ``make signoff`` at the default settings that
reaches the sign-off command's verdict. No variable is set on make's
command line apart from ``SIGNOFF_ARGS=--record``. The RTL is that of
commit 96faa4b, as in runs r44 and r45. The flow is that of commit
ddc92a0, whose ECO stage runs each antenna round after the first in an
OpenROAD session of its own; commit 3c960e1 adds only run r45's record
and documents.

Command
-------

The run continues run r45's clone, an empty build folder at its start, now
at commit 3c960e1::

   make eco
   make signoff SIGNOFF_ARGS=--record

A stage runs again when the content of its inputs changes. The stages up
to detailed routing have the same inputs in commit 3c960e1 as in run r45,
so their databases are r45's (synthesis to hold repair 14 min, global
route 15.5 min, detailed route 68 min). The ECO stage's inputs changed
with commit ddc92a0, so it ran in full, and every stage after it ran
after it. Nothing else ran on the machine during the ECO stage and the
sign-off command, apart from one lock-only sign-off command of under a
second in the project's checkout. The clone lies outside the project's checkout, so the
command's ``lock`` group had no locked files to compare there (N/A).

Stages
------

========================  ==========  ======================================================================
stage                     time        result
========================  ==========  ======================================================================
synthesis to hold repair  14 min      run r45's databases
global route              15.5 min    run r45's: overflow 0; core clock detours 0 of 1,819, SPI tree 0 of 21
detailed route            68 min      run r45's: 0 violations; antenna repair 377 nets, then 22, then 0
ECO                       114 min     3 timed rounds; 0 routing violations and 0 antenna nets after each;
                                      round 3 leaves no setup, hold, capacitance or slew miss (flow extraction)
final stage and GDS       6 min       GDS 5 min 9 s; fill densities within the kit's global limits
sign-off and checks       85 min      SIGNOFF FAIL on the clocks group; the project's checks pass
========================  ==========  ======================================================================

The ECO stage
-------------

The first antenna session, on the routing stage's database, found no
antenna net (21 s). Then:

* **Round 1.** Before repair, on the flow's extraction of the routed
  database: func setup -1.399 ns at the slow corner (TNS -24.848 ns),
  hold -0.032 ns at the fast corner, 114 capacitance and 198 slew misses
  on cell pins. The func repair added or resized 1,097 cells. The routing
  session rerouted 2,186 nets (997 s of detailed routing); 65 nets then
  broke an antenna rule, and the repair on the detailed routes (round 0)
  left one, ``net31824``, the fanout of ``test_mode`` seen in run r45.
  Antenna round 1, in a session of its own, put a diode 2.6 um and one
  3.6 um from the two pins that the checker named, routed the net afresh
  and left 0 antenna nets, 0 routing violations and 0 signal nets without
  wires (825 s).
* **Round 2** rerouted 98 nets; 3 broke an antenna rule and round 0 mended
  them. Result: func setup +0.174 ns (slow), hold +0.116 ns (fast); one
  capacitance miss at the slow corner in each mode.
* **Round 3** rerouted 5 nets; 1 broke an antenna rule and round 0 mended
  it. Result, on the flow's extraction:

  ======  ======  =========  =========  =====================
  mode    corner  setup      hold       capacitance and slew
  ======  ======  =========  =========  =====================
  func    slow    +0.211 ns  +0.272 ns  0 and 0
  func    fast    +1.054 ns  +0.116 ns  0 and 0
  shift   slow    +0.442 ns  +0.334 ns  0 and 0
  shift   fast    +3.522 ns  +0.116 ns  0 and 0
  ======  ======  =========  =========  =====================

  The stage kept round 3 and took 6,824 s in all.

The ECO's first antenna session (``flow/eco_antenna.tcl``) met no antenna
net, so its later rounds, which still run inside one session, did not run.

The flow's final report (``build/gwadar/reports/final_timing_*.txt``, one
mode and corner a session) gives func setup +0.211 ns at the slow corner
(``rx1_clk``; ``core_clk`` +0.212 ns), hold +0.116 ns at the fast corner
(``core_clk``), shift setup +0.442 ns and hold +0.116 ns.

The sign-off command
--------------------

``make signoff`` exits with status 2. The command's last line::

   SIGNOFF FAIL gwadar (not signed off): 28 passed; failed: clocks; open: routing; not applicable: lock, frozen, levels, record

=============  ===========  ================================================================
group          items        figure
=============  ===========  ================================================================
clocks         11 of 13     **fails**: func ``out_clk`` port skew 0.76047 ns at the slow
                            corner and 0.58085 ns at the typical corner (at most 0.5 ns),
                            ``u_core.port_data[40]``'s clock at 3.295 ns against a mean of
                            2.534 ns (slow), 1 of 54 port registers over; fast 0.44554 ns;
                            func ``spi_clk`` 1.2175 ns and shift ``core_clk`` 1.349 ns
                            (at most 1.5 ns); clock slew 56.1 ps (at most 150)
routing        5 of 6       open on ``top_layer`` (``tool:`` row): 75 pad nets on
                            TopMetal2; 0 of 78,698 signal nets open, 0 violations,
                            0 shorts
slack          39 of 39     setup +0.211 ns (func, slow), hold +0.116 ns (fast, both
                            modes), shift recovery +0.442 ns (slow)
electrical     19 of 19     0 pins over at every mode and corner
rtl            7 of 7       10,192 of 10,208 registers proved; 16 of 33,826 compare
                            points on 20,000 random cycles
drc            3 of 3       0 markers counted; 1,384 Pad.fR markers inside the kit's
                            cells not counted
lvs            28 of 28
gatesim        24 of 24
crossings      21 of 21
bench          17 of 17     12 runs, 55 s together (the command advises 40 s)
coverage       3 of 3       99.1% of lines, 98.75% of branches
mutants        2 of 2       28 of 30 and 19 of 20 in control; survivors 12, 23 and 94
power          5 of 5       309.0 mW on the workload run, typical corner
ir             4 of 4       VDD 14.6 mV (1.21%), VSS 14.6 mV, VDDA 1.25 mV, VSSA 0.865 mV
parasitics     3 of 3       0 of 78,627 loaded nets with no or partial parasitics
lock           N/A          the clone lies outside the project's checkout; in the
                            checkout, ``--only lock`` on the same locked files passes
                            2 of 2
=============  ===========  ================================================================

The other groups (rebuilt, design, size, structure, equiv, antenna,
placement, grid, macros, corners, sdc, constrained, exceptions, goals and
faults) pass; frozen, levels and record do not apply. The record group
wrote 16 figures to ``runs/signoff.csv``.

The project's checks after the command pass: scan shift (5,120 of 5,120
bits checked through each chain, 0 mismatches), four-state reset, and the
seven sign-off checks (0 of 7 failed): output-port window (data minus
clock -3.173 to +0.244 ns slow, -2.520 to -0.179 ns typical, -2.063 to
-0.320 ns fast, within -3.5 to +1.0 ns), clock tree, utilization (52.1%
of the core), ``VDDA``/``VSSA`` loop (2.11 mV at 80 mA), signal layers (0
of 1,271,851 routed segments above Metal5), bond wires (0 faults) and coax
routes.

After the command, on the same build folder: ``make phy-doc PHY_RUN=r46``
(keep-out: 0 foreign cells, shapes or nets; ``doc/phy_interface.rst``),
``make handoff HANDOFF_RUN=r46`` (5 of 5 read-back checks; every port path
through the models within 0.5 ns of the flat timing over 68 ports) and
the picture ``doc/images/gwadar_routed.png``.

The ``out_clk`` port skew
-------------------------

A probe after the run timed ``port_data[40]``'s clock path at the slow
corner on the final database with the command's slow parasitics (one
corner loaded, the functional constraints, ``report_checks
-format full_clock_expanded``). Late arrival at its clock pin is 3.467 ns,
against 2.214 ns early arrival at ``port_data[4]``. Along the path, three
stages take far more than the 0.11 to 0.14 ns of an unloaded tree buffer:
``clkbuf_2_2_2`` 0.419 ns after ``clkbuf_2_2_1`` drives 0.378 pF,
``clkbuf_4_9_0`` 0.279 ns, and ``clock_leaf_42`` 0.385 ns after
``clkbuf_4_9_1`` drives 0.398 pF. Between ``clock_leaf_42`` and the leaf
``clock_leaf_41`` stand two of the port balance's delay buffers
(``clock_port_delay_33`` and ``_51``, 0.165 and 0.092 ns early), put there
on placement estimates. By that arithmetic, taking both out would save
about 0.26 ns, which leaves the skew at about 0.50 ns at the slow corner:
not a fix with margin alone. No ECO was written or run for it.

What stays open
---------------

* **The functional ``out_clk`` port skew** fails the clocks group, so
  ``make signoff`` at the default settings ends SIGNOFF FAIL. The limit is
  the specification's and is not eased.
* **The ``top_layer`` item** stays open on its ``tool:`` row, tried again
  with signoff 1.6d on this run.
* The ECO's later antenna rounds (2 to 4), the stage's stop after round
  4, and the later rounds of its first antenna session
  (``flow/eco_antenna.tcl``, still inside one session) did not run.
* The stages up to detailed routing were not run again from an empty
  folder at commit 3c960e1; they are run r45's, whose inputs are unchanged.
* The clock precedence at global route was judged on one placement.
* The output clock tree has 13 of 168 nets over the detour ratio on the
  global routes, reported only.
* The bench takes 55 s in the command, over the 40 s it advises; three
  mutants survive (12, 23 and 94).

Run r39: clean ``make signoff`` of commit 71b5e24
=================================================

One ``make signoff`` of commit 71b5e24 in a fresh clone with an empty build
folder and the locked files beside it::

   make signoff DROUTE_THREADS=12 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8

Commit 71b5e24 holds every flow change of run r36 (commit 951feaa) and the
final stage's coax port shapes and bond pad joins (runs r37 and r38, commits
0884c23 and 71b5e24). No stage was restarted, no database was taken by name
and no setting was given beyond the command line above. Run r37's checks
and a CI run shared the machine with it up to the ECO stage. The sign-off
command ran with no other run on the machine.

Stages
------

===========================  =========  =========================================================
stage                        time       result
===========================  =========  =========================================================
synthesis to hold repair     9 min      databases equal to run r36's, MD5 for MD5
global route                 13.2 min   0 of 1,748 core clock nets over the detour limit, 0 overflow
detailed route               33.7 min   0 violations; MD5 equal to r36's (4b80f78e837c...)
ECO stage                    78.2 min   rounds and limit mend as in r36; MD5 equal to r36's (8d064fba8479...)
final stage and GDS          4 min      coax port shapes and joins; final database equal to r37's check
sign-off and project checks  79 min     SIGNOFF OPEN, 30 groups passing, project checks passing
===========================  =========  =========================================================

The final database and DEF equal, MD5 for MD5, those on which run r37
checked commit 71b5e24 with ``signoff run --only routing,parasitics,lvs``
(routing 5 of 6 with ``top_layer`` alone failing, parasitics 3 of 3, LVS
28 of 28) and ``make handoff`` (5 of 5 read-back checks).

The final stage's log::

   coax_wires: cxp_in[0] port pin on TopMetal2 widened over u_pad_cxp_in_0/pad to (503.000 70.000) to (573.000 143.000) um
   coax_wires: cxp_in[0] port pin on Metal2 on the route at (539.480 320.500) to (541.480 322.500) um
   coax_wires: cxp_in[0] drawn route on Metal2, (539.480 319.000) to (541.480 341.200) um, now regular wiring under rule coax_Metal2_2000
   coax_wires: cxp_in[0] join on Metal2 from IO_BOND_u_pad_cxp_in_0/pad at (538.000 138.000) to u_pad_cxp_in_0/pad at (538.000 141.500) um
   ...
   coax_wires: 4 coax routes carried as regular wiring

Sign-off
--------

The command ran with the locked files beside the clone, and ``make signoff``
then ran the project's checks::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  bench        16 of 16 items passed, 27 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 87 s
   PASS  placement    3 of 3 items passed, 105 s
   PASS  crossings    18 of 18 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  grid         19 of 19 items passed, 381 s
   OPEN  routing      5 of 6 items passed, 912 s
           fail top_layer: 75 nets above Metal5: core_clk on TopMetal2 at 105.000 1653.000 um, cxp_in[0] on TopMetal2 at 538.000 106.500 um, cxp_in[1] on TopMetal2 at 619.000 106.500 um, cxp_in ...
   PASS  power        5 of 5 items passed, 1184 s
   PASS  parasitics   3 of 3 items passed, 1461 s
   PASS  electrical   19 of 19 items passed, 1461 s
   PASS  slack        39 of 39 items passed, 1463 s
   PASS  corners      12 of 12 items passed, 1463 s
   PASS  constrained  19 of 19 items passed, 2089 s
   PASS  clocks       13 of 13 items passed, 2089 s
   PASS  sdc          24 of 24 items passed, 2089 s
   PASS  exceptions   3 of 3 items passed, 2089 s
   PASS  macros       15 of 15 items passed, 2403 s
   PASS  ir           4 of 4 items passed, 2464 s
   PASS  gatesim      22 of 22 items passed, 2523 s
   PASS  mutants      2 of 2 items passed, 2703 s
   PASS  lvs          28 of 28 items passed, 2833 s
   PASS  rtl          7 of 7 items passed, 3133 s
   PASS  drc          3 of 3 items passed, 4426 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 4 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN gwadar (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

The routing item ``top_layer`` fails on its ``tool:`` row alone. The
parasitics group passes at every corner (``0 of 77382 loaded nets have no
or partial parasitics``), for the first time in a clean run since r20; ``signoff/pending``
holds no parasitics row. The project's checks after the command::

   SCAN PASS: chains of 4871/4871 shift cycles, 4971/4971 bits checked, no mismatch or unknown
   XPROP PASS
   port_window: slow: data minus clock -3.250 to -0.486 ns in the window -3.50 to +1.00 ns
   port_window: fast: data minus clock -2.155 to -0.670 ns in the window -3.50 to +1.00 ns
   port_window: typ: data minus clock -2.614 to -0.645 ns in the window -3.50 to +1.00 ns
   signal_layers: 1253261 routed segments read, top signal layer Metal5
   signal_layers: 0 nets above Metal5
   bond_wires: PASS 0 faults
   coax_routes: PASS, 4 drawn routes read
   vdda_loop: loop: 2.11 mV at 80 mA, limit 12 mV, ok
   utilization: 51.6% of the core, against 52% planned at freeze (-0.4 points)
   signoff checks: 0 of 7 failed
   signoff: command and project checks done, status 0

``make signoff`` took 3 hours 37 minutes (13,035 s) and exited 0. Every
figure of the command's report equals r36's: setup +0.0667 ns (func, slow),
hold +0.0693 ns (fast corner), power 306.4 mW, IR drop 14.5 mV, wire length
6.3293e+06 um (r37's, four joins longer than r36's). The signal layer check
reads four more segments than r36 (1,253,261), the joins.

The rtl check's first read of the RTL ran from 23:33 to 00:19 (46 minutes)
and reached its proof with no second read: 7 of 7 items, 16 of 32,932
compare points on random cycles, as in r36. In r37, which shared the
machine with run r38, the check made a second, optimised read after 51
minutes and failed on 494 registers. What starts that read is not shown.

After the run, ``make handoff DROUTE_THREADS=12 HANDOFF_RUN=r39`` passed its five read-back checks (timing models within 0.384 ns of flat timing over 68 ports, as in r36; the abstract has 99 pin shapes, the four coax squares added to r36's 95, and the manifest names run r39 and commit 71b5e24),
``make phy-doc DROUTE_THREADS=12 PHY_RUN=r39`` rewrote the PHY interface with figures equal to r36's (capture slack, recovered-clock trees, coax routes of 20.2 um), and
``flow/image.tcl`` drew the picture of the README from r39's final
database.

===============================  ==================  ==================
figure (sign-off command)        run r36             run r39
===============================  ==================  ==================
setup, func slow                 +0.0667 ns          +0.0667 ns
hold, worst (fast corner)        +0.0693 ns          +0.0693 ns
groups passing                   29                  30
open items                       top_layer, coax     top_layer
clean ``make signoff``           yes                 yes
===============================  ==================  ==================


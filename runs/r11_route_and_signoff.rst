Run r11: global route, detailed route, ECO, GDS and the full sign-off run
=========================================================================

Run r11's tree (commit bfa8d85, as runs r10 and r11's first pass) taken on
through the remaining stages, 4 threads and 8 for the router. The flow
scripts of commit 504d576 made every stage from global routing on.

Global route and its repair
---------------------------

No overflow, in 4 minutes. The repair on the global-route estimate, with both
corners loaded and ``scan_en`` free, took 20 minutes: setup met at +0.032 ns
(margin 0.05 ns), and hold went from -0.98 ns on 818 endpoints to -0.224 ns,
where it stopped::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The stage's own timing reports, one corner a session with 5% derates::

   func   slow  core_clk  setup -3.219 ns  TNS -24.1 ns  34 endpoints
   func   fast  core_clk  hold  -0.214 ns  TNS  -3.1 ns  28 endpoints
   shift  fast  core_clk  hold  -0.699 ns  TNS  -3.5 ns  25 endpoints

The worst setup path ends on a bank's write register in a closed channel,
``gen_bank[3].u_bank.wdata[48]``, through three hold buffers that
legalization had moved away from the path (one of them takes 3.68 ns at the
slow corner), with a capture clock 1.0 ns late from a detoured trunk net
(run r11's first record). The repair judged that path before legalization
and with both corners in one session.

Detailed route
--------------

The first stage to run stopped at once: the kit's filler placement cannot
fill a gap exactly with 8-site decaps::

   [ERROR DPL-0002] Could not fill gap of 366 sites (175.68x3.78 um) at (1110.72, 340.20) um between wire31268 and place24969

and the router no longer takes its layers as options (DRT-0509). The
decaps are now placed gap by gap, 137,073 of them, and the layers come from
``set_routing_layers``. The router then converged in 19 minutes on 8 threads::

   22043  3623  2663  35  11  12  7  7  0   violations by iteration

The antenna check found 382 nets over the rules, and the repair found no
room for its diodes among the decaps::

   route_detail: FAIL antenna repair round 0 stopped: DPL-0036

ECO
---

The ECO stage clears the decaps within 10 um round every gate of each of
those nets (20,099 decaps), legalizes, repairs and routes again, three
rounds: 382, then 12, then 1, then 0 nets over the rules, with no routing
violation. Its first attempt stopped at the final placement check on the
two diodes that the routing stage's stopped repair had left off the rows;
the stage now legalizes them first.

Sign-off
--------

``make -j3 signoff BUILD_DIR=build/r11 SIGNOFF_ARGS=--record`` built the
filler stage, the extracted timing reports and the GDS, then ran
``signoff run signoff/gwadar.toml -j 8 --record``.

The flow's own extracted reports, one corner a session with 5% derates::

   func   slow  core_clk  setup +1.553 ns           out_fwd  +1.959 / +0.437 ns
   func   fast  core_clk  hold  +0.050 ns           out_fwd  +1.610 / +1.475 ns
   func   slow  rx0_clk   hold  -0.267 ns  (38)     rx1 -0.275 (34), rx2 -0.267 (9), rx3 -0.267 (10)
   shift  slow  core_clk  hold  -0.275 ns  (91)     shift fast -0.097 ns (92)

The rx misses are the link buffers' write ports: the SRAM asks 0.93 ns of
hold at the slow corner, and its write registers stand beside the pins.

The GDS stage's densities after fill::

   Activ 38.1%  GatPoly 16.8%  Metal1 38.7%  Metal2 24.7% (limit 35%)  Metal3 39.5%
   Metal4 41.9%  Metal5 39.0%  TopMetal1 38.0%  TopMetal2 33.5%

The command's groups, as they ended (``fail pending/*`` marks a group whose
only miss was a stale row of the open-items file, since removed)::

   PASS  lock rebuilt design bench coverage mutants constrained exceptions sdc
   pass, stale row only: size structure placement antenna crossings equiv
         corners macros power gatesim ir rtl
   OPEN  grid      IOVDD / IOVSS: 42 and 51 pad pins of the PHY segment cut off
   OPEN  routing   opens: cxp_in[0..3] do not reach their ports;
                   top_layer: 75 nets above Metal5, all of them bond-pad ports
   OPEN  electrical  slew 150 ns at u_phy/cxp_in (unrouted); 129 pins over 300 fF
   OPEN  slack     setup func slow -3.662 ns, 157 endpoints, -131.3 ns in all
                   hold func fast -0.293 ns, 260 endpoints; shift fast -0.301 ns, 261
                   recovery shift slow -0.233 ns, 3 endpoints from rst_n
   OPEN  clocks    slew 1.04 ns at 48 clock pins, typical corner
   OPEN  lvs       six opens: IOVDD, IOVSS, cxp_in[0..3]

Static IR drop: VDD 1.24%, VSS 1.25%, VDDA 2.50 mV, VSSA 1.73 mV (4.23 mV of
loop against 12 mV).

Sign-off reads setup 5.2 ns worse than the flow's report on the same
database (-3.662 against +1.553 ns). Its worst path runs through the hold
buffer ``hold32486``, which drives 596 fF at the slow corner. Sign-off's slow
corner scales the extracted capacitance by 1.12, the flow's report does not;
whether that explains the whole difference is not read yet.

The drc group took 76 minutes: 12 of 15 rule groups fail (fill density in
800 um windows on Activ and Metal1 to Metal5, global Metal2 density, and
slit, spacing and TopVia2 rules at four supply-pad straps). parasitics
misses cxp_in[0..3] (unrouted); goals and faults pass; levels is not
applicable; record wrote 16 figures to ``runs/signoff.csv``. Verdict::

   SIGNOFF FAIL gwadar (not signed off): 11 passed; failed: gatesim, size, equiv, rtl,
   structure, crossings, placement, macros, antenna, power, ir, corners, record; open:
   grid, routing, drc, lvs, parasitics, slack, clocks, electrical

Every "failed" group failed only on a stale open-item row; the rows were
replaced by the open items above.

The project's checks that ``make signoff`` ran after the command, all
passing::

   scan shift, routed netlist   4,971 bits a chain at 20 MHz, no mismatch or unknown
   four-state reset, routed     XPROP PASS
   output-port window           slow -3.378 to -0.437 ns, typ -2.677 to -0.543 ns,
                                fast -2.188 to -0.557 ns, window -3.5 to +1.0 ns
   clock tree                   PASS (skew and insertion for each clock and corner)
   utilization                  51.9% against 52% at freeze
   VDDA/VSSA loop               4.22 mV at 80 mA against 12 mV; worst segment
                                TopMetal1 at 17.8% of its DC limit
   signal layers                0 of 1,272,792 routed segments above Metal5

``tests/signoff/signal_layers.py`` failed as it should on a two-segment DEF
with one wire on TopMetal1 (``signal_layers: FAIL n1 on TopMetal1``, exit 1).

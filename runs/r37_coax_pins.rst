Run r37: every pin of the coax nets in the extracted network, on run r36's database
====================================================================================

Run r36 left the ``parasitics`` group open on the four coax inputs
``cxp_in[0]`` to ``cxp_in[3]``: the command's extraction annotated the
PHY's pin and the analog pad cell's pin of each net, and left the port and
the bond pad's pin out, since no wire point touched them. This run judged
the change of commit 0884c23 on a copy of r36's build folder with the full
``make signoff``. The clean run of the same commit (r38) ran beside it and
was stopped, see below.

The cause, and the change (commit 0884c23)
------------------------------------------

OpenROAD's connection builder (``tmg_conn``) puts a pin into a net's
network only where a point of the net's wire lies on it, refuses a port pin
that a cell pin contains (ODB-0420, run r35) and a wire point that lies on
two pins (ODB-0392, run r35). Each coax port's pin lies wholly on the bond
pad's pin and the pad cell's strip, and the bond pad joins the pad cell
only through abutting metal, so no wire reached either. Run r35 had
concluded that a port pin beyond those pins "would need metal that the ring
does not have"; the coax route itself is such metal.

``flow/coax_wires.tcl`` now also:

- gives the port's pin a second shape, a 2 um square on the Metal2 route
  0.5 um clear of the pad cell's pin, and passes the route through a point
  at its centre, which lies on the port alone;
- draws a Metal2 join of the route's rule across the edge where the bond
  pad's Metal2 abuts the pad cell's Metal2 strip, from a point 2 um inside
  the bond pad to the strip's centre line, each point on one pin only.

Both lie wholly inside metal of the same net, so the layout gains no
shape::

   coax_wires: cxp_in[0] port pin on TopMetal2 widened over u_pad_cxp_in_0/pad to (503.000 70.000) to (573.000 143.000) um
   coax_wires: cxp_in[0] port pin on Metal2 on the route at (539.480 320.500) to (541.480 322.500) um
   coax_wires: cxp_in[0] drawn route on Metal2, (539.480 319.000) to (541.480 341.200) um, now regular wiring under rule coax_Metal2_2000
   coax_wires: cxp_in[0] join on Metal2 from IO_BOND_u_pad_cxp_in_0/pad at (538.000 138.000) to u_pad_cxp_in_0/pad at (538.000 141.500) um

On a reduced copy of r36's ECO database (every other net's wire removed),
``extract_parasitics`` with the kit's rules and OpenSTA's
``report_parasitic_annotation`` found 0 partially annotated drivers, and
each coax net's network joins all four pins::

   *D_NET *109957 0.00242198
   *CONN
   *P cxp_in[0] I
   *I *240899:pad I *D bondpad_70x70
   *I *240728:cxp_in[0] I *D cxp_rx_phy
   *I *240634:pad I *D sg13g2_IOPadAnalog
   ...
   *RES
   1 cxp_in[0] *240634:pad 1.54
   2 cxp_in[0] *240728:cxp_in[0] 9.108
   3 *240634:pad *240899:pad 2.42

The extraction takes Metal2's minimum width, not the rule's 2 um, so its
resistances are about ten times those of the drawn metal (10.7 ohm in all
against 1.14 ohm for the route by ``tests/signoff/coax_routes.py``), and
the 2.42 ohm between the pad cell and the bond pad stands for metal that is
70 um wide. No timing path uses these nets (analog ports under
``[[timing.analog_port]]``).

In commit 0884c23 the square was a second pin of the port (a second
``dbBPin``). ``tests/signoff/coax_routes.py`` reads the route and the join
apart, and fails on r36's DEF, which has no join (``cxp_in[3] (regular
wiring) has 1 drawn paths, expected 2``).

The run
-------

A copy of r36's build folder in a clone of commit 0884c23, with the locked
files beside it; make rebuilt the final stage and the GDS alone, and the
command ran with six jobs at a lower priority while r38 used the other
cores::

   make signoff DROUTE_THREADS=12 SIGNOFF_ARGS=--record SIGNOFF_JOBS=6

It took 76 minutes (4,571 s) and ended **SIGNOFF FAIL**::

   PASS  parasitics   3 of 3 items passed, 1447 s
   ERROR routing      4 of 6 items passed, 503 s
           error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm cxp_in[0]; see build/signoff/gwadar/routing/tile37.log
           fail top_layer: 75 nets above Metal5: core_clk on TopMetal2 at 105.000 1653.000 um, cxp_in[0] on TopMetal2 at 538.000 106.500 um, ... [open: tool: ...]
   FAIL  rtl          5 of 6 items passed, 3379 s
           fail registers: 494 of 9816 registers' next states differ from the RTL: u_core.gen_link[0].u_link_buffer.grouped_core, u_core.u_reassembler.skip_armed_q, u_core.fifo_free[4], u_core.frame_line[0], u_core.frame_line[10] and 489 more
   PASS  lvs          28 of 28 items passed, 2727 s
   PASS  drc          3 of 3 items passed, 4059 s
   SIGNOFF FAIL gwadar (not signed off): 29 passed; failed: rtl, routing; not applicable: frozen, levels, record
   signoff checks: 0 of 7 failed

- **parasitics** passes for the first time since run r20: ``0 of 77382
  loaded nets have no or partial parasitics`` at each of the three corners.
- **routing, rules**: the router's checker (``drt::check_drc``) refuses a
  port with more than one pin. The fix, commit 71b5e24, makes the square a
  second shape of the port's one pin. On r36's ECO database with that
  change, drt read the design without DRT-0302 and ``drt::check_drc`` over
  the coax area (x 400 to 1000 um, y 50 to 400 um) gave 0 markers;
  extraction and ``report_parasitic_annotation`` gave the same network and
  0 partial drivers.
- **routing, top_layer**: 75 nets, as on every database since r11 (the
  ``tool:`` row).
- **rtl, registers**: 494 registers, the count of the failures inside runs
  r26 and r28. The check's folder shows two reads of the RTL: the first
  (``read_slang-written``) ran from 20:00 to 20:51, and a second, optimised
  read (``read_slang-optimised``) followed, under which 492 RTL registers
  found no partner and two differ. In r36, run alone on the machine, the
  first read reached its proof in 41 minutes, no second read was made, and
  the item passed (9,894 of 9,910 registers proved, 16 on random cycles).
  That the second read is taken when the first runs long under load is a
  reading of the check's folders and times, not a shown cause; the design
  is the same as r36's up to the final stage, which changes no logic.
- Every other group gives r36's verdict and figures: slack, clocks,
  electrical, corners, LVS 28/28, DRC 3/3, IR, power, grid, gatesim 22/22.
  Wire length grows by 14 um (the four joins) and wire capacitance by
  under 0.003 pF.

Run r38: clean run of commit 0884c23, stopped
---------------------------------------------

A clean ``make signoff DROUTE_THREADS=12 SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8`` of commit 0884c23 in its own clone was started with r37.
Its detailed route database equals r36's (MD5 4b80f78e837c...). It was
stopped in the ECO stage once r37 showed DRT-0302, since its final stage
would have drawn the same two pins. The clean run of commit 71b5e24 is run
r39.

Run r35: the coax routes as regular wiring, on run r34's database
=================================================================

The ``parasitics`` group has been open on the four coax inputs
``cxp_in[0]`` to ``cxp_in[3]`` since run r20. The flow drew their routes
from the analog pads to the PHY as special wires, which the command's
extraction does not read, and run r19 found that a regular wire on these
nets stopped extraction with ``ODB-0420 tmg_conn::detachTilePins: tilepin
inside iterm``. This run took the cause apart on r34's database, changed the
final stage and judged the change with the command's layout groups.

A clean ``make signoff`` of commit 1d24844 was started first, in its own
clone, and stopped after seven minutes in the clock-tree stage, once the
change below was ready; run r36 is the clean run of the change.

The cause of ODB-0420
---------------------

OpenROAD's connection builder (``tmg_conn``) stops with ODB-0420 when a
port's pin lies wholly inside a pin of an instance on the same layer. The
pad ring places each port's pin on TopMetal2 exactly over the bond pad's
pin (both 503.0 to 573.0 by 70.0 to 140.0 um for ``cxp_in[0]``), so the
bond pad's pin contains it. The analog pad cell's own ``pad`` pin has a
3 um strip on every layer from Metal2 to TopMetal2 along the bond pad's
edge (y 140.0 to 143.0 um) and the Metal2 shape on its inner edge where the
coax route starts. A GDS read of r34's chip finds TopMetal2, Metal2 and the
TopMetal2 pin layer continuous from the bond pad over the strip (x 537 to
539 um, y 100 to 143 um, ``cxp_in[0]``).

The change (commit 951feaa)
---------------------------

``flow/coax_wires.tcl``, sourced by the final stage after filler, carries
each drawn coax route as a regular wire of the same layer and extent under
a non-default rule of its width (``coax_Metal2_2000``: Metal2, 2 um), clears
the special flag of the net and its pins, and widens the port's pin over the
pad cell's abutting strip, so that no pin contains it. The strip is metal of
the same net that the pad cell draws, so the layout gains no shape::

   coax_wires: cxp_in[0] port pin on TopMetal2 widened over u_pad_cxp_in_0/pad to (503.000 70.000) to (573.000 143.000) um
   coax_wires: cxp_in[0] drawn route on Metal2, (539.480 319.000) to (541.480 341.200) um, now regular wiring under rule coax_Metal2_2000
   coax_wires: 4 coax routes carried as regular wiring

The DEF then lists each coax net in NETS with all four of its pins, the
rule and the route::

   - cxp_in[0] ( PIN cxp_in[0] ) ( IO_BOND_u_pad_cxp_in_0 pad ) ( u_phy cxp_in[0] ) ( u_pad_cxp_in_0 pad ) + USE SIGNAL + NONDEFAULTRULE coax_Metal2_2000
     + ROUTED Metal2 ( 540480 320000 ) ( * 340200 ) ;

``tests/signoff/coax_routes.py`` now reads a route from NETS, with its rule's
width, or from SPECIALNETS. On this DEF it gives the same figures as on
r34's special wires (22.20 um of 2.00 um Metal2 from y 319.00 to 341.20 um,
1.143 ohm, 2.79 fF for each net), and it fails on a copy with the rule
removed::

   coax_routes: FAIL, cannot run: cxp_in[0] is regular wiring without a non-default rule, so its width is not the drawn one

The command on the changed database
-----------------------------------

The final stage, GDS and the command's layout and timing groups ran on a
copy of r34's build folder with the change (``signoff run --only
placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir``,
6 cores)::

   PASS  placement    3 of 3 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 69 s
   PASS  grid         19 of 19 items passed, 144 s
   PASS  power        5 of 5 items passed, 686 s
   PASS  macros       15 of 15 items passed, 1625 s
   OPEN  parasitics   0 of 3 items passed, 1628 s
           fail slow_1p08V_125C: 4 of 77382 loaded nets have no or partial parasitics (unrouted or open?): cxp_in[0], cxp_in[1], cxp_in[2], cxp_in[3]
   PASS  electrical   19 of 19 items passed, 1628 s
   PASS  slack        39 of 39 items passed, 1628 s
   PASS  corners      12 of 12 items passed, 1629 s
   OPEN  routing      5 of 6 items passed, 1934 s
   PASS  clocks       13 of 13 items passed, 2033 s
   PASS  constrained  19 of 19 items passed, 2033 s
   PASS  exceptions   3 of 3 items passed, 2033 s
   PASS  sdc          24 of 24 items passed, 2033 s
   PASS  ir           4 of 4 items passed, 2701 s
   PASS  lvs          28 of 28 items passed, 3207 s
   PASS  drc          3 of 3 items passed, 5730 s

Extraction now runs on the coax nets without ODB-0420 and writes a network
for each, but only between the PHY's pin and the pad cell's pin (slow
corner)::

   *D_NET *109957 0.00181037
   *CONN
   *I *240728:cxp_in[0] I *D cxp_rx_phy
   *I *240634:pad I *D sg13g2_IOPadAnalog
   ...
   *RES
   1 *240634:pad *240728:cxp_in[0] 9.768

OpenSTA's ``report_parasitic_annotation`` on that SPEF names the port
``cxp_in[0]`` and the bond pad's pin ``IO_BOND_u_pad_cxp_in_0/pad`` as the
unannotated pins of each of the four nets: no wire touches them, since they
join the net through pin shapes alone. A join drawn inside the bond pad's
metal, a TopMetal2 segment from the bond pad's centre to the middle of the
strip, stopped extraction on a reduced copy of the database::

   [ERROR ODB-0392] order_wires failed: net cxp_in[0], shorts to another term at wire point (538000 105000)

Every point of the port's pin lies on the bond pad's pin or the pad cell's
strip, so any wire point that touches the port touches a second pin, which
the connection builder refuses; a port pin that reached beyond those pins
would need metal that the ring does not have. The join was not committed.

The extraction also gives the 2 um route 9.768 ohm, where the technology
LEF's sheet resistance gives 1.143 ohm, so it does not apply the rule's
width to the resistance. No timing path uses these nets (analog ports under
``[[timing.analog_port]]``).

Outcome
-------

The change stays: the coax nets carry their routes as regular wiring, the
PHY's pin gets the extracted capacitance of its route, and every other group
that ran gives the same verdict as on r34. The ``parasitics`` item stays on
its ``tool:`` row with the new cause (the port and the bond pad's pin
outside the extracted network), and ``tests/signoff/coax_routes.py`` still
stands in for the four nets.

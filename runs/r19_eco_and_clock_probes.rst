Run r19: probes on run r17's databases for the ECO stage and the clock leaves
=============================================================================

Short sessions on copies of run r17's databases (``5_place.odb``,
``6_cts.odb``, ``8_droute.odb``), each deciding one change of the flow
before the release run r20. None of them is a full pass.

ECO legalization
----------------

Run r17's ECO stage ran ``detailed_placement`` for 25 minutes without an
end after removing 414 decap cells. On ``8_droute.odb`` the database was
legal (``check_placement`` clean, 219,782 placed and 499 firm instances);
the same legalization with every placed cell locked moved nothing and took
2 s. The stage then locked every placed cell but the antenna diodes around
that legalization (commit de2221c). Run r20 showed that this moved the
routing stage's 3,610 diodes by 0.4 um on average, off their wires, so that
11 nets were open at sign-off; since commit 038a36f the diodes are locked
too. The DRT-0206 stops below are likely the same movement seen by the
router.

ECO antenna repair
------------------

With the legalization fixed, the antenna rounds on ``8_droute.odb`` (3 nets
over the rule) stopped in the router's final check, twice, with the cells
locked around the repair as well::

   Error: net27726 2 pin not visited #guides = 42
   Error: net29791 2 pin not visited #guides = 94
   [ERROR DRT-0206] checkConnectivity error.

Neither net is an antenna net, and the sign-off routing check found both
connected in run r17's final database. As on run r11's timing ECO, the
router flags nets that the session did not touch. The stage now runs the
antenna repair in a session of its own (``flow/eco_antenna.tcl``) and every
routing session of the stage once more if the router names broken nets,
with their wires destroyed and routed again (commits 6f0201a and
79016b0). The retry logic was run against a stand-in ``openroad`` that
fails the first session with two named nets: the second session got them
in ``ECO_BROKEN`` and the stage went on.

Clock leaves
------------

The clock stage was run on ``5_place.odb`` with the new split of the tree
builder's wide and over-loaded nets (``flow/clock_leaves.tcl``) and the
balancing of the output port's leaf buffers. Figures from the placement
estimate at the slow corner, read by a probe script, against run r17's own
``6_cts.odb`` read the same way:

=====================================  ==============================  ==============================
figure                                 r17 ``6_cts.odb``               probe
=====================================  ==============================  ==============================
clock-pin slew, worst                  0.667 ns (out_clk port_data)    0.117 ns (a bank's clock pin)
clock pins over 0.3 ns                 20                              0
clock nets over a fanout of 8          7 (16 and 32)                   0
output-port registers' clock arrival   2.390 to 3.109 ns               2.794 to 3.450 ns
=====================================  ==============================  ==============================

The split added 84 buffers on 26 nets, the port balance 144 delay buffers
ahead of 26 leaf buffers. The port registers' spread is 0.66 ns at the
slow corner on the estimate, about 0.33 ns either side of its mean.

Coax parasitics
---------------

Converting the drawn coax routes of a routed copy of run r11's database
(with the PHY connection fix) to regular wiring, so that extraction would
read them, stopped ``extract_parasitics`` with ``ODB-0420 tmg_conn::
detachTilePins: tilepin inside iterm``, with or without the wire joined to
the pins: the net's port pin lies inside the bond pad's pin. The
conversion was dropped; ``signoff/pending`` holds the item as a fault of
the command's extraction for such nets, and ``tests/signoff/coax_routes.py``
gives each route's resistance and capacitance from the technology LEF.
On that database it read 1.143 ohm and 2.79 fF for each of the four routes
and passed; on run r17's DEF, which has no coax routes, it failed with
"has 0 drawn routes" on all four.

``routing:top_layer`` again
---------------------------

``signoff run --only routing`` with signoff 1.6d on run r17's database
still counts the 75 pad nets' bond-pad shapes on TopMetal2 as signal
routing above Metal5. The item stays as it was.

Run r21: probes on run r20's databases for the timing ECO, the out_clk tree and the fill
=========================================================================================

Short sessions on copies of run r20's databases (``5_place.odb``,
``8_eco_antenna.odb`` with its extraction, ``final.def``, ``final.gds``),
each deciding one change of the flow before the closure run r22. None of
them is a full pass. Figures are the sessions' own lines; the sign-off
command ran only where a row says so.

Timing ECO: where the repair puts its buffers
---------------------------------------------

Run r20's timing ECO stopped in its routing session with 21 shorts on one
net, ``u_core.gen_link[3].u_link_buffer.sram_dout[15]`` (``runs/r20_release.rst``).
The repair had put buffer ``wire31840`` on the straight line between the
memory's pin ``B_DOUT[15]`` on its south edge and the next buffer, which
runs through the memory, where the rows are cut; legalization took it to
the nearest free site, north of the memory, and the only way left for the
route was Metal5 over the memory's straps. The same happened to the hold
buffers of the PHY capture paths, which the repair put in the keep-out and
legalization carried up to 455 um away.

The ECO's timing session now takes every new cell that stands where no row
is to the row point next to the pin of its nets that is nearest to it,
before the decaps round it are cleared and legalization runs
(``pull_into_rows`` in ``flow/eco_common.tcl``). A first version took
resized cells too, and moved a resized ``sg13g2_nor4_1`` at a row's end,
whose larger master reached past the row, by 183 um; only new cells are
taken since. On r20's ``8_eco_antenna.odb``, with the stage's settings of
r20 (one round, 10% of the failing endpoints), the session's lines::

   eco: wire31840 taken from (1367.1, 769.7) to (1408.1, 714.4) um, beside the pin nearest to it
   eco: hold31845 taken from (581.0, 726.8) to (579.8, 750.1) um, beside the pin nearest to it
   eco: 39 changed cells taken out of memories and keep-outs
   eco: 536 nets changed, 351 of them unrouted

The routing session then routed the 539 changed nets in 693 s of detailed
routing, from 143 violations in its first iteration to 0, repaired the 2
antenna nets that the new routes broke, and ended with::

   eco: 0 routing violations, 0 antenna nets after the timing ECO

The stage's final timing sessions, which time the result one mode and
corner a session on a new extraction, stopped on their first report::

   Error: eco_timing.tcl, 74 invoked "return" outside of a proc.

The report mode ended with ``return`` at the script's top level, which the
session refuses; it ends with ``exit`` since commit efb6fba. With that, on
the extraction of the ECO's own routes:

==========================  ============  ===========  ============  ===========
figure                      func slow     func fast    shift slow    shift fast
==========================  ============  ===========  ============  ===========
setup WNS                   -0.939 ns     +1.344 ns    +0.816 ns     +3.802 ns
setup TNS                   -2.851 ns     0            0             0
hold WNS                    +0.016 ns     +0.009 ns    +0.026 ns     +0.009 ns
capacitance misses          69            9            69            9
slew misses                 52            6            52            6
==========================  ============  ===========  ============  ===========

(capacitance and slew without the pads' board pins). The session had read
-0.214 ns of setup on its own estimate; the routed wires of the nets that it
changed cost the rest. The worst paths are three of the crossbar's
read-return registers (``return_data_q[0][25]``, ``[57]``, ``[28]``), whose
paths run through ``sg13g2_buf_1``, ``o21ai_1`` and ``a221oi_1`` cells
driving 0.1 to 0.35 pF. Shift-mode recovery from ``rst_n`` (-0.916 ns in
r20) is repaired.

Timing ECO: a second round and the limits on the extraction
-----------------------------------------------------------

A second round on the first round's routed database and its extraction,
with the failing endpoints all taken (``ECO_SETUP_TNS_PCT=100``) and a 10%
slew and capacitance margin for ``repair_design``, read on its own estimate::

   eco: before   func  slow setup  -0.939 ns, tns    -2.851 ns, hold   0.026 ns, tns    0.000 ns
   eco: repaired func  slow setup   0.053 ns, tns     0.000 ns, hold   0.054 ns, tns    0.000 ns
   eco: repaired func  capacitance violations 47 (and 60 pad pins), slew violations 33 (and 58 pad pins)

Its routing session routed the 234 changed nets with no violation (852 s of
detailed routing, one antenna net repaired). On the extraction of its
routes, one mode and corner a session:

==========================  ============  ===========  ============  ===========
figure                      func slow     func fast    shift slow    shift fast
==========================  ============  ===========  ============  ===========
setup WNS                   -0.219 ns     +1.344 ns    +0.817 ns     +3.802 ns
setup TNS                   -0.285 ns     0            0             0
hold WNS                    -0.047 ns     +0.008 ns    -0.047 ns     +0.008 ns
capacitance misses          47            2            47            2
slew misses                 32            6            32            6
==========================  ============  ===========  ============  ===========

The hold miss is at ``u_core.gen_bank[4].u_bank.u_sram/A_DIN[9]`` at the
slow corner, on a net that the round had changed and repaired to +0.054 ns
on its estimate. The stage therefore repairs hold in its sessions to three
times the flow's margin (0.15 ns), and can run further rounds while the
extraction of the last one still shows a setup or hold miss
(``ECO_EXTRA_ROUNDS``, off by default since each round takes about half an
hour; commits 342eaba and 0b2bbb0).

``repair_design`` buffers a net on its own estimate of the wire, so that a
net whose extracted load is over a limit while its estimate is not stays as
it is. A probe listed the 86 pins left over a limit on that round's
database: 14 loads of the ``test_mode`` pad's net, which the repair leaves
alone as a constant net; registers' Q pins with 0.3 to 0.43 pF on two to
four loads; 14 link-buffer memory outputs ``B_DOUT`` over their 0.06 pF
limit; and 6 tie cells on memories' unused pins. The session now mends
these on the extraction before its timing repair (``mend_limits``): the
driver is sized up within its family, a memory output or a cell with no
larger size gets a buffer beside its pin, a tie cell's load gets a tie cell
of its own beside it, and the ``test_mode`` net is repaired with its case
analysis lifted. ``insert_buffer`` stopped with a segmentation fault on a
memory output (``rsz::insert_buffer_after_driver_cmd``), so the buffer is
put in by hand. On the first round's database::

   eco: limits mended on the extraction: 42 drivers sized up, 12 buffered, 6 loads given tie cells of their own
   eco: mended   func  capacitance violations 7 (and 60 pad pins), slew violations 0 (and 58 pad pins)
   eco: repaired func  slow setup   0.053 ns, tns     0.000 ns, hold   0.062 ns, tns    0.000 ns

The 7 left are nets whose SPEF values the session still reads for their old
wire after it split them; the next extraction decides them. This session
was not routed.

The out_clk mux and the output port's registers
-----------------------------------------------

In scan shift the core clock reaches the out_clk registers through the test
clock mux ``u_core.u_out_clock_mux.u_mux``. In r20 its test input hung on a
tap's tree like a register, so the port registers got a leaf's latency and
the out_clk tree's on top: 4.10 to 4.54 ns at the slow corner against the
core clock's mean of 2.75 ns, 33 of 56 port registers past the 1.5 ns that
sign-off allows. The tree builder also moves the mux, as a clock gater, to
the centre of its loads' bounding box: from (2580, 1588) um after
placement to (1705, 1576) um, measured after each step of the clock stage.
The clock stage now feeds the mux's test input from the trunk buffer with
the earliest arrival within a trunk segment (500 um) of that centre, chosen
before the tree is built. The output port's registers behind the scan
output muxes ahead of ``out_data[0]`` and ``out_data[1]`` (``port_data[0]``
and ``[1]``, 0.51 ns ahead of the out_clk mean in r20) are traced through
the mux's functional input and balanced with the rest.

The clock stage on r20's ``5_place.odb``, read by a probe on the placement
estimate at the slow corner against r20's own ``6_cts.odb`` read the same
way::

   cts: output clock mux's test input on clock_trunk_18, 1.160 ns, 409 um from its loads' centre (1702 1574) um
   cts: 54 registers at the output port's pins
   cts: 27 leaf buffers clock the output port's registers

=================================================  ==========================  ==========================
figure                                             r20 ``6_cts.odb``           probe
=================================================  ==========================  ==========================
shift: port registers' arrival                     4.641 to 5.298 ns           3.712 to 3.949 ns
shift: from the mean of every clock pin            +1.469 to +2.126 ns         +0.568 to +0.805 ns
func: out_clk port registers from the out_clk mean -0.328 to +0.329 ns         +0.079 to +0.317 ns
=================================================  ==========================  ==========================

Fill in the window over the PHY
-------------------------------

Run r20's DRC failed AFil.g2 and M1Fil.h in the 800 um window (400, 0) to
(1200, 800) um, which holds the PHY (a black box), its keep-out and the
south pads. Since commit 36343cb ``flow/gds.py`` kept fill off every pad
cell on every layer, the bond pads included, which draw Metal2 and up but
neither Activ nor Metal1; run r17 had fill under them and passed both
rules. Fill on the front-end layers and Metal1 goes under the bond pads
again, Metal1 clear of a 0.5 um band on either side of each bond pad's
edge, so that no fill shape crosses it. The GDS stage rebuilt from r20's
``final.def``, measured by a scratch KLayout script that reads the same
figures as the deck on r20's GDS (22.438% and 21.449%):

=======  =======  ======
layer    r20      probe
=======  =======  ======
Activ    22.44%   27.01%
Metal1   21.45%   25.31%
=======  =======  ======

The global densities stay within their limits (Activ 44.0%, Metal1 43.9%).
The Metal1 margin is 0.31 points; the deck itself did not run on the probe.

The analog pads' arc
--------------------

The kit's ``sg13g2_IOPadAnalog`` has one arc, from its ``pad`` pin back to
the same pin, of 1000 ns with a 200 ns edge, and the timer carried that
edge to the PHY's coax pins: 150 ns of slew on ``u_phy/cxp_in[0..3]``
against 1.5 ns in r20. Both modes' constraints now cut that loop with
``set_disable_timing -from pad -to pad`` on the four analog pads. The
sign-off command's electrical group, run alone on r20's databases with the
new constraints (``signoff run --only electrical``), no longer lists the
coax pins: 200 slew misses at the slow corner against 204, 11 at typical
against 15, 7 at fast against 11. Its ``sdc``, ``constrained`` and
``exceptions`` groups, run alone the same way, passed (24, 19 and 3
items), with the note that paths through the disabled arcs are not timed.

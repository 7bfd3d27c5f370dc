Run r29: clean run with the ECO's own setup margin
==================================================

A fresh clone of commit 03d52f4 with an empty build folder, made at 12
threads with ``CLOCK_DETOURS_ALLOWED=6`` as r25 to r28::

   make gds NUM_THREADS=12 DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=6

The only change against r28's flow is the ECO stage's setup margin, 0.15 ns
in place of the flow's 0.05 ns (``ECO_SETUP_MARGIN_NS``), taken from r28's
second round, whose repair read +0.084 ns on its estimate and -0.008 ns on
the extraction of its routes. The ECO stage ran once, with no reuse, so r29
is the first strict clean run since the stage keeps its best timed round.
Up to detailed routing r29 repeats r26 and r28: ``7_groute.odb`` and
``8_droute.odb`` have the same MD5 sums as r28's (0 overflow, 5 core clock
detours, 0 routing violations).

Stage times: synthesis 1 min 8 s, placement 6 min 53 s, trees 3 min 14 s,
global route 11 min 46 s, detailed route 39 min 42 s, ECO stage 91 min
53 s (antenna session and three timing rounds), filler 9 s, GDS 4 min 39 s.

ECO stage
---------

Round by round, functional mode at the slow corner, as the stage prints
it (``repaired`` is the estimate after the round's repair, ``result`` the
extraction of the round's routes)::

   round 1  before   -3.039 ns   mended -1.733 ns   9 buffers along detours removed   repaired +0.159 ns
   round 2  before   -1.169 ns   mended -0.907 ns   repaired -0.171 ns   result -0.647 ns, tns -8.007 ns
   round 3  before   -0.647 ns   mended -1.517 ns   repaired +0.160 ns   result -0.869 ns, tns -13.074 ns
   eco: build/gwadar/8_eco_round2.odb has the best worst slack of the timed rounds (-0.647 ns against -0.869 ns) and is kept

===========  =====================  ==================  ======================
round        r28 (margin 0.05 ns)   r29 (0.15 ns)       what changed
===========  =====================  ==================  ======================
1 estimate   +0.078 ns              +0.159 ns           6 and 9 detour buffers removed
2 input      -0.234 ns              -1.169 ns           ``u_core.spi_rdata[31]`` again
2 result     -0.008 ns              -0.647 ns           ``u_core.head_ready[3]``
3 result     -0.389 ns              -0.869 ns           margin repair on diode nets
kept         round 2, -0.008 ns     round 2, -0.647 ns
===========  =====================  ==================  ======================

The wider margin took round 1's estimate to +0.159 ns, but the detour step
found three more buffers than in r28 (``wire31349`` on the register file's
address and a run of three between ``_112286_`` and ``_130887_``), and
on the extraction of round 1's routes ``u_core.spi_rdata[31]`` read
-1.169 ns. Round 2 brought it back only to -0.171 ns on its estimate. Its
routed result misses at ``u_core.head_ready[3]``, whose path (OpenROAD on
round 2's database with the stage's slow extraction) starts with two
``sg13g2_buf_2`` in a row::

   u_core.gen_link[0].u_link_buffer.read_ptr_core[2]$_DFFE_PN0P_/Q   0.73 ns
   fanout31754/X (sg13g2_buf_2)    0.39 pF   1.23 ns slew   1.01 ns
   fanout32803/X (sg13g2_buf_2)    9 loads   0.67 ns slew   0.90 ns
   ...
   -0.65 ns slack (VIOLATED)

``fanout31754`` is the net that r26's record found over the fanout limit
only with its antenna diodes. In round 3 the electrical repair with its
10% margins put in 6 buffers on 63 nets, and the estimate fell from
-0.647 to -1.517 ns before setup repair brought it to +0.160 ns; the
routed result was -0.869 ns. The margin change alone did not help: the
stage is led by the detour step's choices and by the diode-only fanout
buffers, and r29 ends 0.64 ns behind r28.

At the kept round: shift mode at the slow corner +0.301 ns, fast corner
hold +0.139 ns in both modes. The functional mode shows 0 capacitance and
0 slew misses on cell pins; the shift mode at the slow corner shows 1 of
each, which was not looked into.

The fix that followed
---------------------

A functional session of the stage, run by hand on round 2's database and
extraction with commit 4b6f6b7, which keeps nets that are over the fanout
limit only with their antenna diodes (and have no pin over a capacitance
or slew limit) from the electrical repair::

   eco: net30665 kept from the electrical repair, over the fanout limit only with its antenna diodes
   ... (8 nets)
   [INFO RSZ-0038] Inserted 1 buffers in 59 nets.
   eco: mended   func  slow setup  -0.647 ns, tns    -8.007 ns
   eco: repaired func  slow setup   0.160 ns, tns     0.000 ns
   eco: func repair added or resized 7 cells

The estimate no longer falls (-0.647 ns stays -0.647 ns, against -1.517 ns
in round 3), setup repair reaches the same +0.160 ns with 7 changed cells,
and ``repair_timing`` runs without the resizer fault that r26's probes
met, since the electrical repair still put in one buffer. This probe was
not routed. Run r30 takes the fix through the whole ECO stage.

Not done
--------

No sign-off run was made on r29: its layout up to detailed routing is
r28's, whose full sign-off run is recorded, and its setup is 0.64 ns
worse on the stage's extraction, which matched the command to 0.0005 ns
in r28. The machine went to run r30 instead.

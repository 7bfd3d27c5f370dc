Run r11: the hold misses at global route are clock detours round the banks
==========================================================================

``make groute`` on commit a829bd0, 4 threads, on a new machine (run r10's
database was lost with the old one). The stage wrote the routed database
ahead of its repairs (``7_groute_unrepaired.odb``) and stopped on a wrong
option of a report that had just been added; the diagnosis below reads that
database.

Tree stage
----------

Synthesis to the tree took 8 minutes and repeated run r10's figures exactly
(core_clk slow setup +0.055 ns, out_fwd slow +1.252 / +0.153 ns, fast
+1.262 / +1.186 ns), so the flow repeats at a fixed thread count.

Global route
------------

No overflow, in 7 minutes. With parasitics from the global routes, hold at
the fast corner fails on 658 endpoints, all but 8 of them in ``core_clk``;
with parasitics from placement, at the tree stage, none fails, with
``scan_en`` held low or left free alike. The worst path::

   clock network delay (propagated)   1.394   launch, array_mask_q[0][7]
   clock network delay (propagated)   3.130   capture, g_bank[2].mask_q[3]
   -0.980   slack (VIOLATED)

The capture clock passes two nets that placement estimated at 0.060 and
0.257 pF and the global routes at 0.406 and 0.542 pF::

   0.406  0.023  0.063  0.896 ^ clkbuf_2_1_1_core_clk_p2c_regs/X
   0.072  0.049  0.698  1.595 ^ clkbuf_2_1_2_core_clk_p2c_regs/X
   0.542  0.023  0.057  2.189 ^ clkbuf_8_117_0_core_clk_p2c_regs/X
   0.047  0.055  0.940  3.129 ^ clkbuf_leaf_402_core_clk_p2c_regs/X

``clkbuf_2_1_1`` sits at (943, 1588) um, just south of bank 0
(931 to 1715 by 1633 to 1824 um), and drives one buffer at (943, 1867) um,
in the channel north of it. The banks block Metal1 to Metal4 and Metal5 runs
east-west, so no wire crosses a bank northward: the global route goes east
along the bank to the gap between the columns, north, and back west, about
1.6 mm for 0.28 mm between the pins. ``clkbuf_8_117_0`` sits in the channel
between banks 0 and 1 and drives leaf buffers in the channel between banks 2
and 3 and in the strip north of bank 3. Over the whole chip 60 trunk nets of
the clock trees have global routes two to four times their bounding box; the
tree builder estimates every wire as a straight line.

Setup on the same routes before any repair reads -10.5 ns, on signal nets
whose slew placement had not seen (a register address of 0.476 pF), which
the repair at global route would take up first.

Fix for run r12: the registers in each channel between two banks, and in
the strip north of each column, hang on a tap buffer at the channel's mouth
toward the gap between the columns, ahead of the tree builder, so that the
tree below each tap stays inside its channel.

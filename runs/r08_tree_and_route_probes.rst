Run r08: first clock tree and global-route probes
=================================================

The new stages (tree, port repair at one corner, shift-mode hold repair) on
the RTL of commit 6dc5cc6, ``NUM_CONTEXTS`` 4, 4 threads, in a separate
checkout, followed by global-route probes of three iterations on the result.
Nothing of this run is kept; it decided the stage order, the shift-mode
constraints and the floorplan changes of run r09.

Shift-mode hold repair on functional paths
------------------------------------------

The first tree run repaired hold in the shift mode on every path, and the
functional mode then failed setup where those buffers landed::

   out_clk   slow  -1.049 ns  (core_clk to out_clk crossing, 5 hold buffers)
   spi_clk   slow  -2.676 ns  (spi_mosi to spi_req_addr, 7 hold buffers)

In shift every scan flop loads SCD, but OpenSTA does not apply the cell's
scan-enable condition, so the D paths between the trees of the domains that
the test clock muxes join showed hold misses of up to 1.6 ns. The shift
constraints now cut every path into a scan flop's D pin, and the hold stage
first checks that every scan flop's SCE is driven from ``scan_en`` (through
repair buffers only). With that, every functional clock met setup and hold
at both corners after the tree (core_clk +0.091 ns slow).

Output port
-----------

With the forwarded clock's inverter on a leaf of the out_clk tree and three
delay cells, the port met setup by +0.59 ns and missed hold by -0.68 ns at
the slow corner. The bits that pass the scan output muxes arrive last, so the
port repair stage asks for 0.8 ns more than the budget on the port alone,
and one delay cell was taken out of the RTL. Run r09 shows the result.

Global-route probes
-------------------

=========================================  ==========  ===============================
floorplan                                  overflow    where
=========================================  ==========  ===============================
bank columns 40 um apart                   22,078      vertical, over the banks (15,709 on Metal4)
bank columns 240 um apart                  6,983       link buffer 1 across, west pads into link buffer 0
the same, 40 iterations (25 min)           2,969       link buffers 0 and 1, west pad ring
buffers 60 um in from the edge             7,523       link buffer 1 across (4,434), banks (2,200)
=========================================  ==========  ===============================

The crossbar's column registers join the four banks of a column, and no
vertical wire can cross an SRAM (its obstructions cover Metal2 to Metal4), so
the 40 um gap between the columns overflowed. Over the two standing link
buffers the supply vias from their Metal4 stripes to the TopMetal1 straps
leave a Metal5 pad every 10 um along each stripe, and the global router
finds no horizontal track across (capacity 0 in half the rows, a few tracks
in the rest). Removing those vias in a probe cut the overflow over buffer 1
only from 4,434 to 3,119, so the channel's wires to the core must pass
around the buffer. The west pads that face link buffer 0 had no way into the
core at all.

Changes for run r09: the bank columns stand 240 um apart, link buffers 0 and
2 stand 60 um in from the core edge, and link buffer 1 stands 300 um higher
than buffer 0, so that the channel's wires pass east beneath it.

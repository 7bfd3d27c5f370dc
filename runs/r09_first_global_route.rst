Run r09: first global route of the frozen RTL
=============================================

``make groute`` on the RTL and flow of commit 26c43d3 (bank columns 240 um
apart, link buffers 60 um in from the core edge, link buffer 1 300 um higher
than buffer 0), 4 threads. Stopped during the repair after global routing.

Tree stage
----------

After the tree, the port repair and the shift-mode hold repair every clock
met setup and hold at both corners, one corner a session::

   core_clk  slow  setup +0.059 ns  hold +0.298 ns
   rx0_clk   slow  setup +2.046 ns
   out_fwd   slow  setup +0.988 ns  hold +0.508 ns   fast +1.171 / +1.445 ns

Global route
------------

Fifty iterations took 24 minutes and left 813 overflowing gcells::

   Metal2   44   Metal3  632   Metal4   65   Metal5   72   Total  813

704 of them lay outside the core, in the west pad ring at y 1100 to 1200 um,
on the wires of nets such as ``net1158``: a link buffer 0 constant pin
(``A_BIST_BM[22]``) tied by a cell 400 um east, beyond link buffer 1. Each link
buffer has 252 tie cells on its constant pins, and global placement put most
of them outside the link regions, so their wires had to pass around the
buffers.

The repair then stalled: ``repair_design`` sat at its first iteration for
more than ten minutes, because it ran inside ``global_route
-start_incremental`` and every change rerouted at once.

Fixes for run r10: each link buffer's tie cells join that link's region, and
each repair runs before the incremental routing opens, as the router expects.

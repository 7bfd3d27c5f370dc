Run r10: clock trees and global route of the frozen RTL
=======================================================

``make groute`` on commit dc803f2 with the shift constraint of commit
2047ff1 (each link buffer's tie cells in its region, repairs ahead of the
incremental routing), 4 threads. The machine was stopped during the second
global-route stage, so the run has no routed database; its tree-stage
figures are the reference for run r11.

Tree stage
----------

After the tree, the port repair and the shift-mode hold repair, every clock
met setup and hold at both corners, one corner a session. Standard-cell area
1.257 mm2, 51% of the core::

   core_clk   slow  setup +0.055 ns
   out_fwd    slow  setup +1.252 ns  hold +0.153 ns
   out_fwd    fast  setup +1.262 ns  hold +1.186 ns

Global route, first pass
------------------------

The router reached no overflow after 24 of the 50 congestion iterations,
against 813 overflowing gcells in run r09: the tie cells in the link regions
removed the wires through the west pad ring.

The hold repair on the global-route estimate then reported 818 hold
violations, worst -0.98 ns, where the tree stage had met hold in both modes.
It inserted buffers until the stage stopped at antenna repair::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The antenna repair reroutes incrementally, and the incremental router stops
on any congestion unless congestion is allowed. Fix: allow congestion for the
antenna repair, and count the overflow of the last pass against a limit of
0 afterwards (commit a829bd0).

Global route, second pass
-------------------------

Started again with that fix; the machine stopped while the hold repair stood
at a worst slack of -0.587 ns and a total of -13 ns. The cause of the hold
misses that appear only at global route is taken up in run r11.

Run r15: no cells in the closed bank channels
=============================================

Idea from runs r11 to r14: if no cell stands in a channel between two facing
banks, nor in the strip north of a column, no clock buffer can be placed
there either, so nothing in a column's width lies north of a bank and the
tree has nothing to reach round a column. The rows of those six spans were
cut in the floorplan, leaving each channel's width for the wires to the
banks' pins; the pin registers then stand at the channels' mouths. 4 threads,
from synthesis, in a separate work tree.

First attempt, with placement blockages over the spans::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The four link regions' overflow stayed at 1.26 from the first iteration,
where run r11 brought them to 0.12; cutting the rows instead of blocking
them placed normally.

Global route: the router ran all 50 congestion iterations in 55 minutes and
left 22,411 overflowing gcells, against none in run r11 in 4 minutes::

   Metal2   7434   Metal3   8833   Metal4   4500   Metal5   1644   Total  22411
   [INFO GRT-0018] Total wirelength: 12578788 um      (run r11: 8327880 um)

With the registers away from the banks' pins, every bank's 140 pin nets run
the length of its channel from the mouths, and the wirelength rose by half.
The run was stopped there and the floorplan change was not kept. The clock
detours of run r11 stay open; the cure left is a clock trunk of the
project's own that reaches each channel from its mouth, with the channel
registers where they are.

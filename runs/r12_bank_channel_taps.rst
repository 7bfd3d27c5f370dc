Runs r12 to r14: tap buffers at the bank channels' mouths
=========================================================

Idea from run r11: hang the registers of each closed channel (between two
facing banks, and north of each column) on a tap buffer at the channel's
mouth toward the gap between the columns, ahead of the tree builder, so that
the tree below the tap stays inside the channel. ``CTS_BANK_TAPS = 1``,
4 threads, from the placed database of run r11.

r12: taps on every clock with 8 registers or more in a channel::

   cts: clock_tap_0 on core_clk_p2c feeds 248 registers in the channel (931 1825) - (1716 1975)
   cts: clock_tap_1 on core_clk_p2c feeds 251 registers in the channel (931 2397) - (1716 2547)
   cts: clock_tap_2 on core_clk_p2c feeds 56 registers in the channel (931 2739) - (1716 2809)
   cts: clock_tap_3 on core_clk_p2c feeds 233 registers in the channel (1955 1825) - (2740 1975)
   cts: clock_tap_4 on core_clk_p2c feeds 265 registers in the channel (1955 2397) - (2740 2547)
   cts: clock_tap_5 on u_core.out_clk_int feeds 8 registers in the channel (1955 2739) - (2740 2809)
   cts: clock_tap_6 on core_clk_p2c feeds 9 registers in the channel (1955 2739) - (2740 2809)

The tap on ``out_clk`` moved eight output registers off the tree that the
forwarded clock is balanced against: ``out_fwd_clk`` hold at the slow corner
fell to -0.638 ns after the tree (8 endpoints). On the global routes, hold at
the fast corner failed on 596 endpoints, worst -1.84 ns, against 658 and
-0.98 ns without taps. The capture clock of the worst path still passed
``clkbuf_2_1_1`` (0.366 pF) and ``clkbuf_3_3_0`` (0.487 pF) and
``clkbuf_8_117_0`` (0.492 pF): the upper levels of the tree are laid out
geometrically, so their wires still cross the columns.

r13: taps only for 32 registers or more, which restored ``out_fwd_clk``
(slow hold +0.154 ns after the tree) and gave the same -1.84 ns on the
global routes. r14 added the banks' clock pins to the taps and was stopped
before global routing, since the trunk's crossings were the cause.

Outcome: the taps stay in the flow as an option, off. The cure has to keep
the trunk's buffers out of the closed channels altogether (run r15).

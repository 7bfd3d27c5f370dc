# Gwadar-CXP

Gwadar-CXP is a four-link CoaXPress frame-grabber receiver on one die in IHP
SG13G2. It takes up to four camera links from the analog team's receive PHY,
checks and reorders their stream packets, expands Mono8, Mono10p, Mono12p,
Mono16 and RGB8 pixels to 16-bit samples, buffers them in eight on-chip banks
and sends finished lines to the host FPGA over a 48-bit output port at
100 MHz. The core runs at 115 MHz, and the chip is implemented flat, from the
95-pad ring inward, as the level `gwadar`.

![Routed chip](doc/images/gwadar_routed.png)

The picture shows the routed chip (`flow/image.tcl` on the final database
of run r46, reduced to 1200 pixels): the PHY in the south-west corner with
its own pad segment, the four link buffers beside it, the eight frame banks
in two columns in the north-east with 200 um channels, and the standard
cells and wires between them.

## Status

**Not signed off.** Run r46 (`runs/r46_default_signoff.rst`) is `make
signoff SIGNOFF_ARGS=--record` at the default settings, with no other
variable set, on commit 3c960e1 (flow of commit ddc92a0, RTL frozen at
commit 96faa4b). It reaches the sign-off command's verdict:

    SIGNOFF FAIL gwadar (not signed off): 28 passed; failed: clocks; open: routing; not applicable: lock, frozen, levels, record

* **clocks fails** (11 of 13 items) on the functional `out_clk` port
  skew: 0.760 ns at the slow corner and 0.581 ns at the typical corner,
  against 0.5 ns. One of the 54 port registers is over,
  `u_core.port_data[40]`, whose clock arrives at 3.295 ns against a mean
  of 2.534 ns (slow). The fast corner passes (0.446 ns). This is a miss
  of the specification's limit, not eased and not in `signoff/pending`.
* **routing is open** (5 of 6 items) on its `top_layer` `tool:` row alone,
  tried again with signoff 1.6d on r46: the command counts the bond pads'
  TopMetal2 ports of 75 nets as signal routing.
  `tests/signoff/signal_layers.py` stands in: 0 of 1,271,851 routed
  segments above Metal5.
* **lock is not applicable** in the run's clone, which lies outside the
  project's checkout, so the command had no locked files to compare there.
  `signoff run signoff/gwadar.toml --only lock` in the project's checkout,
  on the same locked files, passes 2 of 2.
* Every other group passes, among them slack (39 of 39), electrical (19
  of 19), rtl (7 of 7), drc (3 of 3), lvs (28 of 28), gatesim (24 of 24),
  antenna, parasitics, ir and power. The project's checks after the
  command pass: scan shift, four-state reset and the seven sign-off
  checks (0 of 7 failed).
* `make signoff` exits with status 2, because the command's verdict is
  SIGNOFF FAIL. The run took 14 min to hold repair, 15.5 min of global
  route, 68 min of detailed route, 114 min of ECO and 91 min from the
  final stage to the end of the checks.

The stages up to detailed routing in r46 are those of run r45, a clean
clone with an empty build folder, whose inputs are unchanged since; see
the run record. The global route stage routes the core and SPI clock trees
ahead of the signal nets and passes with 0 detours of 1,819 and of 21 at
the default of none allowed (run r45). The ECO stage runs each antenna
round after the first in a session of its own; in r46 its round 1 mended
the `test_mode` fanout net that had stopped r43 and r45, and its round 3
left no setup, hold, capacitance or slew miss on the flow's extraction.

### Last sign-off: run r46

| figure | run r46 | run r42 (previous RTL) |
|---|---|---|
| command line | `make signoff SIGNOFF_ARGS=--record` | two steps with `DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=2` |
| core clock detours on the global routes | 0 of 1,819, none allowed | 2 of 1,765, allowed by the setting |
| SPI tree detours on the global routes | 0 of 21 | 0 of 21 |
| setup, worst (func, slow corner), sign-off's extraction | +0.211 ns, link 1's `ev_data_q[10]` to `wr_ptr_q[7]` | +0.148 ns (flow's final report) |
| hold, worst (fast corner, both modes), sign-off's extraction | +0.116 ns, `short_frame[3]` to `discarded` (scan input) | +0.141 ns (flow's final report) |
| slack group (every mode and corner) | 39 of 39 items | 39 of 39 |
| port skew, func `out_clk`, slow and typical | **0.760 and 0.581 ns** at `port_data[40]` (at most 0.5 ns), 1 of 54 over | 0.763 and 0.577 ns at `port_data[39]`, 2 of 54 over |
| port skew, shift mode, slow corner | 1.349 ns (at most 1.5) | within 1.5 ns |
| electrical | 19 of 19 | 13 of 19: `u_phy/rx1_clk` 343.7 fF (at most 200) |
| rtl | 7 of 7: 10,192 of 10,208 registers proved, 16 of 33,826 compare points on random cycles | 5 of 6, 403 registers differ under a second read |
| drc, lvs, gatesim, crossings, parasitics | 3/3, 28/28, 24/24, 21/21, 3/3 | not recorded, 28/28, 24/24, 20/20, 3/3 |
| bench, coverage, mutants | 17 of 17 (12 runs, 55 s), 3 of 3, 28 of 30 and 19 of 20 | 17 of 17, 3 of 3, 28 of 30 and 19 of 20 |
| power, workload run, typical corner | 309.0 mW | not recorded |
| static IR drop, VDD and VSS | 14.6 mV (1.21%) each | not recorded |
| project checks after the command | pass (scan shift, four-state reset, 0 of 7 sign-off checks failed) | not recorded |
| hand-off read-back (`make handoff HANDOFF_RUN=r46` and `r42`) | 5 of 5 | 5 of 5 |

`runs/signoff.csv` is r46's record (`--record`).

The coax inputs `cxp_in[0]` to `cxp_in[3]` pass the parasitics group: the
final stage gives each coax port's pin a second shape, a 2 um square on its
Metal2 route, and draws a Metal2 join across the edge where the bond pad
abuts the pad cell's strip, both inside metal of the same net
(`flow/coax_wires.tcl`). The extraction still gives the 2 um route the
resistance of a minimum-width wire (about 10.7 ohm against 1.14 ohm), and
`tests/signoff/coax_routes.py` gives the drawn figures (1.143 ohm and
2.79 fF a route in r46).

The rtl check passed inside r46, with no other run on the machine (one
lock-only sign-off command of under a second aside). It failed inside r26,
r28, r37 and r42, in r37 and r42 through a second, optimised read of the
RTL, each time beside other work on the machine, and passed inside
r30, r31, r34, r36, r39, r40 and r46. What starts the second read is not
shown, so the check's result under load stays an open item.

Earlier runs: r45 (commits e68cd9d to ddc92a0) passed global route at the
default settings and was stopped three times in the ECO stage on one
antenna net; r44 (commit 2164904) is the layout of the frozen RTL with
`CLOCK_DETOURS_ALLOWED=2`, whose sign-off was not followed to a verdict; r43 stopped in the
ECO stage; r42 (commit dfdaca4, the previous RTL) ended SIGNOFF FAIL on
electrical, clocks and rtl. Release 1.0 (commit 6429c0c, run r20) is
SIGNOFF FAIL and is superseded by these runs for every figure.

## Since run r42

The RTL changed at commit 96faa4b. Three faults remained in the link
disable path with a PHY that stops `rxN_clk` at once (design review rows
D10 to D12):

* **A disabled link held its group back** (D10). The wait of D2 for a
  commit still in the pointer handshake had no bound, so a clock stopped at
  the commit's edge held the group until the link was enabled again, and
  the group's other links filled. The wait now ends 63 core cycles (548 ns)
  after `link_en` falls; the packet is then lost and its tag skipped and
  counted.
* **A reset did not end that wait** (D11). `link_reset` or `core_reset`
  now ends it at once, and a commit owed at a reset or at the end of the
  wait counts as flushed: the core keeps the link in flush, out of the
  start and skip rules, until the commit has crossed.
* **A late commit became a head** (D12). Besides the flushed commit of
  D11, an end code sampled one or two edges before the stop was committed
  at the restart, because the run synchronizers saw no edge while the clock
  was stopped. Once a link has been disabled for 16 core cycles, the core
  clears a restart synchronizer in `link_rx`, whose release keeps the
  receiver idle for the first two edges after the restart.

The bench run `restarts` has three new steps (`disable_wait_end`,
`disable_reset`, `late_commit`), each failing on the RTL of commit 496a1f0
and passing on 96faa4b, and the PHY model can drop a channel's bytes while
it is off (`drop_while_off`). The twelve runs took 74 s together in
a partial sign-off run on commit adeddbd (50 s before) and 55 s
in run r46, over the 40 s that the command advises for its gate-level and
mutant runs.

The floorplan changed at commit 2164904: each recovered clock's test clock
mux is fixed beside its PHY pin, beyond the keep-out, so that the pin
drives a wire of about 50 um instead of running up the link channel. The
ECO stage now keeps, among timed rounds that meet timing, the one with the
fewest limit misses (commit 2ef362e).

No ECO script or patch was written for these changes. They went through
new layout runs, described in the status above.

## Since run r40

The RTL changed at commit 496a1f0, and the floorplan at commit dfdaca4.
Three faults of the link path were found by simulating the chip from its
pins (design review rows D2, D6 and D9):

* **A packet committed just before a disable** (D2). A disabled link left
  the start and skip rules at once, while its last commit was still in the
  pointer handshake, or stuck there while the PHY held `rxN_clk` still, so
  the group skipped the packet. `link_rx` now counts its commits in a
  two-bit Gray code that reaches the core through its own synchronizer, and
  the core keeps a disabled link in the rules for 15 core cycles and then
  while that count is ahead of the handshake's.
* **Start codes while the lock is low** (D9). In a one-link group
  `link_rx` took a start code with its lock low and counted a CRC error.
  It now takes one only with its synchronized lock high, in every group.
* **The lock pin path's hold time** (D6). After a long steady level the
  pin path acted one cycle after a change, so a lock high at once after a
  PHY reset cleared the loss early and a second loss was counted. Each
  level now acts only once it has held for 63 core cycles.

The bench run `restarts` has four new steps (`disable_commit`,
`disable_stop_commit`, `lock_low_start`, `phy_reset_relock`), and the PHY
model's `relock_edges` sets how long the lock stays low after a restart.
Each new step fails on the RTL of commit 030db29 and passes on 496a1f0.

The SPI target's registers and their logic now stand in a 250 um region at
the west core edge beside the SPI pads (`SPI_REGION_UM`), and the SPI
clock tree counts against the global route detour limit. In r40 and r41
the SPI registers stood on both sides of link buffer 1, whose supply vias
leave Metal5 almost no room, and the SPI tree's upper nets went round the
buffer at up to 7 times their spanning tree (`runs/r41_spi_tree_baseline.rst`).
No ECO script or patch was written for these changes. They went through a
new layout run, r42.

## Since run r39

The RTL changed at commits 9581b6b and 030db29, for the first time since
commit 26c43d3.
Two faults of the link path were found by simulating the chip from its
pins, and a review of the first mend (commit 9581b6b) found a third:

* **A link stop without recovered-clock edges** (L1). The PHY may stop
  `rxN_clk` as soon as `rxN_en` or its reset falls. A link disabled in the
  middle of a packet then resumed inside it when enabled again, counting a
  CRC error, and the core counted a lock loss; during `phy_rst_n` the core
  kept every link locked and live (`LINK_STATUS` 0xFF). The run level now
  also clears a stop flag in `link_rx` at once, which reaches the receiver
  through its own synchronizer, and `LINK_STATUS` and the lock loss count
  take a lock pin that has held low for 63 core cycles as lost.
* **A group start in mid-traffic** (L2). After its 255-cycle wait a group
  could start at a short later packet while an older long one was still
  arriving on another link, which then blocked that link. `link_rx` now
  sends the packet in reception, with its tag once the header is in, in the
  committed pointer's held value, and the start after the wait waits for
  links without a head that still fetch a record or receive an older packet
  or one whose header is not in yet. The specification's open race "Start
  after 255 cycles" is closed, and the message model carries the rule
  (`START_WAITS_FOR_RECEPTION`; variant `messages_wait_start` fails).
* **The start and skip rules keep the handshake's lock** (D1). With the pin
  time-out in the live state, a PHY reset within a handshake of a commit let
  the group skip a packet that had not yet crossed.

The PHY's simulation model can stop its clocks (`stop_clocks` in
`phy_stim_pkg`), and the bench run `restarts` holds seven steps for these
cases. Every step fails on the RTL of commit 6545526, and the step
`phy_reset_commit` fails on that of commit 9581b6b. The bench keeps the
twelve runs that the sign-off command allows.

No ECO script or patch was written for the change. It went through a new
layout run, r40.

## Flow changes since run r31

The main line differs from commit c0b70ab (run r31) in seven flow changes,
all of them in the figures of runs r39, r40 and r42:

* 200 um bank channels in place of 150 um (`BANK_CHANNEL_UM`). Banks 0
  and 4 move down by 100 um. Run r32 (`runs/r32_bank_channels.rst`)
  judged this and three other changes at global route; with it, no core
  clock net of 1,748 is over the detour limit, against five in r31. The
  change was reviewed against the requirements and the plan (findings C1
  to C5 in the design review).
* A test clock mux's feed from the trunk must reach it without a macro in
  between (`TEST_CLOCK_FEED_CLEAR`), which removes r31's detour round
  bank 0.
* The ECO stage releases a net held from the electrical repair when its
  limit mend changes that net (commit b28229e). Without it, the first try
  of run r33 stopped in the ECO stage on ODB-0372.
* The ECO stage counts a pin over a capacitance or slew limit as a miss
  that calls for a further round, and keeps the round that meets timing,
  then has no limit miss, then has the best worst slack (commit f05b03d).
* Where the last round meets timing and leaves pins over a limit, one
  more session mends those pins alone (`ECO_LIMIT_MEND`, commit 000f5cc).
  Run r33 (`runs/r33_clean_run.rst`) missed the capacitance limit on three
  pins in its second try and two in its third; run r34
  (`runs/r34_limit_mend.rst`) ran the mend on r33's rounds, taken by name.
* The final stage carries the four coax routes as regular wiring, 2 um of
  Metal2 under a non-default rule, with each port's pin widened over the
  pad cell's pin strip beside its bond pad (`flow/coax_wires.tcl`, commit
  951feaa). Run r35 (`runs/r35_coax_wiring.rst`) judged it on r34's
  database: extraction no longer stops on ODB-0420, and every group that
  ran (LVS, DRC, routing, timing) gives r34's verdict.
* The final stage also gives each coax port's pin a second shape on its
  route and draws a join across the bond pad's edge, so that extraction
  reaches all four pins of each coax net (commits 0884c23 and 71b5e24).
  Run r37 (`runs/r37_coax_pins.rst`) judged it on r36's database: the
  parasitics group passed, and the router's checker refused the port's
  second pin (DRT-0302), which commit 71b5e24 makes a second shape of the
  one pin.

Runs r39, r40 and r42 have all seven; r36 was the clean run of the first six.

## Targets and results

Every figure in this table comes from run r46 (commit 3c960e1, `make
signoff` at the default settings) unless a row names another run.

| target | specification | result | source |
|---|---|---|---|
| setup, every clock, extracted, sign-off's corners | no negative slack | +0.211 ns (func, slow, link 1's `ev_data_q[10]` to `wr_ptr_q[7]`); func typical +0.935 (output setup), fast +1.054 ns; shift slow +0.442 (recovery from `rst_n`), typical +3.154, fast +3.522 ns | slack group |
| hold, both modes, every corner | no negative slack | +0.116 ns (fast corner, both modes, `short_frame[3]` to the scan input of `discarded`); func slow +0.272, typical +0.231 ns | slack group |
| recovery, shift mode | no negative slack | +0.442 ns at the slow corner (`rst_n` to link 3's `rd_data[14]`) | slack group |
| PHY data capture at the PHY pins, 1.0 ns min and 3.6 ns max after each recovered clock | no negative slack | setup slow 4.183 / 3.869 / 4.033 / 4.077 ns, fast 4.094 / 3.959 / 4.025 / 4.042 ns; hold slow +0.272 / +0.467 / +0.473 / +0.433 ns, fast +0.635 / +0.728 / +0.719 / +0.706 ns (channels 0 to 3) | `make phy-doc` on the command's parasitics |
| recovered-clock trees | reported | insertion slow 1.355-1.451, 1.759-1.836, 1.201-1.256, 1.263-1.311 ns (skew 96, 77, 54, 48 ps); fast 0.562-0.623, 0.728-0.776, 0.505-0.530, 0.525-0.549 ns (skew 61, 48, 25, 24 ps) | as above |
| core and SPI clock detours on the global routes | no net over 1.5 times its pins' spanning tree | met in run r45: 0 of 1,819 core clock nets (worst 6.03 times on a net within the 100 um excess) and 0 of 21 SPI tree nets, at the default `CLOCK_DETOURS_ALLOWED=0`, with both trees routed ahead of the signal nets; the same placement routed in the ordinary order had 2 (1.7 and 1.8 times, both in the channel between link buffers 0 and 1) | `flow/route_global.tcl` |
| clock slew at the typical corner | 150 ps | 56.1 ps at worst (`u_core.port_data[37]`) | clocks group |
| clock arrival at port registers | within each port's skew limit | **unmet for `out_clk` in func mode**: 0.760 ns at the slow corner and 0.581 ns at the typical corner against 0.5 ns (`port_data[40]`, 1 of 54 over), 0.446 ns fast; func `spi_clk` 1.218 ns against 1.5 ns; shift `core_clk` 1.349 ns against 1.5 ns; clocks group 11 of 13 | clocks group |
| output-port window, data minus forwarded clock at the pins | -3.5 ns to +1.0 ns at every corner | slow -3.173 to +0.244 ns, typical -2.520 to -0.179 ns, fast -2.063 to -0.320 ns | `tests/signoff/port_window.sh` |
| capacitance, slew and fanout | within the kit's and the specification's limits | electrical group 19 of 19; the ECO stage's extraction reads 0 capacitance and 0 slew misses on cell pins in both modes after round 3 | electrical group |
| detailed routing | no violation | 0 after the routing stage and after each ECO routing session; routing group's rules and shorts items 0 | router, routing group |
| antennas | none over the rules | the ECO's last antenna round leaves 0 nets; antenna group 1 of 1 | antenna group |
| routing opens | none | 0 of 78,698 signal nets open; routing group 5 of 6, `top_layer` its only miss (a `tool:` row) | routing group |
| global routing | no overflow | 0 after repair | `flow/route_global.tcl` |
| signal layers | Metal1 to Metal5 | 0 of 1,271,851 routed segments above Metal5 | `tests/signoff/signal_layers.py` |
| sustained output rate, workload run | at least 280 Msample/s | 290 Msample/s; bench group 17 of 17 items (12 runs, 55 s) | bench group |
| gate-level simulation of the routed netlist | every bench run passes | 24 of 24 items | gatesim group |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%) and 19 of 20 in control (95%); mutants group 2 of 2 | mutants group |
| line and branch coverage | 90% | 99.1% of lines and 98.7% of branches | coverage group |
| scan shift and four-state reset of the routed netlist | pass | scan shift 5,120 of 5,120 bits checked through each chain (5,020 shift cycles), no mismatch or unknown; four-state reset passes | `tests/scan/run.sh`, `tests/xprop/run.sh` on `final.v` |
| power on the workload run | reported | 309.0 mW: macros 97.2 mW (the PHY's 96 mW from its Liberty view), pads 105.6, clock 48.0, registers 47.5, logic 10.7 mW | power group |
| static IR drop per core rail | 3% | VDD 14.6 mV (1.21%) and VSS 14.6 mV at worst; ir group 4 of 4 (static, pads' own current left out) | ir group |
| PHY supply loop drop at 80 mA | 12 mV, 6 mV a rail | 2.11 mV (VDDA 1.25 mV, VSSA 0.86 mV) | `tests/signoff/vdda_loop.py` |
| PHY keep-out | no core cell, strap, fill or foreign route | 0 foreign cells, shapes or nets (the PHY's own 53 nets cross it) | `tests/signoff/phy_keepout.py` (`make phy-doc`) |
| pad map and bond list | every pad bonded, no crossing wire | 91 wires to leads, 4 down-bonds, 9 unused leads, largest angle 41.09 degrees, 0 crossings | `tests/signoff/bond_wires.py` |
| power grid | every supply pin joined | 19 of 19 items, with `IOVDD_PHY` and `IOVSS_PHY` apart from `IOVDD` and `IOVSS` | grid group |
| LVS | clean | 28 of 28 items | lvs group |
| the final netlist against the RTL | proved equal, register by register | 7 of 7 items; 16 of 33,826 compare points rest on 20,000 random cycles (the unpacker lanes' `group_sample_q` bits), compared with `scan_en` and `test_mode` low. r26, r28, r37 and r42 failed it inside the full run (see *Status*) | rtl group |
| DRC | clean | 3 of 3 items, 0 markers counted; the deck's 1,384 recommended Pad.fR markers where a bond pad meets its I/O cell lie inside the kit's cells and are not counted | drc group |
| parasitics | every loaded net extracted | parasitics group 3 of 3: 0 of 78,627 loaded nets with no or partial parasitics at each corner, the four coax nets included; `tests/signoff/coax_routes.py` gives 1.143 ohm and 2.79 fF for each coax route at its drawn width (22.2 um of 2 um Metal2), where the extraction takes Metal2's minimum width | parasitics group |
| hand-off views with read-back checks | all pass | 5 of 5 (`make handoff HANDOFF_RUN=r46`): every port path through the models within 0.5 ns of the flat timing over 68 ports, model minus flat -0.235 to +0.415 ns slow, -0.149 to +0.276 ns typical, -0.102 to +0.198 ns fast | `make handoff` checks |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF FAIL**: 28 groups pass; clocks fails on the functional `out_clk` port skew; routing open on its `top_layer` `tool:` row alone; lock, frozen, levels and record not applicable (lock passes 2 of 2 in the project's checkout); project checks pass. `runs/signoff.csv` is r46's record | `make signoff` |

## What is open

Every open item of the sign-off command stands in `signoff/pending` with
its figure and cause. The project's own checks stand here and in the run
records.

* **The functional `out_clk` port skew** (clocks group, run r46): 0.760 ns
  at the slow corner and 0.581 ns at the typical corner against 0.5 ns, at
  `u_core.port_data[40]` (clock at 3.295 ns against a mean of 2.534 ns at
  the slow corner, 1 of 54 port registers over; the fast corner passes at
  0.446 ns). This is the one failing group of r46, so `make signoff` at
  the default settings ends SIGNOFF FAIL. Run r42 missed it the same way
  (0.763 ns at `port_data[39]`, 2 of 54 over). On r42's global routes the
  late registers hang below tree-builder nets that run through the closed
  channels between the banks (`clknet_2_2_1` at 3.2 times and
  `clknet_4_8_1` at 2.2 times their spanning trees) and a leaf repeater
  whose net goes round bank 3 at 2.6 times, while the port balance in
  `flow/cts.tcl` works on placement estimates and even put two delay
  buffers ahead of that leaf. r46's output clock tree has 13 of 168 nets
  over the detour ratio on its global routes (reported, not held to the
  check). A probe on r46's final database (slow corner, the command's
  parasitics) shows `port_data[40]`'s clock path with three slow stages,
  0.28 to 0.42 ns each where a tree buffer takes 0.11 to 0.14 ns, two of
  them after tree buffers that drive 0.38 and 0.40 pF, and two of the port
  balance's delay buffers (0.26 ns together) ahead of its leaf; taking
  those two out would leave about 0.50 ns by that arithmetic, with no
  margin (see the run record). A trial
  that routed the leaf repeaters round the banks made the spread worse
  (0.939 ns) and is not in the flow. A designed top for the `out_clk`
  tree, or a balance on global-route estimates, is the next step; neither
  is written.
* **The ECO's first antenna session** (`flow/eco_antenna.tcl`) still runs
  its later rounds inside one session, the pattern that left r45's net
  unchanged. In r45 that session met no antenna net, so those rounds did
  not run.
* **The top-layer check**, the command's fault described under *Status*,
  tried again with signoff 1.6d on r46, with `tests/signoff/signal_layers.py`
  standing in.
* **Coax route resistance.** The command's extraction gives the 2 um coax
  routes the resistance of a minimum-width wire (about 10.7 ohm against
  1.14 ohm from the technology LEF, run r37), and models the join across
  the bond pad's edge at 2.42 ohm where the metal is 70 um wide. No timing
  path uses these nets. The coax ports carry a second pin shape on their
  routes, which the hand-off abstract lists too.
* **The rtl check's second read.** It failed inside r26, r28, r37 and
  r42 (494 and 403 registers, in r37 and r42 through a second, optimised
  read of the RTL), each time with other work on the machine, and passed
  inside every other full run, r46 (7 of 7) among them, whose sign-off ran
  alone. What starts the second read is not shown.
* **Core clock detours.** Met in run r45, whose global routes r46 uses,
  at the default of none allowed. The global route stage routes the core
  and SPI clock trees ahead of the signal nets, by a non-default rule of
  the layers' own width and spacing that it takes off again before it
  writes its database. Runs r40 to r44 had two detours in the channel
  between link buffers 0 and 1, where the signal nets fill Metal4, and ran
  with `CLOCK_DETOURS_ALLOWED=2`. The precedence was judged on one
  placement (r45's): whether it holds for others is known only from later
  runs.
* **ECO antenna rounds.** In r46 one net (`test_mode`'s fanout, the net
  that stopped r43 and r45) was left after the repair on the detailed
  routes of timing round 1, and antenna round 1, in a session of its own,
  mended it. The later rounds (2 to 4) and the stage's stop after round 4
  did not run. The rounds were seen on this one net only.
* **Bench time.** The twelve runs took 55 s together in r46's sign-off
  bench group (74 s in an earlier run beside other work), over the 40 s
  that the command advises, which slows its gate-level and mutant runs.
* **Mutants.** Three drawn mutants survive and cannot be seen at the pins
  (the specification's section "Verification" says why).
* **Setup and hold margin.** r46 meets setup by 211 ps (link 1's
  receiver, slow corner) and hold by 116 ps (fast corner) on sign-off's
  extraction. The ECO stage's limit repair works on placement estimates
  for the nets it changes, so each full round can leave new pins over a
  limit (round 2 of r46 left one capacitance miss at the slow corner in
  each mode; round 3 none). Keeping setup repair from removing buffers
  (`repair_timing -skip_buffer_removal`) was tried on one functional
  session of r30's database and not routed, and is not in the flow.
* **Routing stage antenna repair.** Its repair stopped on DPL-0036 in r22
  when the decaps left no site for its diodes; in later runs it repaired
  to a few nets and did not stop. Clearing decaps ahead of the routing
  stage's repair, as the ECO stage does, is not done.
* **ECO reuse settings.** `ECO_REUSE_ANTENNA` and `ECO_REUSE_ROUNDS` take
  databases of an earlier try by their names, not by a check of their
  inputs' content. They are for restarting one run and are off by default;
  runs r31, r36, r39 and r40 do not use them, and runs r33 (third try) and
  r34 do.
* **Global route database bytes.** r36's `7_groute.odb` differs in its
  bytes from r33's while every guide and the detour report are the same,
  as r31's did from r29's, and the GDS's fill cells list their shapes in
  another order. Neither changed a later stage.
* **Design weaknesses** listed in the specification, the integration
  notes and the design review.

## Run history

The runs are recorded in `runs/`, with a table in `runs/runs.rst`.

* **r46** is `make signoff` at the default settings on commit 3c960e1,
  the stages up to detailed routing being r45's: SIGNOFF FAIL on the
  functional `out_clk` port skew alone, routing open on its `tool:` row;
  see *Status* and `runs/r46_default_signoff.rst`.
* **r45** is `make signoff` at the default settings: it passes global
  route with no clock detour and was stopped three times in the ECO stage
  on one antenna net; see *Status* and `runs/r45_clock_first_routes.rst`.
* **r44** is the layout of commit 2164904 (RTL 96faa4b, the muxes beside
  the PHY pins); see *Status* and `runs/r44_restart_drop_mux_pins.rst`.
* **r43** laid out commit 96faa4b with r42's flow and stopped in the ECO
  stage on one antenna net.
* **r42** is the last layout of the previous RTL through the sign-off command (commit dfdaca4, RTL 496a1f0): a
  clean run with two core clock detours allowed, SIGNOFF FAIL on the
  electrical, clocks and rtl groups, with the shift-mode SPI port skew
  of r40 passing.
* **r41** laid out the RTL of 496a1f0 with r40's flow and stopped at
  global route on one core clock detour; its SPI tree detoured at 2.9 to
  5.7 times, as r40's had.
* **r40** was the layout of commit 030db29: a clean `make signoff` that
  stopped at global route on two clock detours and went on from that stage
  with two allowed, SIGNOFF FAIL on the shift-mode port skew.
* **r39** was the clean `make signoff` of commit 71b5e24, the previous RTL,
  SIGNOFF OPEN with only the `top_layer` `tool:` row open.
* **r38** was the clean run of commit 0884c23, stopped in the ECO stage
  once r37 showed DRT-0302.
* **r37** judged the coax pins and joins on r36's database with the full
  `make signoff`: parasitics passed, the routing group stopped on
  DRT-0302 and the rtl check failed on 494 registers (SIGNOFF FAIL).
* **r36** was the clean `make signoff` of commit 951feaa, SIGNOFF OPEN with
  routing and parasitics open on their `tool:` rows.
* **r35** judged the coax routes as regular wiring on r34's database,
  with the command's layout and timing groups.
* **r34** ran the ECO stage's limit mend on r33's rounds; **r33** is the
  clean run of the 200 um bank channels. See *Since run r31*.
* **r32** judged the bank channels, the link channel, the clock layers and
  the test muxes' feed rule at global route (four probes at 4 threads).
* **r31** was the clean `make signoff` of commit c0b70ab, SIGNOFF OPEN
  with the same two `tool:` rows, setup +0.0056 ns and hold +0.140 ns.
* **r30** ran the ECO stage of commit 4b6f6b7, which keeps nets that are
  over the fanout limit only with their antenna diodes from the
  electrical repair, on a copy of r29's build folder. Its sign-off run at
  commit 81805b8 (`signoff run` at three cores, outside make) ended
  SIGNOFF OPEN with 29 groups passing, routing and parasitics open on
  their rows; the rtl check passed inside it.
* **r29** was a strict clean run of commit 03d52f4. It kept ECO round 2
  at -0.647 ns; round 3's electrical repair of diode-only fanout nets cost
  0.87 ns on the estimate.
* **r28** ended SIGNOFF FAIL: setup -0.0085 ns at one endpoint, and the
  rtl check failed inside the full run on 494 registers while passing
  alone on the same database. **r26** ended SIGNOFF FAIL with setup
  -1.431 ns along a detour that the ECO's detour step (commit 9fa04ac)
  removes since.
* **r25** was the first SIGNOFF OPEN, with the SPI shift register's clock
  slew open (closed in r26 by commit 1dac7aa) and one foreign net in the
  PHY keep-out (closed in r26 by commit 9e28f89).
* **Release 1.0** is commit 6429c0c with run r20 (`runs/r20_release.rst`),
  SIGNOFF FAIL; its timing ECO was left out after its routing left shorts.

The specification, the interface specification, the integration notes,
the PHY interface, the hand-off files, the pad map and bond list and the
design review table are in `doc/`. The integration notes give r46's
verdict, open items and hand-off read-back (`make handoff HANDOFF_RUN=r46`
on r46), with some older figures that name runs r36, r39, r40 and r42. The
PHY interface document is generated from r46 (`make phy-doc PHY_RUN=r46`,
after r46's `make signoff`).

## Using the repository

The test command, which the landing checks run, is:

    make ci

It runs the bench, its coverage and its mutants through the sign-off
command, the PHY view check, the flow through global placement with its
checks, the floorplan and scan check, the four-state reset simulation, the
scan shift simulation on the placed netlist and the early sign-off run on the
placed database. It ends with a line `N passed, M failed`.

Other targets:

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan, power grid and placement, with timing reports in `build/gwadar/reports` |
| `make cts` | clock trees (the core clock's own trunk and taps; tree buffers that would land in a link region away from all their loads taken to their loads first), functional repair at both corners, port repair at the slow corner, shift-mode hold repair |
| `make groute` | SRAM pin diodes, global routing with repair on its estimate, the core and SPI clock trees routed ahead of the signal nets; the core and SPI clocks' detour check, which stops the flow above `CLOCK_DETOURS_ALLOWED` (default 0), and a report of the output clock's detours |
| `make droute` | decap cells, detailed routing, antenna repair on the detailed routes |
| `make eco` | the ECO stage on the routed database: the routing stage's unrouted diodes removed from the nets that still break an antenna rule, decaps cleared round those nets' gates, antenna repair and detailed routing again; then the timing and electrical repair on the extracted routes in `ECO_TIMING_ROUNDS` rounds (default 2), a net over its capacitance limit whose route is longer than `ECO_SPLIT_UM` gets buffers on that route; where setup repair leaves a miss, buffer runs along detours on the worst paths taken out and the limits and setup repaired again (`ECO_DETOUR_*`); each round's changed nets routed with a full global route, and the session stops on any signal net left without wires; the antennas that the new routes break repaired on the detailed routes, and a net that this leaves given a diode beside each failing pin and routed afresh, one round a session up to round 4, after which the stage stops on any antenna net; the result extracted and timed one mode and corner a session, one more round (`ECO_EXTRA_ROUNDS`, default 1) while a miss is left, and the timed round with the best worst slack kept (`ECO_TIMING=0` stops after the antenna repair) |
| `make finish` | filler, the coax routes as regular wiring with their ports' route shapes and bond pad joins, the final database, DEF and netlist, with extracted timing reports |
| `make gds` | the GDS with the kit's cells, seal ring and fill |
| `make signoff` | all of the above from a clean checkout, then `signoff run signoff/gwadar.toml` and the project's checks: scan shift and four-state reset simulations of the routed netlist, output-port window, clock-tree skew and insertion, utilization, and the `VDDA`/`VSSA` loop drop |
| `make handoff` | the hand-off views of the final database into `build/gwadar/handoff`, with their read-back checks; run `make signoff` first, whose parasitics it takes |
| `make phy-doc` | the PHY interface figures and `doc/phy_interface.rst` from the final database and the sign-off run |
| `make bond-list`, `make bond-check` | the pad map and bond list from the final DEF, and its wire check |
| `make check-floorplan` | holds the placed chip to the floorplan and scan targets |
| `make bench` | every bench run on the RTL with Verilator |
| `make model` | the Murphi models of the reassembly protocol (several minutes, not in the landing checks) |
| `make views` | rebuilds the PHY's LEF and Liberty views into `build/views` |

`NUM_THREADS` (default 4) and `DROUTE_THREADS` (default 8) are pinned so that
runs repeat exactly. A stage reruns when the content of its inputs or its
settings changes. `build/` holds every result and is never committed.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
which judges the design; only its SIGNOFF PASS is a sign-off), `yosys` with
`read_slang`, `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, `make`,
`python3`, `tclsh`, and `rumur` for the models. The IHP SG13G2 kit is read
from `$PDK_ROOT/ihp-sg13g2` and the flow's platform files from
`$FLOW_HOME/platforms/ihp-sg13g2`; no kit file is copied into the
repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the chip's SystemVerilog, one module per file |
| `tb/` | the self-checking bench, its reference model and the PHY's simulation model |
| `views/` | the PHY's LEF and Liberty views and their generator |
| `constraints/` | the SDC for the `func` and `shift` modes |
| `flow/` | the Yosys, OpenROAD and KLayout scripts, one per stage, and their settings |
| `model/` | the Murphi models |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `tests/` | the project's own checks |
| `doc/` | the specification, interface specification, integration notes, PHY interface, hand-off files, pad map and bond list, and design review |
| `runs/` | the table of runs and a record of each run that decided something |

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
of run r44, reduced to 1200 pixels): the PHY in the south-west corner with
its own pad segment, the four link buffers beside it, the eight frame banks
in two columns in the north-east with 200 um channels, and the standard
cells and wires between them.

## Status

**Not signed off.** The RTL is frozen at commit 96faa4b, which bounds the
wait for a disabled link's owed commit and drops or flushes a commit that
arrives after its group has passed the tag (see *Since run r42*). No layout
of that RTL has been through the sign-off command yet.

`make signoff` at the default settings, from a clean checkout of commit
77f091f, stopped in the global route stage on two core clock detours,
because runs r40 to r44 had allowed two (`CLOCK_DETOURS_ALLOWED=2`). Since
then:

* **r45** (`runs/r45_clock_first_routes.rst`): `make signoff
  SIGNOFF_ARGS=--record` at the default settings.
  * **Global route.** The stage now routes the core and SPI clock trees
    ahead of the signal nets (commit e68cd9d). It passes with 0 core
    clock detours of 1,819 and 0 of 21 SPI tree nets, at the default of
    none allowed, with overflow 0. The same placement routed in the
    ordinary order had the two detours of the stop.
  * **Detailed route:** 0 violations, and 0 antenna nets after its
    repair.
  * **ECO stage.** The stage's antenna rounds could not mend one net, the
    fanout of `test_mode` at a Metal3 cumulative ratio of 223.20 against
    200. Within one session the detailed router routed it again unchanged
    after each round. The run was stopped three times, once for each mend
    of those rounds (commits e68cd9d, 4a4c48e and 8971a50).
  * **The last mend** (commit ddc92a0) runs each later round in a session
    of its own. One such round on this layout's database left no antenna
    net. The full ECO stage, the final stage, the GDS and the sign-off
    command have not run with it. So `make signoff` at the default
    settings is not yet shown to reach a verdict.

* **r44** (commit 2164904, `runs/r44_restart_drop_mux_pins.rst`) is the
  layout of the picture above: the frozen RTL with each recovered clock's
  test clock mux fixed beside its PHY pin. It ran in a fresh clone with an
  empty build folder (`make gds views finish DROUTE_THREADS=8
  CLOCK_DETOURS_ALLOWED=2`, 4 h 10 min beside run r43 and the landing
  checks). Global route: overflow 0, 2 core clock detours of 1,819 (1.7
  and 1.8 times, allowed by the setting), 0 of 21 SPI tree nets, and the
  four `rxN_clk` pins at 11.0 to 15.5 fF (slow corner, global-route
  estimate; r42's global routes gave 98 to 261 fF). Detailed route: 0
  violations. The ECO stage kept its third round, which leaves no setup,
  hold, capacitance or slew miss on a cell pin in either mode at either
  corner on the flow's extraction (func: setup +0.194 ns at the slow
  corner, hold +0.103 ns at the fast corner; shift: setup +0.295 ns, hold
  +0.103 ns). Its `make signoff` step (`SIGNOFF_ARGS=--record
  SIGNOFF_JOBS=8`) started once the layout was done and had not ended when
  this page was written: after 27 minutes, rebuilt 4 of 4 items, design 14 of 14, size 2 of 2,
  structure 7 of 7, bench 17 of 17 (12 runs), antenna 1 of 1, crossings 21
  of 21, placement 3 of 3, equiv 6 of 6, coverage 3 of 3, power 5 of 5 and
  grid 19 of 19 had passed, routing was open on its `top_layer` `tool:` row
  alone (75 pad nets, as in r42), and no group had failed. No verdict, and none of
  the groups that decide r42's failures (electrical, clocks, rtl), had
  come out, so r44 is not signed off and this page does not claim its
  result.

* **r43** (commit 96faa4b with r42's flow, `runs/r43_disable_wait_bound.rst`)
  stopped in the ECO stage: the timing ECO's antenna rounds left one net
  (`test_mode` into the `rx2_clk` mux's select) at a cumulative ratio of
  260 against 200. Commit ffaa107 changes those rounds; no run has used it
  yet.

The sign-off command has judged this RTL's function in part: `signoff run
signoff/gwadar.toml --only lock,design,bench,coverage,mutants` on commit
adeddbd passes all five groups (bench 17 of 17 items, 12 runs, 74 s
together; coverage 3 of 3; mutants 2 of 2 with the same three survivors),
and the crossings group passes 23 of 23 on r43's floorplan netlist.

### Last sign-off: run r42

The sign-off figures below come from run r42
(`runs/r42_link_mends_spi_region.rst`), the layout of commit dfdaca4,
whose RTL (commit 496a1f0) is one change older than the frozen RTL. It
ran in a fresh clone of that commit with an empty build folder, in two
steps:

    make gds views finish DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=2
    make signoff DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=2 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8

Between them the clone moved to commit c79091d, which adds only a run
record, and no stage ran again. Two core clock detours were allowed from
the start, as in r40's second part; r42 has two, both in the channel
between link buffers 0 and 1.

The command ended **SIGNOFF FAIL**: the electrical, clocks and rtl groups
fail, routing is open on its `tool:` row, and 24 groups had passed when
the DRC group and the project's checks after the command were stopped
with the machine (their result was not recorded). The SPI output
register's port skew in shift mode, which failed r40, passes. Three
groups fail:

* **electrical**, 13 of 19 items: the PHY's `rx1_clk` output pin drives
  343.7 fF at the slow corner (307.4 typical, 271 fast) against the PHY
  view's 200 fF, and `place22978/X` 306.3 fF against 300 fF at the slow
  corner. The pin drove link 1's test clock mux 1,889 um up the crowded
  channel between link buffers 0 and 1. Commit 2164904 fixes each mux
  beside its pin (run r44).
* **clocks**, 11 of 14 items: the functional `out_clk` port skew is
  0.763 ns at the slow corner and 0.577 ns at the typical corner against
  0.5 ns, at `u_core.port_data[39]` (clock at 3.402 ns, mean 2.638 ns, 2
  of 54 port registers over). The third item asked for the removal of the
  `signoff/pending` row of r40's shift port skew, which is removed.
* **rtl**, 5 of 6 items: the register comparison, described below.

| figure | run r42 | run r40 (previous RTL) |
|---|---|---|
| core clock detours on the global routes | 2 of 1,765 (1.7 and 1.9 times), allowed by `CLOCK_DETOURS_ALLOWED=2` | 2 of 1,765 (2.1 and 2.3 times), allowed |
| SPI tree detours on the global routes | 0 of 21 | 4 to 7 times on its upper nets, not checked |
| setup, worst (func, slow corner), the flow's final report | +0.148 ns (ECO round 2 on the flow's extraction) | +0.020 ns |
| hold, worst (fast corner), the flow's final report | +0.141 ns | +0.148 ns |
| slack group (sign-off's extraction, every mode and corner) | 39 of 39 items | 39 of 39 |
| port skew, shift mode, slow corner | within 1.5 ns (the item passes) | 1.695 ns at `spi_miso_c2p` |
| port skew, func `out_clk`, slow and typical | 0.763 and 0.577 ns at `port_data[39]` (at most 0.5 ns) | 0.240 and 0.167 ns |
| electrical | 13 of 19: `u_phy/rx1_clk` 343.7 fF (at most 200) | 19 of 19 |
| parasitics, LVS, gatesim, crossings | 3/3, 28/28, 24/24, 20/20 | 3/3, 28/28, 24/24, 19/19 |
| rtl | 5 of 6, 403 registers differ under the second read | 7 of 7 |
| bench, coverage, mutants | 17 of 17 items (12 runs), 3 of 3, 28 of 30 and 19 of 20 | the same |
| hand-off read-back (`make handoff HANDOFF_RUN=r42`) | 5 of 5 | 4 of 5 |

The `routing:top_layer` `tool:` row is a fault of the command for a die
with a pad ring: it counts the bond pads' TopMetal2 ports of 75 nets as
signal routing. `tests/signoff/signal_layers.py` stands in.

The coax inputs `cxp_in[0]` to `cxp_in[3]` pass the parasitics group since
run r39: the final stage gives each coax port's pin a second shape, a 2 um
square on its Metal2 route, and draws a Metal2 join across the edge where
the bond pad abuts the pad cell's strip, both inside metal of the same net
(`flow/coax_wires.tcl`). The extraction still gives the 2 um route the
resistance of a minimum-width wire (about 10.7 ohm against 1.14 ohm), and
`tests/signoff/coax_routes.py` gives the drawn figures.

The rtl check failed inside r42 (5 of 6 items). Its folder shows the
order: the first read of the RTL (`read_slang-written`) ran from the
check's start for an hour, beside the other groups, and the second,
optimised read followed and failed. Its `points.txt` lists 401 registers
that it could not pair, 124 that stand in one netlist only, 8 undecided
CRC bits and 2 that differ (`grouped_core` of link 0 and the reassembler's
`skip_armed_q`). The unpaired registers are named differently on the two
sides: synthesis names each flip-flop after its output net, so the
reassembler's `group_loss_q[0]` is `u_core.group_loss[0]` in the netlist,
and the command's help says that proofs are quicker when flip-flops keep
their names. The check passed inside r30, r31, r34, r36, r39 and r40 and
failed the same way inside r26, r28 and r37, each time beside other work on
the machine. Whether the two differing registers are a pairing fault or a
real difference was not examined.

Run r40 (commit 030db29, SIGNOFF FAIL on the shift port skew) is the last
full run of the RTL before 496a1f0, and run r39 (commit 71b5e24, SIGNOFF
OPEN with only the `top_layer` row open) the last of the RTL frozen at
commit 26c43d3. Release 1.0 (commit 6429c0c, run r20) is SIGNOFF FAIL and
is superseded by these runs for every figure.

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
it is off (`drop_while_off`). The twelve runs now take 74 s together in
the sign-off bench group (50 s before), over the 40 s that the command
advises for its gate-level and mutant runs.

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

Every figure in this table comes from run r40, the previous RTL and
floorplan, unless a row names another run. The table was not brought up to
run r42 in this session; r42's figures are those under *Status* and in its
run record.

| target | specification | result | source |
|---|---|---|---|
| setup, every clock, extracted, sign-off's corners | no negative slack | +0.0199 ns (func, slow, `u_core.u_spi_slave.bit_count_q[2]` from `spi_cs_n`); func typical +1.142, fast +1.265; shift slow +1.093, typical +3.405, fast +3.701 ns | slack group |
| hold, both modes, every corner | no negative slack | +0.148 ns (fast corner, both modes); func slow +0.357, typical +0.233 ns | slack group |
| recovery, shift mode | no negative slack | met; +1.093 ns at the slow corner is shift mode's worst setup-side slack | slack group |
| PHY data capture at the PHY pins, 1.0 ns min and 3.6 ns max after each recovered clock | no negative slack | setup slow 3.607 / 4.069 / 3.905 / 3.814 ns, fast 3.898 / 4.053 / 3.981 / 3.958 ns; hold slow +0.569 / +0.460 / +0.629 / +0.593 ns, fast +0.739 / +0.700 / +0.768 / +0.752 ns (channels 0 to 3) | `make phy-doc` on the command's parasitics |
| recovered-clock trees | reported | insertion slow 1.081-1.134, 1.205-1.252, 1.036-1.071, 1.087-1.114 ns (skew 53, 47, 35, 27 ps); fast 0.478-0.510, 0.512-0.542, 0.449-0.469, 0.473-0.494 ns (skew 32, 30, 20, 21 ps) | as above |
| core and SPI clock detours on the global routes | no net over 1.5 times its pins' spanning tree | met in run r45: 0 of 1,819 core clock nets (worst 6.03 times on a net within the 100 um excess) and 0 of 21 SPI tree nets, at the default `CLOCK_DETOURS_ALLOWED=0`, with both trees routed ahead of the signal nets; the same placement routed in the ordinary order had 2 (1.7 and 1.8 times, both in the channel between link buffers 0 and 1) | `flow/route_global.tcl` |
| clock slew at the typical corner | 150 ps | 60.4 ps at worst (`u_core.port_data[29]`) | clocks group |
| clock arrival at port registers | within each port's skew limit | **unmet in shift mode**: 1.695 ns against 1.5 ns at the slow corner (`spi_miso_c2p`), clocks group 12 of 13; func `spi_clk` 1.471 ns against 1.5 ns, `out_clk` 0.240 ns against 0.5 ns at the slow corner | clocks group |
| output-port window, data minus forwarded clock at the pins | -3.5 ns to +1.0 ns at every corner | slow -3.111 to -0.028 ns, typical -2.480 to -0.387 ns, fast -2.044 to -0.528 ns | `tests/signoff/port_window.sh` |
| capacitance, slew and fanout | within the kit's and the specification's limits | electrical group 19 of 19; the ECO stage's extraction reads 0 capacitance and 0 slew misses on cell pins in both modes | electrical group |
| detailed routing | no violation | 0 after the routing stage and after each ECO routing session | router, routing group |
| antennas | none over the rules | ECO antenna session leaves 0 nets; antenna group 1 of 1 | antenna group |
| routing opens | none | 0 of 78,551 signal nets open; routing group 5 of 6, `top_layer` its only miss (a `tool:` row) | routing group |
| global routing | no overflow | 0 after repair | `flow/route_global.tcl` |
| signal layers | Metal1 to Metal5 | 0 of 1,274,687 routed segments above Metal5 | `tests/signoff/signal_layers.py` |
| sustained output rate, workload run | at least 280 Msample/s | 290 Msample/s; bench group 17 of 17 items (12 runs) | bench group |
| gate-level simulation of the routed netlist | every bench run passes | 24 of 24 items | gatesim group |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%) and 19 of 20 in control (95%); mutants group 2 of 2 | mutants group |
| line and branch coverage | 90% | 99.1% of lines and 98.7% of branches | coverage group |
| scan shift and four-state reset of the routed netlist | pass | scan shift 5,076 of 5,076 bits through each chain, no mismatch or unknown; four-state reset passes | `tests/scan/run.sh`, `tests/xprop/run.sh` on `final.v` |
| power on the workload run | reported | 307.5 mW: macros 97.3 mW (the PHY's 96 mW from its Liberty view), pads 105.6, clock 47.2, registers 47.0, logic 10.4 mW | power group |
| static IR drop per core rail | 3% | VDD 14.1 mV (1.17%) and VSS 14.1 mV at worst; ir group 4 of 4 (static, pads' own current left out) | ir group |
| PHY supply loop drop at 80 mA | 12 mV, 6 mV a rail | 2.11 mV (VDDA 1.25 mV, VSSA 0.87 mV) | `tests/signoff/vdda_loop.py` |
| PHY keep-out | no core cell, strap, fill or foreign route | 0 foreign cells, shapes or nets | `tests/signoff/phy_keepout.py` (`make phy-doc`) |
| pad map and bond list | every pad bonded, no crossing wire | 91 wires to leads, 4 down-bonds, 9 unused leads, largest angle 41.09 degrees, 0 crossings | `tests/signoff/bond_wires.py` |
| power grid | every supply pin joined | 19 of 19 items, with `IOVDD_PHY` and `IOVSS_PHY` apart from `IOVDD` and `IOVSS` | grid group |
| LVS | clean | 28 of 28 items | lvs group |
| the final netlist against the RTL | proved equal, register by register | 7 of 7 items in the full run; 16 of 33,562 compare points rest on 20,000 random cycles (the unpacker lanes' `group_sample_q` bits), compared with `scan_en` and `test_mode` low. r26, r28 and r37 failed it inside the full run (494 registers, see *Status*) | rtl group |
| DRC | clean | 3 of 3 items, 0 markers counted; the deck's 1,384 recommended Pad.fR markers where a bond pad meets its I/O cell lie inside the kit's cells and are not counted | drc group |
| parasitics | every loaded net extracted | parasitics group 3 of 3: 0 of 78,480 loaded nets with no or partial parasitics at each corner, the four coax nets included; `tests/signoff/coax_routes.py` gives 1.143 ohm and 2.79 fF for each coax route at its drawn width (22.2 um of 2 um Metal2), where the extraction takes Metal2's minimum width | parasitics group |
| hand-off views with read-back checks | all pass | **4 of 5**: the timing check fails at the slow corner, where `spi_cs_n`'s hold slack through the model is 0.528 ns above the flat 1.642 ns (at most 0.5 ns); typical and fast within 0.362 ns over 68 ports | `make handoff` checks |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF FAIL**: 29 groups pass, lock and parasitics included; clocks fails on the shift-mode port skew (now a `signoff/pending` row); routing open on its `top_layer` `tool:` row alone; frozen, levels and record not applicable; project checks pass. `runs/signoff.csv` is r40's record | `make signoff` |

## What is open

Every open item of the sign-off command stands in `signoff/pending` with
its figure and cause. The project's own checks stand here and in the run
records.

* **`make signoff` at the default settings is not shown to reach a
  verdict** (run r45). The global route stage now passes at the default.
  The ECO stage's antenna rounds now run in sessions of their own, which
  were checked on one round and not in a full stage, so the ECO stage,
  the final stage, the GDS and the sign-off command have not run at the
  default settings.
* **The ECO's first antenna session** (`flow/eco_antenna.tcl`) still runs
  its later rounds inside one session, the pattern that left r45's net
  unchanged. In r45 that session met no antenna net, so those rounds did
  not run.
* **Capacitance at the PHY's `rx1_clk` pin** (electrical group, run r42):
  343.7 fF against the PHY view's 200 fF at the slow corner, and 306.3 fF
  against 300 fF at `place22978/X`. Commit 2164904 fixes each recovered
  clock's test clock mux 45 to 68 um from its PHY pin, beyond the
  keep-out. On r44's global routes the four pins drive 11.0 to 15.5 fF at
  the slow corner (global-route estimate); r44 has not been through the
  sign-off command. The mux now drives the wire up the link channel, which
  made the recovered-clock trees up to 0.48 ns longer (rx1) on a trial's
  global routes, with capture hold still positive there.
* **The functional `out_clk` port skew** (clocks group, run r42): 0.763 ns
  against 0.5 ns at `port_data[39]`. On r42's global routes the late
  registers hang below tree-builder nets that run through the closed
  channels between the banks (`clknet_2_2_1` at 3.2 times and `clknet_4_8_1`
  at 2.2 times their spanning trees) and a leaf repeater whose net goes
  round bank 3 at 2.6 times, while the port balance in `flow/cts.tcl` works
  on placement estimates and even put two delay buffers ahead of that
  leaf. A trial that routed the leaf repeaters round the banks made the
  spread worse (0.939 ns) and is not in the flow. A designed top for the
  `out_clk` tree, or a balance on global-route estimates, is the next step;
  neither is written. On r44's global routes the port registers' clocks
  spread from 2.391 to 2.984 ns (mean 2.583) at the slow corner.
* **The top-layer check**, the command's fault described under *Status*,
  with `tests/signoff/signal_layers.py` standing in.
* **Coax route resistance.** The command's extraction gives the 2 um coax
  routes the resistance of a minimum-width wire (about 10.7 ohm against
  1.14 ohm from the technology LEF, run r37), and models the join across
  the bond pad's edge at 2.42 ohm where the metal is 70 um wide. No timing
  path uses these nets. The coax ports carry a second pin shape on their
  routes, which the hand-off abstract lists too.
* **The rtl check's second read.** It failed inside r26, r28 and r37 on
  494 registers (in r37 through a second, optimised read of the RTL) and
  passed inside every other full run. r37 shared the machine with another
  run; the sign-off steps of r39 and r40 ran alone. What starts the second
  read is not shown.
* **Core clock detours.** Met in run r45, at the default of none
  allowed. The global route stage routes the core and SPI clock trees
  ahead of the signal nets, by a non-default rule of the layers' own width
  and spacing that it takes off again before it writes its database. Runs
  r40 to r44 had two detours in the channel between link buffers 0 and 1,
  where the signal nets fill Metal4, and ran with `CLOCK_DETOURS_ALLOWED=2`.
  The precedence was judged on one placement (r45's): whether it holds for
  others is known only from later runs.
* **ECO antenna rounds.** Runs r43 and r44 each left one net after an
  antenna round of the timing ECO at a cumulative ratio of 224 to 260
  against 200. In r43 three rounds, each adding one diode to the old wires,
  left it and the stage stopped; in r44 the second round mended it. Commit
  ffaa107 routes such a net afresh from a new global route in each later
  round, widens the decap clearance and allows five rounds. No run has
  used it yet.
* **Bench time.** The twelve runs take 74 s together in the sign-off bench
  group, over the 40 s that the command advises, which slows its
  gate-level and mutant runs.
* **Mutants.** Three drawn mutants survive and cannot be seen at the pins
  (the specification's section "Verification" says why).
* **Setup and hold margin.** r40 meets setup by 20 ps, on a path from
  `spi_cs_n` into the SPI target whose clock arrives late through the
  detoured SPI tree, and hold by 148 ps (r39: 67 ps and 69 ps). The ECO stage's limit repair works on
  placement estimates for the nets it changes, so each full round can
  leave new pins over a limit; the limit mend handles the last ones.
  Keeping setup repair from removing buffers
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

* **r45** is `make signoff` at the default settings: it passes global
  route with no clock detour and was stopped three times in the ECO stage
  on one antenna net; see *Status* and `runs/r45_clock_first_routes.rst`.
* **r44** is the layout of commit 2164904 (RTL 96faa4b, the muxes beside
  the PHY pins); see *Status* and `runs/r44_restart_drop_mux_pins.rst`.
* **r43** laid out commit 96faa4b with r42's flow and stopped in the ECO
  stage on one antenna net.
* **r42** is the last layout through the sign-off command (commit dfdaca4, RTL 496a1f0): a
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
design review table are in `doc/`. The integration notes give r42's
verdict, open items and hand-off read-back (`make handoff HANDOFF_RUN=r42`
on r42), with their other figures from runs r36, r39 and r40. The PHY
interface document is still generated from r40 (`make phy-doc
PHY_RUN=r40`), because `make phy-doc` reads the sign-off report, which r42
had not written when this page was written.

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

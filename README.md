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
of run r39, reduced to 1200 pixels): the PHY in the south-west corner with
its own pad segment, the four link buffers beside it, the eight frame banks
in two columns in the north-east with 200 um channels, and the standard
cells and wires between them.

## Status

**Not signed off: SIGNOFF OPEN.** The figures on this page come from run
r39 (`runs/r39_clean_run.rst`), one `make signoff` of commit 71b5e24 from a
clean checkout with an empty build folder, unless a row names another run:

    make signoff DROUTE_THREADS=12 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8

The command ended **SIGNOFF OPEN**: 30 groups pass, lock and parasitics
included, and routing is open on its `top_layer` `tool:` row alone (frozen,
levels and record are not applicable). The project's checks after the
command all pass, and `make signoff` exited 0 after 3 hours 37 minutes.

| figure | run r39 | run r36 |
|---|---|---|
| core clock detours on the global routes | 0 of 1,748, no allowance | the same |
| setup, worst (func, slow corner) | +0.0667 ns (`u_core.fifo_write_beat[2]`) | +0.0667 ns |
| setup, func typical and fast; shift slow, typical, fast | +1.448, +1.439; +0.512, +3.509, +3.762 ns | the same |
| hold, worst (fast corner, both modes) | +0.0693 ns (`u_core.gen_bank[5].u_bank.men`) | +0.0693 ns |
| hold, slow and typical corners | +0.265 and +0.146 ns | the same |
| electrical (slew, capacitance, fanout) | 19 of 19 | 19 of 19 |
| clocks, LVS, rtl, gatesim, grid, IR | 13/13, 28/28, 7/7, 22/22, 19/19, 4/4 | the same |
| parasitics | 3 of 3: 0 of 77,382 loaded nets with no or partial parasitics | 4 coax nets partial (a `tool:` row) |
| DRC (no waiver) | 3 of 3 | 3 of 3 |
| PHY data capture at the PHY pins, channels 0 to 3 | setup slow 3.948 / 3.942 / 3.915 / 3.896 ns, fast 4.045 / 4.007 / 3.982 / 3.995 ns; hold slow +0.478 / +0.475 / +0.622 / +0.600 ns, fast +0.674 / +0.706 / +0.772 / +0.747 ns | the same |
| recovered-clock skew, slow and fast | 113, 60, 42, 45 ps; 79, 48, 24, 29 ps | the same |
| output-port window, data minus clock | slow -3.250 to -0.486, typical -2.614 to -0.645, fast -2.155 to -0.670 ns (window -3.5 to +1.0 ns) | the same |
| IR drop, worst core rail | 14.5 mV (VDD) | 14.5 mV |
| power on the workload run | 306.4 mW | 306.4 mW |
| project checks after the command | 0 of 7 failed; scan shift 4,971 bits through each chain, 0 mismatches; four-state reset passes | the same |

r39 repeats r36's databases up to the ECO stage's result, MD5 for MD5, so
r36's timing figures return. The two runs differ only in the final stage,
which now brings every pin of the four coax nets into the extracted
network (see below).

The one open item of the command is the `routing:top_layer` `tool:` row,
a fault of the command for a die with a pad ring: it counts the bond
pads' TopMetal2 ports of 75 nets as signal routing.
`tests/signoff/signal_layers.py` stands in (0 nets above Metal5 in
1,253,261 routed segments). That is the closure target short of SIGNOFF
PASS: the one open row is that `tool:` row, and its stand-in passes.

The coax inputs `cxp_in[0]` to `cxp_in[3]` had been open in the
parasitics group since run r20, as a `tool:` row. The command's
extraction puts a pin into a net's network only where a wire point lies on
it, and each coax port's pin lay wholly on the bond pad's pin and the pad
cell's strip, with no wire touching either. The final stage now gives
each port's pin a second shape, a 2 um square on its Metal2 route, and
draws a Metal2 join across the edge where the bond pad abuts the pad
cell's strip, both inside metal of the same net (`flow/coax_wires.tcl`,
runs r37 and r39). The row is dropped. The extraction still gives the
2 um route the resistance of a minimum-width wire (about 10.7 ohm against
1.14 ohm), and `tests/signoff/coax_routes.py` gives the drawn figures.

The rtl check passed inside the full runs of r30, r31, r34, r36 and r39
(7 of 7 items). It failed inside those of r26, r28 and r37 on 494
registers. In r37 the check made a second, optimised read of the RTL after
a first read of 51 minutes beside another run's stages, and the 494
registers failed under that read; the check folders of r26 and r28 are not
kept. In r36 and r39, run alone, the first read took 41 and 46 minutes and
no second read was made. What starts the second read is not shown.

The RTL is frozen at commit 030db29, which mends a link stop without
recovered-clock edges and a group start in mid-traffic (findings L1, L2 and
D1 of the design review). Run r39 and every figure above are of the previous RTL,
frozen at commit 26c43d3; run r40 is the clean `make signoff` of the new RTL.
Release 1.0 (commit 6429c0c, run r20) is SIGNOFF FAIL and is superseded by
these runs for every figure.

## Since run r31

The main line differs from commit c0b70ab (run r31) in seven flow changes,
all of them in r39's figures:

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

Run r39 is the clean run of all seven; r36 was the clean run of the first
six.

## Targets and results

Every figure in this table comes from run r39, unless a row names another
run.

| target | specification | result | source |
|---|---|---|---|
| setup, every clock, extracted, sign-off's corners | no negative slack | +0.0667 ns (func, slow, `u_core.fifo_write_beat[2]`); func typical +1.448, fast +1.439; shift slow +0.512, typical +3.509, fast +3.762 ns | slack group |
| hold, both modes, every corner | no negative slack | +0.0693 ns (fast corner, both modes, `u_core.gen_bank[5].u_bank.men`); func slow +0.265, typical +0.146 ns | slack group |
| recovery, shift mode | no negative slack | met; +0.512 ns at the slow corner is shift mode's worst setup-side slack | slack group |
| PHY data capture at the PHY pins, 1.0 ns min and 3.6 ns max after each recovered clock | no negative slack | setup slow 3.948 / 3.942 / 3.915 / 3.896 ns, fast 4.045 / 4.007 / 3.982 / 3.995 ns; hold slow +0.478 / +0.475 / +0.622 / +0.600 ns, fast +0.674 / +0.706 / +0.772 / +0.747 ns (channels 0 to 3) | `make phy-doc` on the command's parasitics |
| recovered-clock trees | reported | insertion slow 1.129-1.242, 1.226-1.286, 1.034-1.076, 1.059-1.104 ns (skew 113, 60, 42, 45 ps); fast 0.505-0.585, 0.521-0.569, 0.445-0.469, 0.462-0.490 ns (skew 79, 48, 24, 29 ps) | as above |
| core clock detours on the global routes | no net over 1.5 times its pins' spanning tree | 0 of 1,748 nets, with no allowance (`CLOCK_DETOURS_ALLOWED=0`) | `flow/route_global.tcl` |
| clock slew at the typical corner | 150 ps | 127.4 ps at worst (`u_core.u_spi_slave.shift_q[8]`); clocks group 13 of 13 | clocks group |
| clock arrival at port registers | within each port's skew limit | every port skew within its limit; `out_clk` 0.271 ns against 0.5 ns at the slow corner | clocks group |
| output-port window, data minus forwarded clock at the pins | -3.5 ns to +1.0 ns at every corner | slow -3.250 to -0.486 ns, typical -2.614 to -0.645 ns, fast -2.155 to -0.670 ns | `tests/signoff/port_window.sh` |
| capacitance, slew and fanout | within the kit's and the specification's limits | electrical group 19 of 19; the ECO stage's extraction reads 0 capacitance and 0 slew misses on cell pins in both modes | electrical group |
| detailed routing | no violation | 0 after the routing stage and after each ECO routing session | router, routing group |
| antennas | none over the rules | ECO antenna session leaves 0 nets; antenna group 1 of 1 | antenna group |
| routing opens | none | 0 of 77,453 signal nets open; routing group 5 of 6, `top_layer` its only miss (a `tool:` row) | routing group |
| global routing | no overflow | 0 after repair | `flow/route_global.tcl` |
| signal layers | Metal1 to Metal5 | 0 of 1,253,261 routed segments above Metal5 | `tests/signoff/signal_layers.py` |
| sustained output rate, workload run | at least 280 Msample/s | 290 Msample/s; bench group 16 of 16 | bench group |
| gate-level simulation of the routed netlist | every bench run passes | 22 of 22 items | gatesim group |
| mutants caught | 26 of 30, 14 of 20 in control | 93.3% of all and 95% in control; mutants group 2 of 2 | mutants group |
| line and branch coverage | 90% | 99.1% of lines and 98.7% of branches | coverage group |
| scan shift and four-state reset of the routed netlist | pass | scan shift 4,971 of 4,971 bits through each chain, no mismatch or unknown; four-state reset passes | `tests/scan/run.sh`, `tests/xprop/run.sh` on `final.v` |
| power on the workload run | reported | 306.4 mW: macros 97.3 mW (the PHY's 96 mW from its Liberty view), pads 105.6, clock 47.2, registers 46.1, logic 10.2 mW | power group |
| static IR drop per core rail | 3% | VDD 14.5 mV (1.21%) and VSS 14.3 mV at worst; ir group 4 of 4 (static, pads' own current left out) | ir group |
| PHY supply loop drop at 80 mA | 12 mV, 6 mV a rail | 2.11 mV (VDDA 1.25 mV, VSSA 0.87 mV) | `tests/signoff/vdda_loop.py` |
| PHY keep-out | no core cell, strap, fill or foreign route | 0 foreign cells, shapes or nets | `tests/signoff/phy_keepout.py` (`make phy-doc`) |
| pad map and bond list | every pad bonded, no crossing wire | 91 wires to leads, 4 down-bonds, 9 unused leads, largest angle 41.09 degrees, 0 crossings | `tests/signoff/bond_wires.py` |
| power grid | every supply pin joined | 19 of 19 items, with `IOVDD_PHY` and `IOVSS_PHY` apart from `IOVDD` and `IOVSS` | grid group |
| LVS | clean | 28 of 28 items | lvs group |
| the final netlist against the RTL | proved equal, register by register | 7 of 7 items in the full run; 16 of 32,932 compare points rest on 20,000 random cycles (the unpacker lanes' `group_sample_q` bits), compared with `scan_en` and `test_mode` low. r26, r28 and r37 failed it inside the full run (494 registers, see *Status*) | rtl group |
| DRC | clean | 3 of 3 items, 0 markers counted; the deck's 1,384 recommended Pad.fR markers where a bond pad meets its I/O cell lie inside the kit's cells and are not counted | drc group |
| parasitics | every loaded net extracted | parasitics group 3 of 3: 0 of 77,382 loaded nets with no or partial parasitics at each corner, the four coax nets included; `tests/signoff/coax_routes.py` gives 1.143 ohm and 2.79 fF for each coax route at its drawn width (22.2 um of 2 um Metal2), where the extraction takes Metal2's minimum width | parasitics group |
| hand-off views with read-back checks | all pass | 5 of 5; the Liberty models within 0.384 ns of flat timing over 68 ports at each corner | `make handoff` checks |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF OPEN**: 30 groups pass, lock and parasitics included; routing open on its `top_layer` `tool:` row alone; frozen, levels and record not applicable; project checks pass. `runs/signoff.csv` is r39's record | `make signoff` |

## What is open

Every open item of the sign-off command stands in `signoff/pending` with
its figure and cause. The clock detours are a project check and stand
here and in the run records.

* **The top-layer check**, the command's fault described under *Status*,
  with `tests/signoff/signal_layers.py` standing in. It keeps the chip at
  SIGNOFF OPEN.
* **Coax route resistance.** The command's extraction gives the 2 um coax
  routes the resistance of a minimum-width wire (about 10.7 ohm against
  1.14 ohm from the technology LEF, run r37), and models the join across
  the bond pad's edge at 2.42 ohm where the metal is 70 um wide. No timing
  path uses these nets. The coax ports carry a second pin shape on their
  routes, which the hand-off abstract lists too.
* **The rtl check's second read.** It failed inside r26, r28 and r37 on
  494 registers (in r37 through a second, optimised read of the RTL) and
  passed inside every other full run. r37 shared the machine with another run; r39's sign-off
  ran alone. What starts the second read is not shown.
* **Link channel.** r39's global routes hold no core clock detour, but
  the clock nets share one global route with the signal nets, so their
  detours move with each placement's congestion. The channel between link
  buffers 0 and 1 is as crowded as before (Metal4 full from y 770 to
  1526 um on r31's routes), and a probe of r31's floorplan at 4 threads
  had one detour there (run r32d). The wider central channel that the
  plan names as the next step is not taken.
* **Setup and hold margin.** r39 meets setup by 67 ps and hold by 69 ps
  (r31: 5.6 ps and 140 ps). The ECO stage's limit repair works on
  placement estimates for the nets it changes, so each full round can
  leave new pins over a limit; the limit mend handles the last ones.
  Keeping setup repair from removing buffers
  (`repair_timing -skip_buffer_removal`) was tried on one functional
  session of r30's database and not routed, and is not in the flow.
* **Recovered clock rx0.** Its tree's skew is 113 ps at the slow corner,
  against 42 to 60 ps on the other channels. The upper buffers of the
  tree stand near the middle of the tall link 0 region and the leaves at
  its south end get about 300 um of extra wire (run r36's record). No limit
  applies, the capture slack holds, and the tree is not changed.
* **Routing stage antenna repair.** Its repair stopped on DPL-0036 in r22
  when the decaps left no site for its diodes; in later runs it repaired
  to a few nets and did not stop. Clearing decaps ahead of the routing
  stage's repair, as the ECO stage does, is not done.
* **ECO reuse settings.** `ECO_REUSE_ANTENNA` and `ECO_REUSE_ROUNDS` take
  databases of an earlier try by their names, not by a check of their
  inputs' content. They are for restarting one run and are off by default;
  runs r31, r36 and r39 do not use them, and runs r33 (third try) and r34 do.
* **Global route database bytes.** r36's `7_groute.odb` differs in its
  bytes from r33's while every guide and the detour report are the same,
  as r31's did from r29's, and the GDS's fill cells list their shapes in
  another order. Neither changed a later stage.
* **Design weaknesses** listed in the specification and the design review
  are unchanged.

## Run history

The runs are recorded in `runs/`, with a table in `runs/runs.rst`.

* **r39** is the clean `make signoff` of this page.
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
design review table are in `doc/`. The PHY interface document is
generated from r39 (`make phy-doc PHY_RUN=r39`), and the integration notes
and the hand-off read-back give r39's figures (`make handoff
HANDOFF_RUN=r39` on r39).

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
| `make groute` | SRAM pin diodes, global routing with repair on its estimate; the core clock's detour check, which stops the flow above `CLOCK_DETOURS_ALLOWED` (default 0), and a report of the SPI and output clocks' detours |
| `make droute` | decap cells, detailed routing, antenna repair on the detailed routes |
| `make eco` | the ECO stage on the routed database: the routing stage's unrouted diodes removed from the nets that still break an antenna rule, decaps cleared round those nets' gates, antenna repair and detailed routing again; then the timing and electrical repair on the extracted routes in `ECO_TIMING_ROUNDS` rounds (default 2), a net over its capacitance limit whose route is longer than `ECO_SPLIT_UM` gets buffers on that route; where setup repair leaves a miss, buffer runs along detours on the worst paths taken out and the limits and setup repaired again (`ECO_DETOUR_*`); each round's changed nets routed with a full global route, and the session stops on any signal net left without wires; the result extracted and timed one mode and corner a session, one more round (`ECO_EXTRA_ROUNDS`, default 1) while a miss is left, and the timed round with the best worst slack kept (`ECO_TIMING=0` stops after the antenna repair) |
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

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
of run r34, reduced to 1200 pixels): the PHY in the south-west corner with
its own pad segment, the four link buffers beside it, the eight frame banks
in two columns in the north-east with 200 um channels, and the standard
cells and wires between them.

## Status

**Not signed off: SIGNOFF OPEN.** The newest figures come from run r34
(`runs/r34_limit_mend.rst`) at commit 000f5cc. Its stages up to detailed
routing are run r33's clean build of commit c48fba9 (200 um bank
channels, the default 4 threads, no detour allowance), and its ECO stage
took r33's three timing rounds by name and added the new limit mend:

    make signoff DROUTE_THREADS=12 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 ECO_REUSE_ANTENNA=1 ECO_REUSE_ROUNDS=3

So r34 is not one clean `make signoff`; a clean run of the main line has
not been made. The command ended **SIGNOFF OPEN**: 29 groups pass, lock
included, and routing and parasitics are open on their `tool:` rows alone
(frozen, levels and record are not applicable). The project's checks after
the command all pass, and `make signoff` exited 0 after 88 minutes (from
filler through GDS, the command and the checks).

| figure | run r34 | run r31 |
|---|---|---|
| core clock detours on the global routes | 0 of 1,748, no allowance | 5 of 1,798, allowance of 6 |
| setup, worst (func, slow corner) | +0.0667 ns (`u_core.fifo_write_beat[2]`) | +0.0056 ns |
| setup, func typical and fast; shift slow, typical, fast | +1.448, +1.439; +0.512, +3.509, +3.762 ns | +1.342, +1.318; +0.384, +3.475, +3.769 ns |
| hold, worst (fast corner, both modes) | +0.0693 ns (`u_core.gen_bank[5].u_bank.men`) | +0.140 ns |
| hold, slow and typical corners | +0.265 and +0.146 ns | +0.221 and +0.215 ns |
| electrical (slew, capacitance, fanout) | 19 of 19 | 19 of 19 |
| clocks, LVS, rtl, gatesim, grid, IR | 13/13, 28/28, 7/7, 22/22, 19/19, 4/4 | the same |
| DRC (no waiver) | 3 of 3 | 3 of 3 |
| PHY data capture at the PHY pins, channels 0 to 3 | setup slow 3.948 / 3.942 / 3.915 / 3.896 ns, fast 4.045 / 4.007 / 3.982 / 3.995 ns; hold slow +0.478 / +0.475 / +0.622 / +0.600 ns, fast +0.674 / +0.706 / +0.772 / +0.747 ns | r30: see the table below |
| recovered-clock skew, slow and fast | 113, 60, 42, 45 ps; 79, 48, 24, 29 ps | 55, 30, 62, 46 ps; 35, 19, 35, 26 ps |
| output-port window, data minus clock | slow -3.250 to -0.486, typical -2.614 to -0.645, fast -2.155 to -0.670 ns (window -3.5 to +1.0 ns) | slow -3.326 to -0.409 ns |
| IR drop, worst core rail | 14.5 mV (VDD) | 14.5 mV |
| power on the workload run | 306.4 mW | 308.0 mW |
| project checks after the command | 0 of 7 failed; scan shift 4,971 bits through each chain, 0 mismatches; four-state reset passes | 0 of 7 failed |

The open items of the command are two `tool:` rows, as in r31:

* `routing:top_layer`, a fault of the command for a die with a pad ring:
  it counts the bond pads' TopMetal2 ports of 75 nets as signal routing.
  `tests/signoff/signal_layers.py` stands in (0 nets above Metal5 in 1,253,253 routed segments).
* `parasitics` on the four coax inputs `cxp_in[0]` to `cxp_in[3]`, a
  fault of the command: its extraction reads only regular wiring, and the
  flow draws the coax routes from the analog pads to the PHY as special
  wires inside the PHY's keep-out. Given regular wiring, the same
  extraction stops on these nets (ODB-0420). `tests/signoff/coax_routes.py`
  stands in with 1.143 ohm and 2.79 fF for each route. The closure target
  allows only the `top_layer` row open, so this row keeps the chip short
  of it.

The rtl check passed inside the full runs of r30, r31 and r34 (7 of 7
items). It had failed inside those of r26 and r28 on 494 registers while
passing alone on the same databases, and that cause is not shown.

The RTL is frozen at commit 26c43d3. Release 1.0 (commit 6429c0c, run
r20) is SIGNOFF FAIL and is superseded by these runs for every figure.

## Since run r31

The main line differs from commit c0b70ab in five flow changes, none of
them in r31's figures:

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
  more session mends those pins alone (commit 000f5cc).

Run r33 (`runs/r33_clean_run.rst`) is the clean run of the first three
changes, at the default 4 threads with no detour allowance. Its global
routes hold no core clock detour, and its first try stopped in the ECO
stage on ODB-0372 (fixed by commit b28229e). Its second try met setup
(+0.028 ns) and hold (+0.102 ns) on the ECO stage's extraction and failed
the command's electrical group on three pins up to 24 fF over the 300 fF
limit. Its third try ran a further round, which cleared those pins and
left two others on nets that it had changed.

The ECO stage now ends, where timing is met and pins over a limit are
left, with a session that mends those pins alone (`ECO_LIMIT_MEND`,
commit 000f5cc). Run r34 (`runs/r34_limit_mend.rst`) ran it on r33's
three ECO rounds, taken by name: setup +0.067 ns, hold +0.069 ns and no
pin over a limit on the ECO stage's extraction, and its sign-off run is
the one under *Status*.

## Targets and results

This table holds run r31's figures, unless a row names run r30; the
figures that r34's sign-off run gives are in the table under *Status*, and
the rows below were not all read again on r34's database. Run r30's final
database and netlist are byte for byte run r31's (same MD5), so figures
measured on r30 hold for r31; the PHY rows of this table and the
integration notes come from r30.

| target | specification | result | source |
|---|---|---|---|
| setup, every clock, extracted, sign-off's corners | no negative slack | +0.0056 ns (func, slow, `u_core.u_bank_xbar.return_data_q[0][25]`); func typical +1.342, fast +1.318; shift slow +0.384, typical +3.475, fast +3.769 ns. r28 missed by 0.0085 ns, r26 by 1.431 ns | slack group |
| hold, both modes, every corner | no negative slack | +0.140 ns (fast corner, both modes); func slow +0.221, shift slow +0.337 ns | slack group |
| recovery, shift mode | no negative slack | met; +0.384 ns at the slow corner is shift mode's worst setup-side slack | slack group |
| PHY data capture at the PHY pins, 1.0 ns min and 3.6 ns max after each recovered clock | no negative slack | r30: setup slow 3.889 / 4.048 / 3.919 / 3.786 ns, fast 4.012 / 4.043 / 3.991 / 3.954 ns; hold slow +0.537 / +0.471 / +0.621 / +0.634 ns, fast +0.707 / +0.706 / +0.764 / +0.762 ns (channels 0 to 3) | `make phy-doc` on the command's parasitics |
| recovered-clock trees | reported | r30: insertion slow 1.143-1.198, 1.217-1.246, 1.025-1.087, 1.038-1.084 ns (skew 55, 30, 62, 46 ps); fast 0.509-0.544, 0.519-0.538, 0.440-0.476, 0.460-0.486 ns (skew 35, 19, 35, 26 ps) | as above |
| core clock detours on the global routes | no net over 1.5 times its pins' spanning tree | 5 of 1,798 nets (the leaves of tap 5, 1.7 and 1.9 times; trunk 18, 1.8; tap 15, 1.6; trunk 26, 1.5), let through by `CLOCK_DETOURS_ALLOWED=6`; unchanged since r26 | `flow/route_global.tcl` |
| clock slew at the typical corner | 150 ps | 69.2 ps at worst; clocks group 13 of 13 | clocks group |
| clock arrival at port registers | within each port's skew limit | every port skew within its limit (clocks group) | clocks group |
| output-port window, data minus forwarded clock at the pins | -3.5 ns to +1.0 ns at every corner | r30: slow -3.326 to -0.409 ns, typical -2.645 to -0.516 ns, fast -2.161 to -0.531 ns | `tests/signoff/port_window.sh` |
| capacitance, slew and fanout | within the kit's and the specification's limits | electrical group 19 of 19; the ECO stage's extraction reads 0 capacitance and 0 slew misses on cell pins | electrical group |
| detailed routing | no violation | 0 after the routing stage and after each ECO routing session | router, routing group |
| antennas | none over the rules | ECO antenna session leaves 0 nets; antenna group 1 of 1 | antenna group |
| routing opens | none | routing group 5 of 6, `top_layer` its only miss (a `tool:` row) | routing group |
| global routing | no overflow | 0 after repair | `flow/route_global.tcl` |
| signal layers | Metal1 to Metal5 | 0 of 1,268,964 routed segments above Metal5 | `tests/signoff/signal_layers.py` |
| sustained output rate, workload run | at least 280 Msample/s | 290 Msample/s; bench group 16 of 16 | bench group |
| gate-level simulation of the routed netlist | every bench run passes | 22 of 22 items | gatesim group |
| mutants caught | 26 of 30, 14 of 20 in control | 93.3% of all and 95% in control; mutants group 2 of 2 | mutants group |
| line and branch coverage | 90% | 99.1% of lines and 98.7% of branches | coverage group |
| scan shift and four-state reset of the routed netlist | pass | scan shift 4,971 of 4,971 bits through each chain, no mismatch or unknown; four-state reset passes | `tests/scan/run.sh`, `tests/xprop/run.sh` on `final.v` |
| power on the workload run | reported | 308.0 mW: macros 97.3 mW (the PHY's 96 mW from its Liberty view), pads 105.7, clock 48.5, registers 46.1, logic 10.5 mW | power group |
| static IR drop per core rail | 3% | VDD and VSS 14.5 mV at worst (1.21%); ir group 4 of 4 (static, pads' own current left out) | ir group |
| PHY supply loop drop at 80 mA | 12 mV, 6 mV a rail | r30: 2.11 mV (VDDA 1.25 mV, VSSA 0.87 mV) | `tests/signoff/vdda_loop.py` |
| PHY keep-out | no core cell, strap, fill or foreign route | r30: 0 foreign cells, shapes or nets | `tests/signoff/phy_keepout.py` |
| pad map and bond list | every pad bonded, no crossing wire | 91 wires to leads, 4 down-bonds, 9 unused leads, largest angle 41.09 degrees, 0 crossings; r30's DEF gives the list row for row | `tests/signoff/bond_wires.py` |
| power grid | every supply pin joined | 19 of 19 items, with `IOVDD_PHY` and `IOVSS_PHY` apart from `IOVDD` and `IOVSS` | grid group |
| LVS | clean | 28 of 28 items | lvs group |
| the final netlist against the RTL | proved equal, register by register | 7 of 7 items in the full run; 16 of 32,932 compare points rest on 20,000 random cycles (the unpacker lanes' `group_sample_q` bits). r26 and r28 failed it inside the full run (494 registers) | rtl group |
| DRC | clean | 3 of 3 items, 0 markers counted; the deck's 1,384 recommended Pad.fR markers where a bond pad meets its I/O cell lie inside the kit's cells and are not counted | drc group |
| coax route parasitics | extracted | the command's extraction cannot read them (a `tool:` row); `tests/signoff/coax_routes.py` gives 1.143 ohm and 2.79 fF for each route (22.2 um of 2 um Metal2) | parasitics group |
| hand-off views with read-back checks | all pass | r30: 5 of 5, Liberty models within 0.449 ns of flat timing over 68 ports | `make handoff` checks |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF OPEN**: 28 groups pass; routing (`top_layer`) and parasitics (coax inputs) open on `tool:` rows; lock, frozen, levels and record not applicable; project checks pass. `runs/signoff.csv` is r31's record. r30: OPEN, 29 groups with lock. r28 and r26: FAIL | `make signoff` |

## What is open

Every open item of the sign-off command stands in `signoff/pending` with
its figure and cause. The clock detours are a project check and stand
here and in the run records.

* **Coax parasitics and the top-layer check**, the command's faults
  described under *Status*. Each has its own check standing in.
* **Core clock detours.** The clock nets are routed with the signal nets
  in one global route, so their detours move with each placement's
  congestion. The 200 um bank channels relieve the bank channels, but the
  channel between link buffers 0 and 1 is as crowded as before (Metal4
  full from y 770 to 1526 um on r31's routes), and a probe of r31's
  floorplan at 4 threads had one detour there (run r32d). The wider
  central channel that the plan names as the next step is not taken.
* **No clean run of the main line.** r34's ECO rounds were taken from
  r33 by name, and the limit mend has not run inside a clean
  `make signoff` (about 4 hours at these settings).
* **Setup and hold margin.** r34 meets setup by 67 ps and hold by 69 ps
  (r31: 5.6 ps and 140 ps). The ECO stage's limit repair works on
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
  run r31 does not use them, and runs r33 (third try) and r34 do.
* **Global route database bytes.** r31's `7_groute.odb` differs in its
  bytes from r29's while every guide, wire length and instance is the same,
  and the GDS's fill cells list their shapes in another order. Both are
  recorded in r31's record; neither changed a later stage.
* **Design weaknesses** listed in the specification and the design review
  are unchanged.

## Run history

The runs are recorded in `runs/`, with a table in `runs/runs.rst`.

* **r34** ran the ECO stage's limit mend on r33's rounds; **r33** is the
  clean run of the 200 um bank channels. See *Since run r31*.
* **r32** judged the bank channels, the link channel, the clock layers and
  the test muxes' feed rule at global route (four probes at 4 threads).
* **r31** is the clean `make signoff` of this page.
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
generated from r34 (`make phy-doc PHY_RUN=r34`). The integration notes
and the hand-off read-back still hold r30's figures; `make handoff` was
not run on r34.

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
| `make finish` | filler, the final database, DEF and netlist, with extracted timing reports |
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

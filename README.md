# Gwadar-CXP

Gwadar-CXP is a four-link CoaXPress frame-grabber receiver on one die in IHP
SG13G2. It takes up to four camera links from the analog team's receive PHY,
checks and reorders their stream packets, expands Mono8, Mono10p, Mono12p,
Mono16 and RGB8 pixels to 16-bit samples, buffers them in eight on-chip banks
and sends finished lines to the host FPGA over a 48-bit output port at
100 MHz. The core runs at 115 MHz, and the chip is implemented flat, from the
95-pad ring inward, as the level `gwadar`.

![Routed chip](doc/images/gwadar_routed.png)

The picture shows the routed chip of run r20 (`make build/gwadar/final.png`,
reduced to 1200 pixels): the PHY in the south-west corner with its own pad
segment, the four link buffers beside it, the eight frame banks in two
columns in the north-east, and the standard cells and wires between them.

**Status: not signed off.** The RTL is frozen at commit 26c43d3. The flow
runs from synthesis through the clock trees, repair in both modes, global
and detailed routing, an ECO stage, filler, GDS with seal ring and fill, and
`make signoff`, which runs the sign-off command and the project's checks.
Release 1.0 (below) is run r20: `make signoff` and `make handoff` from a
clean checkout of commit 6429c0c. Its verdict is SIGNOFF FAIL. Figures
below come from run r20 unless a row says otherwise.

## Release 1.0

Release 1.0 is commit 6429c0c with run r20, recorded in
`runs/r20_release.rst`. The run was a clean clone with an empty build
folder, 8 threads, made as

    make signoff NUM_THREADS=8 DROUTE_THREADS=8 ECO_TIMING=0 CLOCK_DETOURS_ALLOWED=6 SIGNOFF_ARGS=--record
    make handoff NUM_THREADS=8 DROUTE_THREADS=8 ECO_TIMING=0 CLOCK_DETOURS_ALLOWED=6

with three departures that its record states in full. The run was started
at commit 82e8532 and moved to 6429c0c as its ECO stage began, a change to
the ECO scripts and the checks only. `CLOCK_DETOURS_ALLOWED=6` let the
clock detour check pass the one detour that it found. The timing ECO
(`ECO_TIMING=1`) ran as far as its routing session, which left 21 shorts on
one net, so the ECO stage went on without it.

The verdict is SIGNOFF FAIL. The sign-off command fails the antenna and grid
groups only because `signoff/pending` at commit 6429c0c still held rows for
items that r20 passes ("nothing fails under the pending row"); those rows
are gone since. What r20 leaves open is listed under *What is open*. Two of
its misses come from a fault of the ECO stage that r20 found: the
legalization ahead of the antenna repair moved the routing stage's 3,610
diodes off their wires, and 11 nets are open in the routing, LVS and
parasitics checks. The fault is fixed in the flow since commit 038a36f and
not yet in a full run. The best routed database is r20's.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| setup, every clock, extracted, sign-off's corners | no negative slack | -2.188 ns on 107 endpoints (func, slow, TNS -64.35 ns), crossbar to bank read-return registers through weak buffers on long nets; r17 read -2.365 ns on 110. The timing ECO brought it to -0.214 ns (TNS -0.263 ns) on r20's extraction before its routing failed | r20, `signoff run` |
| hold, both modes, every corner | no negative slack | func fast and shift fast -0.007 ns on 1 endpoint (an SPI shift register's scan input); the PHY channel-0 capture miss of r17 is gone | r20, `signoff run` |
| recovery, shift mode | no negative slack | -0.916 ns on 6 bank enables from `rst_n` (r17 -0.216 ns) | r20, `signoff run` |
| PHY data capture at the PHY pins, 1.0 ns min and 3.6 ns max after each recovered clock | no negative slack | setup slow 4.633 / 4.078 / 4.575 / 4.580 ns, fast 4.294 / 4.046 / 4.257 / 4.266 ns; hold slow +0.003 / +0.442 / +0.046 / +0.055 ns, fast +0.487 / +0.703 / +0.518 / +0.519 ns (channels 0 to 3); r17's channel-0 hold miss of -0.047 ns is gone | r20, `make phy-doc` on sign-off's parasitics |
| recovered-clock trees | reported | insertion slow 1.081-1.175, 1.249-1.281, 1.030-1.087, 1.051-1.088 ns (skew 94, 33, 57, 38 ps); fast 0.480-0.526, 0.527-0.550, 0.444-0.479, 0.460-0.483 ns (skew 46, 23, 35, 23 ps) | r20, `make phy-doc` |
| core clock detours on the global routes | no net over 1.5 times its pins' spanning tree | 1 of 1,803 nets: the trunk wire down the bank-column gap, 882 um for a 566 um spanning tree (1.6 times); r17 had 3 | r20, `flow/route_global.tcl` |
| clock slew at the typical corner | 150 ps | 545 ps on 12 clock pins of the SPI shift register (r17: 1,057 ps on 29 out_clk pins, now within the limit) | r20, `signoff run` clocks group |
| clock arrival at port registers | within 500 ps of the mean (with macros) | func out_clk 0.507 ns (2 of 54 registers over); shift core_clk 1.792 ns against 1.5 ns (33 of 56) | r20, `signoff run` clocks group |
| output-port window, data minus forwarded clock at the pins | -3.5 ns to +1.0 ns at every corner | slow -3.551 to -0.367 ns, 0.051 ns past the window's early edge at `out_data[1]` (FAIL); typical -2.807 to -0.509 ns, fast -2.288 to -0.550 ns (pass). r17 passed at all three; the balanced out_clk leaves moved the window's centre | r20, `tests/signoff/port_window.sh` |
| capacitance, slew and fanout | within the kit's and the specification's limits | 128 pins over 300 fF at slow (worst 535.7 fF); 204 slew misses at slow, the four `cxp_in` PHY pins among them at 150 ns, since the timer sees no parasitics on their drawn routes; no fanout miss (r17: 7 clock buffers at 16 and 32) | r20, `signoff run` |
| detailed routing | no violation | 0 violations | r20 |
| antennas | none over the rules | 370 nets, then 14, then 2 after the routing stage's two rounds; 0 after the ECO stage | r20, `signoff run` antenna group |
| routing opens | none | 11 nets open at antenna diodes that the ECO stage's legalization moved (fixed in the flow since 038a36f, not rerun); the four coax inputs now reach their ports | r20, `signoff run` routing group |
| global routing | no overflow | 0 | r20 |
| signal layers | Metal1 to Metal5 | 0 of 1,253,695 routed segments above Metal5 | r20, `tests/signoff/signal_layers.py` |
| sustained output rate, workload run | at least 280 Msample/s | 290.0 Msample/s, no lost packet | r20, `signoff run` bench group |
| bench runs on the RTL | all pass | 16 of 16 items | r20, `signoff run` bench group |
| gate-level simulation of the routed netlist | every bench run passes | 22 of 22 items | r20, `signoff run` gatesim group |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 in control | r20, `signoff run` mutants group |
| line and branch coverage | 90% | 99.1% of lines and 98.7% of branches | r20, `signoff run` coverage group |
| scan shift and four-state reset of the routed netlist | pass | scan shift: 4,971 bits a chain, no mismatch or unknown; four-state reset passes | r20, `tests/scan/run.sh`, `tests/xprop/run.sh` |
| power on the workload run | reported | 308.1 mW: macros 97.3 mW (the PHY's 96 mW counted once since the configuration no longer names it again; r17 read 401.7 mW), pads 105.7 mW, clock 48.6 mW, registers 46.1 mW, logic 10.4 mW | r20, `signoff run` power group |
| static IR drop per core rail | 3% | VDD 14.3 mV (1.19%), VSS 14.3 mV (1.19%), ir group 4 of 4 | r20, `signoff run` |
| PHY supply loop drop at 80 mA | 12 mV, 6 mV a rail | 2.11 mV (VDDA 1.25 mV, VSSA 0.87 mV); worst current density TopMetal1 on VSSA at 8.9% of its limit. r17 read 4.22 mV; the cause of the change is not looked into | r20, `tests/signoff/vdda_loop.py` |
| PHY keep-out | no core cell, strap, fill or foreign route | 0 core cells, straps, fill shapes or foreign routes; 53 PHY nets pass through its channels | r20, `tests/signoff/phy_keepout.py` |
| pad map and bond list | every pad bonded, no crossing wire | 91 wires to leads, 4 down-bonds, 9 unused leads, largest angle 41.09 degrees, 0 crossings. The check failed in the run on the committed list of r17, which gave the PHY segment's I/O pair as `IOVDD`/`IOVSS`; the list regenerated from r20 (`doc/bond_list.*`) passes on r20's DEF | r20, `tests/signoff/bond_wires.py` |
| power grid | every supply pin joined | 19 of 19 items; the PHY pad segment's `IOVDD_PHY` and `IOVSS_PHY` close the two-piece `IOVDD`/`IOVSS` of r17 | r20, `signoff run` grid group |
| LVS | clean | 27 of 28 items; the 11 ECO opens above. `VDDA`, `VSSA`, `VDD`, `VSS` and the I/O nets apart, the coax inputs joined | r20, `signoff run` lvs group |
| DRC | clean | 3 of 5 items; the fill's grid rules pass now (525,972 off-grid shapes in r17). Two density rules fail in the 800 um window at (800, 400) um over the PHY and its pads: Activ (AFil.g2) and Metal1 (M1Fil.h) under 25%. The deck also marks Pad.fR at every pad's bond pad, which the command does not count | r20, `signoff run` drc group |
| coax route parasitics | extracted | the command's extraction cannot read them (see below); `tests/signoff/coax_routes.py` gives 1.143 ohm and 2.79 fF to substrate for each of the four routes (22.2 um of 2 um Metal2) | r20 |
| hand-off views with read-back checks | all pass | 5 of 5 read-back checks pass: LEF and both netlists in OpenROAD, the Liberty models against flat timing within 0.5 ns at all three corners, the GDS in KLayout against the abstract (3150 um square, 95 pin labels). `make handoff` ran while the sign-off command's DRC group was still running, on the SPEF its parasitics group had written | r20, `make handoff` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 20 groups pass; rtl, grid and antenna fail; routing, drc, lvs, parasitics, slack, clocks and electrical open. grid and antenna fail only on pending rows for items that r20 passes; rtl fails on 451 of 9,816 registers unmatched or unproved and 2 that differ, where run r17's database passes with the same command and the same synthesis netlist, so the 11 open nets are the likely cause (not shown). The project's checks: 5 of 7 pass, port window and bond check fail | r20, `signoff run` |

The runs are recorded in `runs/`: run r19 for the probes on run r17's
databases that decided this session's flow changes, and run r20 for the
release. The specification, the interface specification, the integration
notes, the PHY interface, the hand-off files, the pad map and bond list and
the design review table are in `doc/`.

## What is open

Every item of the sign-off command below stands in `signoff/pending` with
its figure and cause. The clock detours, the output-port window and the
bond list are the project's own checks and stand here and in run r20's
record.

* **Setup and electrical limits.** Setup misses by up to 2.188 ns on 107
  endpoints at the slow corner, and 128 pins drive more than 300 fF. The
  worst paths run from the crossbar's registers to the banks' read-return
  registers through weak buffers on long nets, which the repair at global
  route did not see. The timing ECO on extracted routes (`ECO_TIMING=1`)
  repairs them (-0.214 ns on r20's extraction), but its routing session
  left 21 shorts on one net, a link buffer's output that the repair had
  buffered across the SRAM, so that the route could only cross the
  memory's straps on Metal5. Where the repair places its buffers beside a
  memory is the next fix.
* **Recovery and hold.** Six bank enables miss recovery in shift mode from
  `rst_n` by up to 0.916 ns, and one SPI scan path misses hold by 0.007 ns
  at the fast corner.
* **Clock structure.** The split of the wide clock nets took the out_clk
  clock slew within the limit, but 12 clock pins of the SPI shift register
  see 545 ps at the typical corner (`spi_sclk_p2c`, the SPI clock from its
  pad, is among the nets without full parasitics, next to the ECO opens), the output-port registers' arrivals sit
  0.507 ns from their mean (limit 0.5 ns), and in shift mode, where every
  register runs on `core_clk`, the port registers spread 1.792 ns from
  their mean against 1.5 ns, since the output port's leaf buffers are now
  balanced to the latest of them.
* **Core clock detours.** One trunk wire of 1,803 core clock nets, in the
  gap between the bank columns, is routed at 1.6 times its pins' spanning
  tree. The bank arrangement with a wider central channel, the plan's next
  step, is not taken.
* **ECO opens.** 11 nets open at antenna diodes (routing, LVS, parasitics),
  from the ECO stage's legalization; fixed since commit 038a36f, not rerun.
* **`parasitics` on the coax inputs.** The command's extraction reads only
  regular wiring, and the coax routes from the analog pads to the PHY are
  drawn as special wires, since the pad ring makes the net special. Given
  regular wiring, the same extraction stops on these nets (ODB-0420, the
  port's pin inside the bond pad's pin). `tests/signoff/coax_routes.py`
  stands in with each route's resistance and capacitance from the
  technology LEF.
* **`routing:top_layer`** is a fault of the sign-off command for a padded
  die: it counts the bond pads' TopMetal2 ports as signal routing (runs r17
  and r20, signoff 1.6d). `tests/signoff/signal_layers.py` stands in.
* **DRC density over the PHY.** Activ and Metal1 coverage fall under 25% in the 800 um window at (800, 400) um, which holds the PHY, its keep-out and the south pads, where `flow/gds.py` puts no fill since the pad cells block fill on every layer (commit 36343cb); r17 passed these rules. The fill's grid rules pass.
* **Output-port window.** At the slow corner the data leave 0.051 ns before the window's early edge at `out_data[1]`; the balancing of the out_clk leaves moved the data's arrivals, and the window is not re-centred yet.
* **`rtl` check.** It fails on r20's database (see the verdict row) and passes on r17's; the 11 ECO opens are the likely cause.
* **Bond list.** The committed list of the release commit was r17's; the list from r20 is committed since and passes the check on r20's DEF.
* **Design weaknesses** listed in the specification and the design review
  are unchanged.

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
| `make cts` | clock trees, functional repair at both corners, port repair at the slow corner, shift-mode hold repair |
| `make groute` | SRAM pin diodes, global routing with repair on its estimate |
| `make droute` | decap cells, detailed routing, antenna repair on the detailed routes |
| `make eco` | the ECO stage on the routed database: the routing stage's unrouted diodes removed from the nets that still break an antenna rule, decaps cleared round those nets' gates, antenna repair and detailed routing again; then the timing and electrical repair on the extracted routes in `ECO_TIMING_ROUNDS` rounds (default 2), each round's changed nets routed, and the result extracted and timed one mode and corner a session (`ECO_TIMING=0` stops after the antenna repair) |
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

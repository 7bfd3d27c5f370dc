# Gwadar-CXP

Gwadar-CXP is a four-link CoaXPress frame-grabber receiver on one die in IHP
SG13G2. It takes up to four camera links from the analog team's receive PHY,
checks and reorders their stream packets, expands Mono8, Mono10p, Mono12p,
Mono16 and RGB8 pixels to 16-bit samples, buffers them in eight on-chip banks
and sends finished lines to the host FPGA over a 48-bit output port at
100 MHz. The core runs at 115 MHz, and the chip is implemented flat, from the
95-pad ring inward, as the level `gwadar`.

![Routed chip](doc/images/gwadar_routed.png)

The picture shows the routed chip of run r22 (`make build/gwadar/final.png`,
reduced to 1200 pixels): the PHY in the south-west corner with its own pad
segment, the four link buffers beside it, the eight frame banks in two
columns in the north-east, and the standard cells and wires between them.

**Status: not signed off.** The RTL is frozen at commit 26c43d3. The flow
runs from synthesis through the clock trees, repair in both modes, global
and detailed routing, an ECO stage with antenna repair and timing and
electrical repair on the extracted routes, filler, GDS with seal ring and
fill, and `make signoff`, which runs the sign-off command and the project's
checks. Release 1.0 (below) is run r20, SIGNOFF FAIL. The closure run r22
is recorded in `runs/r22_closure.rst`; figures below come from run r20
unless a row names r22.

## Closure run r22

Run r22 is a clean clone with an empty build folder at 8 threads, made as

    make finish gds NUM_THREADS=8 DROUTE_THREADS=8 CLOCK_DETOURS_ALLOWED=6 ECO_REUSE_ANTENNA=1 ECO_TIMING_ROUNDS=1 ECO_REUSE_ROUNDS=1
    make signoff NUM_THREADS=8 DROUTE_THREADS=8 CLOCK_DETOURS_ALLOWED=6 ECO_REUSE_ANTENNA=1 ECO_TIMING_ROUNDS=1 ECO_REUSE_ROUNDS=1 SIGNOFF_ARGS=--record

from commit 16a8eb5 through synthesis, placement, the trees and routing;
its ECO stage stopped twice and went on at commits 0eaae5a and 5d7940c,
changes to the ECO scripts only, and its sign-off run is at commit
089d77a, which changed only the open items. Its departures, all in its
record: `CLOCK_DETOURS_ALLOWED=6` lets the clock detour check pass its one
detour; `ECO_REUSE_ANTENNA=1` and `ECO_REUSE_ROUNDS=1` took the antenna
session's and the first timing round's databases of the try before, on the
same routed database; and `ECO_TIMING_ROUNDS=1` ended the timing ECO after
one round for time, where the flow's default is two.

On the ECO stage's own extraction, timed one mode and corner a session,
r22 ends with setup -0.771 ns at the slow corner in the functional mode
(TNS -1.583 ns; -4.338 ns before the ECO), hold +0.033 ns and better in
both modes, 10 pins over their capacitance limit and 13 slew misses at
the slow corner, and no net over the antenna rules. Those figures are
not a routed result, though: the sign-off command's routing group found
1,091 of 77,538 signal nets open, and they are the nets that the timing
round's repair had made. Its routing session left them without wires while
the router reported no violation, since the session's incremental global
route gave them no guides (see *What is open*); since commit 7bc3b58 the
ECO's routing sessions stop on such nets. The sign-off command's
groups on r22, as far as the run had reached at this commit (its DRC group
was still running): 24 pass, among them antenna, grid, power, ir, gatesim
22 of 22, mutants, coverage, equiv, corners, sdc and constrained; routing
and lvs fail on the 1,091 open nets, and rtl on 456 of 9,816 registers
whose next states differ (r20: 451 with 11 open nets; the open nets are
the likely cause, not shown); parasitics (the open nets and the coax
inputs), slack (setup -0.771 ns on 5 endpoints, func slow; hold and
recovery pass), clocks (shift-mode core_clk port registers 1.719 ns from
their mean against 1.5 ns, at `spi_miso_c2p`) and electrical (10
capacitance and 13 slew misses at slow) are open under their pending
rows. The targets table below holds run r20's sign-off figures, and r22's
where a row names r22.

## Release 1.0

Release 1.0 is commit 6429c0c with run r20, recorded in
`runs/r20_release.rst`, made as

    make signoff NUM_THREADS=8 DROUTE_THREADS=8 ECO_TIMING=0 CLOCK_DETOURS_ALLOWED=6 SIGNOFF_ARGS=--record
    make handoff NUM_THREADS=8 DROUTE_THREADS=8 ECO_TIMING=0 CLOCK_DETOURS_ALLOWED=6

with the departures that its record states; its timing ECO was left out
after its routing left shorts. The verdict is SIGNOFF FAIL. Eleven nets
were open at antenna diodes that the ECO stage's legalization had moved,
which the flow fixes since commit 038a36f.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| setup, every clock, extracted, sign-off's corners | no negative slack | -2.188 ns on 107 endpoints (func, slow, TNS -64.35 ns), crossbar to bank read-return registers through weak buffers on long nets; r17 read -2.365 ns on 110. The timing ECO brought it to -0.214 ns (TNS -0.263 ns) on r20's extraction before its routing failed. r22, on the ECO stage's extraction after one timing round: -0.771 ns (TNS -1.583 ns), from -4.338 ns | r20, `signoff run`; r22, ECO stage |
| hold, both modes, every corner | no negative slack | func fast and shift fast -0.007 ns on 1 endpoint (an SPI shift register's scan input); the PHY channel-0 capture miss of r17 is gone. r22, on the ECO stage's extraction: +0.060 ns at slow and +0.033 ns at fast in both modes | r20, `signoff run`; r22, ECO stage |
| recovery, shift mode | no negative slack | -0.916 ns on 6 bank enables from `rst_n` (r17 -0.216 ns); r22 passes (slack group 38 of 39, setup its only miss) | r20, r22, `signoff run` |
| PHY data capture at the PHY pins, 1.0 ns min and 3.6 ns max after each recovered clock | no negative slack | setup slow 4.633 / 4.078 / 4.575 / 4.580 ns, fast 4.294 / 4.046 / 4.257 / 4.266 ns; hold slow +0.003 / +0.442 / +0.046 / +0.055 ns, fast +0.487 / +0.703 / +0.518 / +0.519 ns (channels 0 to 3); r17's channel-0 hold miss of -0.047 ns is gone | r20, `make phy-doc` on sign-off's parasitics |
| recovered-clock trees | reported | insertion slow 1.081-1.175, 1.249-1.281, 1.030-1.087, 1.051-1.088 ns (skew 94, 33, 57, 38 ps); fast 0.480-0.526, 0.527-0.550, 0.444-0.479, 0.460-0.483 ns (skew 46, 23, 35, 23 ps) | r20, `make phy-doc` |
| core clock detours on the global routes | no net over 1.5 times its pins' spanning tree | 1 of 1,803 nets: the trunk wire down the bank-column gap, 882 um for a 566 um spanning tree (1.6 times); r17 had 3. r22: 1 of 1,800, the leaf net of tap 9 in the narrow channel west of the link buffers, 475 um for 205 um (2.3 times) | r20, r22, `flow/route_global.tcl` |
| clock slew at the typical corner | 150 ps | 545 ps on 12 clock pins of the SPI shift register (r17: 1,057 ps on 29 out_clk pins, now within the limit) | r20, `signoff run` clocks group |
| clock arrival at port registers | within 500 ps of the mean (with macros) | func out_clk 0.507 ns (2 of 54 registers over); shift core_clk 1.792 ns against 1.5 ns (33 of 56) | r20, `signoff run` clocks group |
| output-port window, data minus forwarded clock at the pins | -3.5 ns to +1.0 ns at every corner | slow -3.551 to -0.367 ns, 0.051 ns past the window's early edge at `out_data[1]` (FAIL); typical -2.807 to -0.509 ns, fast -2.288 to -0.550 ns (pass). r17 passed at all three; the balanced out_clk leaves moved the window's centre | r20, `tests/signoff/port_window.sh` |
| capacitance, slew and fanout | within the kit's and the specification's limits | 128 pins over 300 fF at slow (worst 535.7 fF); 204 slew misses at slow, the four `cxp_in` PHY pins among them at 150 ns, since the timer sees no parasitics on their drawn routes; no fanout miss (r17: 7 clock buffers at 16 and 32) | r20, `signoff run` |
| detailed routing | no violation | 0 violations; r22 0 after the routing stage and after each ECO routing session | r20, r22 |
| antennas | none over the rules | 370 nets, then 14, then 2 after the routing stage's two rounds; 0 after the ECO stage. r22: 348 nets after the routing stage, whose repair stopped on DPL-0036; 12, 3, then 2 after the ECO's antenna session, 0 after its timing round; the sign-off command's antenna group passed (1 of 1) | r20, `signoff run` antenna group; r22, ECO stage and `signoff run` |
| routing opens | none | 11 nets open at antenna diodes that the ECO stage's legalization moved (fixed in the flow since 038a36f, not rerun); the four coax inputs now reach their ports. r22: 1,091 of 77,538 signal nets open, the nets that the timing round's repair made, left without wires by its routing session (see *What is open*) | r20, r22, `signoff run` routing group |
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

Every open item of the sign-off command stands in `signoff/pending` with
its figure and cause. The clock detours, the output-port window and the
bond list are the project's own checks and stand here and in the run
records.

* **ECO routing of new nets.** In run r22 the timing round's routing
  session left the 1,091 nets that its repair had made without wires: its
  `global_route -start_incremental` and `-end_incremental` in a fresh
  session printed nothing, the new nets had no guides, and the detailed
  router passed them over with no violation, while the nets with stored
  guides were routed. The sign-off command's routing group found them open.
  The sessions now stop on any such net (commit 7bc3b58, seen failing on
  r22's round-1 database and passing on its antenna-session database).  A
  session on the round's input database showed that a full `global_route`
  gives all 1,091 nets guides where the incremental one gives none; the routing
  sessions use the full global route since commit ecc946f, and on r22's
  round input it routed the round's nets to 0 violations; no full run,
  timing or sign-off has used it yet. Run r21's probe routing and run r20's timing ECO had
  the same session and were not signed off.
* **Setup.** Run r22's ECO stage takes the functional setup at the slow
  corner from -4.338 ns to -0.771 ns (TNS -1.583 ns) on its own extraction
  in one timing round; the second round of the flow's default was not run
  for time. Run r20's database went from -0.939 to -0.219 ns in a second
  round (run r21), so one more round is the next step, not a new cause.
* **Electrical limits.** 10 pins over their capacitance limit and 13 slew
  misses at the slow corner on r22's ECO extraction (r20's sign-off: 128 and
  204). The ECO repairs them in the functional mode only, and the nets that
  its own round changes are judged only on the next extraction.
* **Recovery in shift mode.** Run r20 missed recovery from `rst_n` by
  0.916 ns on six bank enables; no flow step repairs recovery.
* **Clock structure.** In r20, 12 clock pins of the SPI shift register saw
  545 ps of slew at the typical corner against 150 ps; the output-port
  registers' spread is rebalanced since commit de9edc2 (run r21's tree
  probe), and r22's sign-off figures are in its record.
* **Core clock detours.** r22 has one clock net over 1.5 times its pins'
  spanning tree, the leaf net of tap 9 (2.3 times, 2 sinks), let through by
  `CLOCK_DETOURS_ALLOWED=6`. The bank arrangement with a wider central
  channel, the plan's next step, is not taken.
* **Routing stage antenna repair.** Its repair stops on DPL-0036 when the
  decaps leave no site for its diodes (r22: 348 nets, 450 diodes left
  unplaced and unrouted); the ECO stage removes those diodes and repairs
  the nets. Clearing decaps ahead of the routing stage's repair, as the ECO
  does, is not done.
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
* **Fill density over the PHY.** Fill goes under the bond pads since commit
  de9edc2; on r20's layout a scratch measure gave Activ 27.01% and Metal1
  25.31% in the 800 um window at (800, 400) um against 25% (run r21), a
  margin of 0.31 points on Metal1.
* **Output-port window.** At the slow corner r20's data left 0.051 ns before
  the window's early edge at `out_data[1]`; the out_clk tree changed since.
* **ECO reuse settings.** `ECO_REUSE_ANTENNA` and `ECO_REUSE_ROUNDS` take
  databases of an earlier try by their names, not by a check of their
  inputs' content; they are for restarting one run and are off by default.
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

# Gwadar-CXP

Gwadar-CXP is a four-link CoaXPress frame-grabber receiver on one die in IHP
SG13G2. It takes up to four camera links from the analog team's receive PHY,
checks and reorders their stream packets, expands Mono8, Mono10p, Mono12p,
Mono16 and RGB8 pixels to 16-bit samples, buffers them in eight on-chip banks
and sends finished lines to the host FPGA over a 48-bit output port at
100 MHz. The core runs at 115 MHz, and the chip is implemented flat, from the
95-pad ring inward, as the level `gwadar`.

![Routed chip](doc/images/gwadar_routed.png)

The picture shows the routed chip of run r30 (`flow/image.tcl` on its
`final.odb`, reduced to 1200 pixels): the PHY in the south-west corner
with its own pad segment, the four link buffers beside it, the eight frame
banks in two columns in the north-east, and the standard cells and wires
between them.

**Status: not signed off.** The last completed sign-off run is r28's,
**SIGNOFF FAIL** (at commit 0106066 up to detailed routing and a8ed6a0 and
dab910c for its ECO stage, its sign-off run at commit 11f50ee: setup
misses by 0.0085 ns at one endpoint; routing and parasitics open on the
sign-off command's own faults; the rtl check fails inside the full run on
494 registers and passes when run alone on the same database). Run r30
(commit 4b6f6b7, ECO stage on r29's routed database, the same bytes that a
clean run gives up to detailed routing) meets setup and hold in both
modes at both corners on the ECO stage's own extraction (+0.006 ns
setup at the slow corner); its sign-off run at commit 81805b8 was started
and had not finished when these figures were written, so no verdict is
claimed for it. The RTL is frozen at commit 26c43d3. The flow runs from
synthesis through the clock trees, repair in both modes, global and
detailed routing, an ECO stage with antenna repair and timing and
electrical repair on the extracted routes, filler, GDS with seal ring and
fill, and `make signoff`, which runs the sign-off command and the
project's checks. Release 1.0 (below) is run r20, SIGNOFF FAIL. The
figures below come from r28 where a row names it, otherwise from the run
that the row names.

## Runs r29 and r30

**Run r29** (`runs/r29_clean_run.rst`) is a strict clean run of commit
03d52f4 at 12 threads, with the ECO stage run once. Up to detailed routing
it repeats r26 and r28 byte for byte. The ECO stage's own setup margin of
0.15 ns (commit 03d52f4) did not carry to the routes: the stage kept its
second round at -0.647 ns (`u_core.head_ready[3]`), and its third round's
electrical repair, buffering nets that are over the fanout limit only
with their antenna diodes, took the estimate from -0.647 to -1.517 ns.
No sign-off run was made on r29.

**Run r30** (`runs/r30_eco_diode_fanout.rst`) runs the ECO stage of
commit 4b6f6b7, which keeps those nets from the electrical repair, on a
copy of r29's build folder. The repair no longer costs setup on the
estimate, and the third round is kept:

| mode, corner | setup | hold |
|---|---|---|
| func, slow | +0.006 ns | +0.221 ns |
| func, fast | +1.318 ns | +0.140 ns |
| shift, slow | +0.384 ns | +0.337 ns |
| shift, fast | +3.769 ns | +0.140 ns |

with 0 capacitance and 0 slew misses on cell pins (ECO stage's
extraction, one mode and corner a session). In r28 this extraction read
the same worst setup as the sign-off command to 0.0005 ns. The margin is
6 ps. The timing reports that r30's sign-off run had written at landing
(its own extraction, every mode at the slow, typical and fast corners)
read +0.0056 ns setup at worst (func, slow, `u_core.u_bank_xbar.return_data_q[0][25]`)
and +0.1397 ns hold at worst; the slack group's verdict and the run's
other groups were not out. The slack row was taken out of
`signoff/pending` for that run (commit 81805b8).

## Run r28

**Run r28** (`runs/r28_clean_run.rst`) is a fresh clone with an empty
build folder, made at 12 threads with `CLOCK_DETOURS_ALLOWED=6` as r25 and
r26. Up to detailed routing it repeats r26 (0 overflow, the same five core
clock detours, 0 routing violations). Its ECO stage has the detour step
of commit 9fa04ac, one extra round while a miss is left, and keeps the
timed round with the best worst slack (commit dab910c). The stage was run
a second time with `ECO_REUSE_ANTENNA=1 ECO_REUSE_ROUNDS=3`, which took
its first try's rounds by name, so that this rule could keep round 2; this
reuse is a departure from a clean run.

* The detour step took out in round 1 the six buffers that held r26 at
  -1.431 ns. Round 2's routes read -0.008 ns on the stage's extraction,
  round 3's -0.389 ns, and round 2 is kept.
* The sign-off command times r28 at **-0.0085 ns setup** on one endpoint,
  `u_core.fifo_write_beat[19]`, at the slow corner in the functional mode
  (slack 38 of 39, under its pending row), with no hold miss.
* **SIGNOFF FAIL**: 27 groups pass, among them drc 3 of 3, lvs 28 of 28,
  clocks 13 of 13, electrical 19 of 19, gatesim 22 of 22, ir 4 of 4 and
  power (308 mW). **rtl fails** inside the full run: 494 of 9,816
  registers' next states differ, the same registers as in r26. On the same
  final database `signoff run --only rtl` passes, 7 of 7 items (819 s), as
  it did on r26's; the patience doubled for this run changed nothing. This
  is now listed as a `tool:` row. routing and parasitics are open on their
  `tool:` rows alone. The project's checks after the command pass: scan
  shift (4,971 of 4,971 bits), four-state reset, and 0 of 7
  `make signoff-checks` failed. `make signoff` exits 2 on the FAIL.
* The PHY keep-out check passes (0 foreign nets, 53 PHY nets), and the
  PHY interface document is regenerated from r28.
* Round 3 lost 0.381 ns because its electrical repair buffered nets that
  are over the fanout limit of 8 only with their antenna diodes counted,
  as in r27. The sign-off command leaves diodes out of the fanout. Leaving
  the repair out, or taking those buffers out again, made `repair_timing`
  stop on segmentation faults in this version of the resizer (probes in
  r26's record), so the cause stays open.

## Run r26

**Run r26** (`runs/r26_clean_run.rst`) is a fresh clone at commit 9e28f89
with an empty build folder, made at 12 threads with the same three make
lines as r25 (below), its sign-off run at commit 2289a16 with
`SIGNOFF_JOBS=8`. It adds to r25 the tree change of commit 1dac7aa and the
keep-out channel change of commit 9e28f89 (channels through the PHY
keep-out open along their depth only on the layers that run across the
PHY's face). Synthesis to GDS took about 2 hours (ECO stage 62 minutes).

* Global route 0 overflow, 5 core clock detours (r25: 4); detailed route 0
  violations; every ECO routing session 0 signal nets without wires and 0
  antenna nets.
* **SIGNOFF FAIL**: 27 groups pass, among them **clocks 13 of 13** (r25's
  606.8 ps SPI clock slew is gone), drc 3 of 3, lvs 28 of 28, electrical,
  gatesim 22 of 22, ir, power (308.0 mW). **rtl fails**: 494 of 9,816
  registers' next states differ from the RTL (r25 passed it; r20, r22 and
  r23 failed it); the cause is not shown and was not looked into.
  **slack is open**: setup -1.431 ns at `u_core.spi_rdata[31]`, one
  endpoint, on a path through four wire buffers that the global route
  stage's repair placed along a detour (2,523 um for cells 506 um apart);
  hold +0.140 ns. routing and parasitics are open on their `tool:` rows
  alone (tried again on r26's routed database with signoff 1.6d).
* The project's checks after the command pass (0 of 7 failed), and the
  **PHY keep-out check passes** (0 foreign nets; r25 had one).
* **Run r27** took r26's databases through a third ECO round with a new
  step (commit 9fa04ac) that takes such detour buffer runs out where setup
  repair leaves a miss: on its estimate setup was met (+0.074 ns), on the
  extraction of its routes `u_core.head_ready[3]` reads -0.651 ns (TNS
  -8.0 ns). No sign-off run on r27; it reused r26's ECO rounds by name.

The picture and `runs/signoff.csv` are now r28's. The rows of the table below
that name r25 are r25's figures; r26's figures are in its record.

## Run r25

**Run r25** (`runs/r25_clean_run.rst`) is a fresh clone on a newly laid
machine with `build/` linked to an empty folder, made at 12 threads as

    make droute NUM_THREADS=12 DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=6
    make finish gds NUM_THREADS=12 DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=6
    make signoff NUM_THREADS=12 DROUTE_THREADS=12 CLOCK_DETOURS_ALLOWED=6 SIGNOFF_ARGS=--record SIGNOFF_JOBS=14

which is `make signoff` taken in three steps with the same settings, so
that the open items could be set from the command's early groups on the
final database before the full run. Its one departure is
`CLOCK_DETOURS_ALLOWED=6`, which lets four core clock detours through (see
*What is open*). Synthesis to GDS took 2 hours (detailed routing 37
minutes, the ECO stage 55).

Global route 0 overflow; detailed route 0 violations; the ECO stage's
antenna session and both timing rounds routed with 0 violations, 0
antenna nets and 0 signal nets without wires. On the ECO stage's own
extraction, timed one mode and corner a session, setup went from -2.790 ns
before the ECO to -0.043 ns after the first round and +0.004 ns after the
second, with hold +0.129 ns at worst and no capacitance or slew miss in
either mode. The long-route repair (commit df9e35e) put 89 buffers on 42
nets that the routing stage had taken round the memory columns, and the
SPI clock mux's test input hangs on the trunk (commit 35adda1).

The command's early groups on the final database, run on their own:
slack passes (setup +0.0043 ns, hold +0.129 ns), electrical passes, rtl
passes (7 of 7, 16 of 32,932 compare points on random cycles), routing and
parasitics are open on their tool rows alone (tried again with signoff
1.6d), and clocks is open on one item: 12 clock pins of the SPI shift
register at 606.8 ps of slew at the typical corner against 150 ps, since
the SPI clock tree's buffers were legalized into the link regions across
a memory from their loads (see *What is open*). The shift-mode port skew
that r23 missed passes (0.858 ns against 1.5 ns).

The full `make signoff` ended **SIGNOFF OPEN**: 28 groups pass, DRC (0
markers counted, 85 minutes), LVS 28 of 28, rtl, slack and electrical
among them; routing and parasitics are open on their `tool:` rows alone
and clocks on the SPI shift register's clock slew. This is the first
verdict of the chip that is not FAIL; it is not the closure target,
which allows only the `top_layer` row open. The project's checks all pass
(scan shift, four-state reset, and 7 of 7 in `make signoff-checks`), and
`make handoff` passes 5 of 5. The PHY keep-out check, which `make phy-doc`
runs, fails on one foreign net (see *What is open*).

**The rtl check.** Runs r20, r22 and r23 failed it (451 to 462 of 9,816
registers unmatched or unproved). In r25 it passes on every database that
was tried, from the scan database to the final one (`signoff run --only
rtl` with a copy of the configuration naming each database, in folders of
their own); the cause of the earlier failures is not shown.

**Runs r22 to r24.** r22 (`runs/r22_closure.rst`) was a clean build whose
ECO left 1,091 nets unrouted. r23 (`runs/r23_closure.rst`) took r22's
routed database through the fixed ECO stage: SIGNOFF FAIL with 24 groups
passing, setup -0.123 ns, 2 capacitance misses, one shift-mode port-skew
miss and the rtl failure. r24 (`runs/r24_clean_run.rst`) was a clean build
at 6 threads with the two fixes above; the working session that ran it
ended in its ECO stage, and r25 repeats it.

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
| setup, every clock, extracted, sign-off's corners | no negative slack | r30: +0.0056 ns (func, slow) in the sign-off command's timing reports, +0.006 ns on the ECO stage's extraction, every mode and corner met; the slack group's verdict was not out at landing. r29 (ECO extraction): -0.647 ns at `u_core.head_ready[3]`. r28: -0.0085 ns at `u_core.fifo_write_beat[19]`, 1 endpoint, func slow (slack 38 of 39, pending row); the ECO stage's round 2 read -0.008 ns and round 3 -0.389 ns on its own extraction. r26: -1.431 ns at `u_core.spi_rdata[31]`, 1 endpoint (slack group open); r27 (third ECO round on r26's databases, ECO extraction): -0.651 ns at `u_core.head_ready[3]`. r25: +0.004 ns (func, slow; slack group, early run on the final database), after the ECO's two timing rounds (-2.790 ns before the ECO, -0.043 ns after its first round, on the stage's own extraction). r23: -0.123 ns on 3 endpoints; r20: -2.188 ns on 107 | r28, `signoff run` slack group |
| hold, both modes, every corner | no negative slack | r30 (ECO extraction): +0.140 ns at worst. r28: no hold miss in either mode at any corner (ECO extraction +0.137 ns at worst). r25: +0.129 ns at worst (slack group passes); r23 passed; r20: -0.007 ns on 1 endpoint | r28, `signoff run` slack group |
| recovery, shift mode | no negative slack | r25, r23 and r22 pass (slack group; r20: -0.916 ns on 6 bank enables from `rst_n`) | r25, `signoff run` slack group |
| PHY data capture at the PHY pins, 1.0 ns min and 3.6 ns max after each recovered clock | no negative slack | r28: setup slow 3.894 / 4.043 / 3.919 / 3.778 ns, fast 4.015 / 4.041 / 3.991 / 3.949 ns; hold slow +0.535 / +0.476 / +0.621 / +0.643 ns, fast +0.704 / +0.708 / +0.764 / +0.769 ns (channels 0 to 3). r25: setup slow 3.948 / 4.135 / 3.918 / 3.794 ns, fast 4.026 / 4.082 / 3.991 / 3.952 ns; hold slow +0.566 / +0.377 / +0.634 / +0.647 ns, fast +0.722 / +0.664 / +0.768 / +0.774 ns (channels 0 to 3, 10 endpoints each, none failing). r20: hold slow +0.003 ns on channel 0 | r28, `make phy-report` on the sign-off command's parasitics of the final database |
| recovered-clock trees | reported | r28: insertion slow 1.145-1.200, 1.212-1.242, 1.025-1.087, 1.029-1.075 ns (skew 56, 30, 62, 46 ps); fast 0.512-0.548, 0.517-0.536, 0.440-0.476, 0.454-0.480 ns (skew 36, 19, 35, 26 ps). r25: insertion slow 1.110-1.178, 1.279-1.339, 1.018-1.075, 1.025-1.071 ns (skew 68, 60, 57, 46 ps); fast 0.488-0.526, 0.535-0.582, 0.438-0.475, 0.448-0.474 ns (skew 39, 47, 37, 26 ps), 264 registers each | r28, as above |
| core clock detours on the global routes | no net over 1.5 times its pins' spanning tree | r28 and r26 (the same global route): 5 of 1,798 nets (the leaves of tap 5, 1.7 and 1.9 times; trunk 18, 1.8; tap 15, 1.6; trunk 26, 1.5), let through by `CLOCK_DETOURS_ALLOWED=6`. r25 (as r24): 4 of 1,798 nets, the leaf of tap 5 (1.9 times), trunk nets 18 and 26 (2.3 and 1.5 times) and tap 15's net (1.5 times); with the tree change of commit 1dac7aa on r25's placement, 3 (tap 5's two leaves, 1.9 and 1.8 times; trunk 26, 1.6 times). r22: 1 | r25, `flow/route_global.tcl` |
| clock slew at the typical corner | 150 ps | r26: clocks group passes, 13 of 13. r25: 12 of 9,749 clock pins over, 606.8 ps at the SPI shift register, in both modes (SPI tree buffers legalized across a memory from their loads; see *What is open*). r23 and r22 passed; r20: 545 ps on 12 pins of the same register | r25, `signoff run` clocks group |
| clock arrival at port registers | within 500 ps of the mean (with macros) | r25 passes in both modes: shift core_clk 0.858 ns against 1.5 ns (r23: 1.720 ns at `spi_miso_c2p`), func out_clk 0.277 ns against 0.5 ns, func spi_clk 0.916 ns against 1.5 ns | r25, `signoff run` clocks group |
| output-port window, data minus forwarded clock at the pins | -3.5 ns to +1.0 ns at every corner | r25: slow -3.314 to -0.424 ns, typical -2.639 to -0.609 ns, fast -2.158 to -0.647 ns, all within the window (53 data pins; `out_sid[2]` and `[3]` tied off). r20 failed at slow by 0.051 ns | r25, `tests/signoff/port_window.sh` |
| capacitance, slew and fanout | within the kit's and the specification's limits | r25: electrical group passes (19 of 20 in the early run, the 20th being r23's stale open-item row); the ECO's long-route repair put 89 buffers on 42 nets routed round the memory columns. r23: 2 pins at 306.6 and 303.4 fF; r20: 128 and 204 | r25, `signoff run` electrical group |
| detailed routing | no violation | r25: 0 violations after the routing stage and after each ECO routing session (antenna session; 2,396 and 138 nets in the timing rounds), 0 signal nets without wires | r25 |
| antennas | none over the rules | r25: the routing stage's repair took 373 nets to 19 and then 3; the ECO's antenna session left 0; each timing round's routing left 0; the command's antenna group passes | r25, `signoff run` antenna group |
| routing opens | none | r25: routing group 5 of 6, `top_layer` its only miss (a pending `tool:` row); no open net | r25, `signoff run` routing group |
| global routing | no overflow | r25: 0 after repair | r25 |
| signal layers | Metal1 to Metal5 | r25: 0 of 1,271,953 routed segments above Metal5 | r25, `tests/signoff/signal_layers.py` |
| sustained output rate, workload run | at least 280 Msample/s | r25: bench group passes (16 of 16); r20: 290.0 Msample/s, no lost packet | r25; r20, `signoff run` bench group |
| bench runs on the RTL | all pass | r25: 16 of 16 items | r25, `signoff run` bench group |
| gate-level simulation of the routed netlist | every bench run passes | r25: 22 of 22 items | r25, `signoff run` gatesim group |
| mutants caught | 26 of 30, 14 of 20 in control | r25: mutants group passes (2 of 2); r20: 28 of 30, 19 of 20 in control | r25; r20, `signoff run` mutants group |
| line and branch coverage | 90% | r25: coverage group passes (3 of 3); r20: 99.1% of lines and 98.7% of branches | r25; r20, `signoff run` coverage group |
| scan shift and four-state reset of the routed netlist | pass | r25: scan shift 4,971 of 4,971 bits checked, no mismatch or unknown; four-state reset passes | r25, `tests/scan/run.sh`, `tests/xprop/run.sh` on `final.v` |
| power on the workload run | reported | r25: 308.0 mW (power group 5 of 5): macros 97.3 mW (the PHY's 96 mW from its Liberty view), pads 105.7 mW, clock 48.5 mW, registers 46.1 mW, logic 10.5 mW; internal 105.0, switching 106.9, leakage 96.1 mW | r25, `signoff run` power group |
| static IR drop per core rail | 3% | r25: VDD 14.4 mV (1.196%), VSS 14.4 mV (1.197%), VDDA 1.25 mV, VSSA 0.87 mV, ir group 4 of 4 (static, pads' own current left out) | r25, `signoff run` ir group |
| PHY supply loop drop at 80 mA | 12 mV, 6 mV a rail | r25: 2.11 mV (VDDA 1.25 mV, VSSA 0.87 mV) | r25, `tests/signoff/vdda_loop.py` |
| PHY keep-out | no core cell, strap, fill or foreign route | r26: PASS, 0 foreign nets, 53 PHY nets. r25: FAIL, 1 foreign net: `net29162`, a wire buffer's net from the global route stage's repair, routed over 2,345 um round link buffer 1's memory for two pins 460 um apart, has 5 shapes in the keep-out; 0 core cells, straps or fill shapes; 53 PHY nets through its channels. r23: 0 | r25, `tests/signoff/phy_keepout.py` (`make phy-keepout`) |
| pad map and bond list | every pad bonded, no crossing wire | 91 wires to leads, 4 down-bonds, 9 unused leads, largest angle 41.09 degrees, 0 crossings; the list regenerated from r25's DEF (`doc/bond_list.*`, the same assignment as r20 to r23) passes on it | r25, `tests/signoff/bond_wires.py` |
| power grid | every supply pin joined | r25: 19 of 19 items, with the PHY pad segment's `IOVDD_PHY` and `IOVSS_PHY` apart from `IOVDD`/`IOVSS` | r25, `signoff run` grid group |
| LVS | clean | r25: 28 of 28 items, with `VDDA`, `VSSA`, `VDD`, `VSS` and the I/O nets apart and the coax inputs joined | r25, `signoff run` lvs group |
| the final netlist against the RTL | proved equal, register by register | r28: FAIL in the full run, 494 of 9,816 registers (the same as r26); PASS, 7 of 7, with `--only rtl` on the same database (819 s); a `tool:` row. r26: FAIL, 494 of 9,816 registers differ, cause not shown. r25: rtl group passes, 7 of 7 items, 16 of 32,932 compare points resting on 20,000 random cycles (the unpacker lanes' `group_sample_q` bits). r20 to r23 failed it (451 to 462 registers), cause not shown | r28, `signoff run` rtl group |
| DRC | clean | r25: PASS, 3 of 3 items, 863 KLayout rules and density, 0 markers counted (85 minutes); the deck's 1,384 recommended Pad.fR markers where a bond pad meets its I/O cell are inside black boxes and not counted, as in r23 | r25, `signoff run` drc group |
| coax route parasitics | extracted | the command's extraction cannot read them (see *What is open*; in r25 they are the parasitics group's only misses); `tests/signoff/coax_routes.py` gives 1.143 ohm and 2.79 fF to substrate for each of the four routes (22.2 um of 2 um Metal2) | r25 |
| hand-off views with read-back checks | all pass | r25: 5 of 5 read-back checks pass: LEF and both netlists in OpenROAD, the Liberty models against flat timing within 0.5 ns at all three corners, the GDS in KLayout against the abstract (95 pin labels) | r25, `make handoff` |
| sign-off verdict | SIGNOFF PASS | r28: **SIGNOFF FAIL**, 27 groups pass, rtl fails (494 registers; passes alone), slack (-0.0085 ns), routing and parasitics open under their rows; project checks pass; `runs/signoff.csv` is r28's record. r26: **SIGNOFF FAIL**, 27 groups pass, rtl fails (494 registers), slack, routing and parasitics open; `runs/signoff.csv` is r26's record. r25: **SIGNOFF OPEN**, 28 groups pass (drc, lvs, rtl, slack, electrical, antenna, grid, ir, power, gatesim, mutants, coverage, equiv, crossings and corners among them); open under their pending rows: routing (`top_layer`, a `tool:` row), parasitics (the coax inputs, a `tool:` row) and clocks (the SPI shift register's clock slew); N/A: frozen, levels, record (written with `--record`). The project's checks after the command: scan shift, four-state reset and 7 of 7 `make signoff-checks` pass; `make signoff` exits 0. r23: SIGNOFF FAIL | r28, `make signoff` |

The runs are recorded in `runs/`, with a table in `runs/runs.rst`: run r20
for release 1.0, r22, r23 and r25 for the closure runs, and r24 for the
clean run that r25 repeats. The specification, the interface
specification, the integration notes, the PHY interface, the hand-off
files, the pad map and bond list and the design review table are in
`doc/`; the PHY interface document is generated from r25, and the
integration notes still hold r20's and r22's figures.

## What is open

Every open item of the sign-off command stands in `signoff/pending` with
its figure and cause. The clock detours, the output-port window and the
bond list are the project's own checks and stand here and in the run
records.

* **Sign-off of run r30.** Its `make signoff` (commit 81805b8) was
  started and had not finished when these figures were written. Setup
  meets by 6 ps on the ECO stage's extraction, so the slack group may
  still miss on the command's own extraction. The rtl check's `tool:` row
  stays (it failed inside the full runs of r26 and r28). Keeping setup
  repair from removing buffers (`-skip_buffer_removal`), which round 2's
  miss in r30 points to, was tried on one functional session and not
  routed; it is not in the flow.
* **Sign-off of run r28.** Setup misses by 0.0085 ns at
  `u_core.fifo_write_beat[19]` (func, slow). The setup target has been
  missed by the ECO stage in r20, r22, r23, r24, r26, r28 and r29 and met
  in r25 (+0.004 ns) and r30 (+0.006 ns, ECO extraction only).
* **ECO stage runs a second time at every make call** (closed by commit
  e4fbbd8, which dates the stage's output when written, since Tcl's
  `file copy` keeps a kept round's older date). In r29's clone, where the
  stage kept round 2, a second `make gds` with the same settings ran no
  stage.
* **Clock slew at the SPI shift register** (closed in run r26: clocks 13
  of 13). Run r25 has 12 clock pins of
  the SPI shift register at up to 606.8 ps of slew at the typical corner,
  against 150 ps (clocks group, both modes). The tree builder put ten of
  the SPI clock tree's buffers inside the link regions between the link
  buffers' memories, or in a memory's halo beside them; the flow's region
  step took them into the regions' groups and legalized them there, up to
  356 um from their loads and across link buffer 1's memory, and the
  router took their nets round the memory (2,542 um for six loads 380 um
  apart). Since commit 1dac7aa the tree stage takes such a buffer (two
  loads or more, none in a region) to its loads' centre before the region
  step (`pull_clock_buffers_to_loads` in `flow/regions.tcl`), and the
  global route stage reports the SPI and output clocks' detours beside the
  core clock's. On r25's placement the tree stage then moves 16 buffers,
  the ten SPI ones among them, and every SPI leaf buffer stands within 80
  um of its loads' centre (341 and 356 um before). On that placement's
  global route the SPI leaves with six loads no longer detour, while three
  of the SPI tree's upper nets, whose loads lie on both sides of link
  buffer 1's memory, do (up to 4.5 times), as do nine more nets of the SPI
  and output clocks' trees (12 of 298); these are reported, not held to
  the limit. That probe went on through detailed routing, and `signoff run
  --only clocks` on its routed database (before any ECO stage) passes 13
  of 13: worst clock slew 67.2 ps at the typical corner (r25: 606.8 ps),
  output clock port registers 0.406 ns from their mean at the slow corner
  against 0.5 ns (r25: 0.277 ns). No full run or sign-off run has this
  change yet.
* **PHY keep-out** (closed in run r26 by commit 9e28f89: 0 foreign
  nets). In r25 one foreign net crossed the PHY's keep-out:
  `net29162`, the net between two wire buffers that the global route
  stage's repair added, routed over 2,345 um round link buffer 1's memory
  for two pins 460 um apart, with 5 shapes in the keep-out
  (`tests/signoff/phy_keepout.py`, which `make phy-doc` runs; it is not
  among `make signoff`'s checks). The keep-out carries routing
  obstructions on every layer, with channels on Metal2 to Metal5 left
  open for the PHY's own 53 nets, and those channels are open to any net;
  r23's routes kept out of them. Closing the channels to other nets (for
  example by routing the PHY's nets first, or by a non-default rule) is
  not done.
* **Core clock detours.** r26 has five (the leaves of tap 5, 1.7 and 1.9
  times; trunk 18, 1.8; tap 15, 1.6; trunk 26, 1.5). r25 has four core clock nets over 1.5 times
  their pins' spanning tree on the global routes (the leaf of tap 5, 1.9
  times; trunk nets 18 and 26, 2.3 and 1.5 times; tap 15's net, 1.5
  times), as r24; `CLOCK_DETOURS_ALLOWED=6` lets them through. The clock
  nets are routed with the signal nets in one global route, so their
  detours move with each placement's congestion. The bank arrangement with
  a wider central channel, the plan's next step, is not taken.
* **`rtl` check.** It fails inside the full sign-off run of r26 and r28
  (494 registers, the same in both) and passes with `--only rtl` on each
  of the same final databases (858 s and 819 s, 7 of 7 items). No input
  differs between the two runs, so it stands as a `tool:` row. No own
  check stands in for it; the command's equiv group (final netlist proved
  equal to the synthesised one) and gatesim group (22 of 22 on the final
  netlist) pass. r25 passed it in the full run; r20 to r23 failed it.
* **`parasitics` on the coax inputs.** The command's extraction reads only
  regular wiring, and the coax routes from the analog pads to the PHY are
  drawn as special wires, since the pad ring makes the net special. Given
  regular wiring, the same extraction stops on these nets (ODB-0420, the
  port's pin inside the bond pad's pin). `tests/signoff/coax_routes.py`
  stands in with each route's resistance and capacitance from the
  technology LEF. Tried again with signoff 1.6d on r25: the same four nets
  are its only misses.
* **`routing:top_layer`** is a fault of the sign-off command for a padded
  die: it counts the bond pads' TopMetal2 ports as signal routing (runs
  r17, r20 and r25, signoff 1.6d). `tests/signoff/signal_layers.py` stands
  in.
* **Routing stage antenna repair.** Its repair stopped on DPL-0036 in r22
  when the decaps left no site for its diodes; on r24's and r25's
  placement it repaired 373 nets to 19 and then 3, and did not stop.
  Clearing decaps ahead of the routing stage's repair, as the ECO does, is
  not done.
* **ECO reuse settings.** `ECO_REUSE_ANTENNA` and `ECO_REUSE_ROUNDS` take
  databases of an earlier try by their names, not by a check of their
  inputs' content; they are for restarting one run and are off by default.
* **Documents.** `doc/phy_interface.rst` is generated from r28 (`make phy-doc PHY_RUN=r28`), and the integration notes hold r28's figures.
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

# Gwadar-CXP

Gwadar-CXP is a four-link CoaXPress frame-grabber receiver on one die in IHP
SG13G2. It takes up to four camera links from the analog team's receive PHY,
checks and reorders their stream packets, expands Mono8, Mono10p, Mono12p,
Mono16 and RGB8 pixels to 16-bit samples, buffers them in eight on-chip banks
and sends finished lines to the host FPGA over a 48-bit output port at
100 MHz. The core runs at 115 MHz, and the chip is implemented flat, from the
95-pad ring inward, as the level `gwadar`.

![Routed chip](doc/images/gwadar_routed.png)

The picture shows the routed chip of run r11 (`make build/gwadar/final.png`,
reduced to 1200 pixels): the PHY in the south-west corner with its own pad
segment, the four link buffers beside it, the eight frame banks in two
columns in the north-east, and the standard cells and wires between them.
`doc/images/gwadar_tree.png` shows the same chip after the clock tree.

**Status: not signed off.** The RTL is frozen at commit 26c43d3. The flow
runs from synthesis through the clock trees, timing repair in both modes,
global and detailed routing, an ECO stage for antennas, filler, GDS, seal
ring and fill, and `make signoff` runs the sign-off command and the
project's own checks on the result. Run r11, on the flow of commit 504d576,
is the first full pass: a routed GDS with no routing or antenna violation,
and a full `signoff run` whose misses stand in `signoff/pending` and below.
The figures in this file come from run r11 unless a row says otherwise.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| setup, every clock, extracted, sign-off's corners | no negative slack | -3.66 ns on 157 endpoints of core_clk (func, slow) | r11, `signoff run` |
| hold, both modes, every corner | no negative slack | -0.29 ns (func, fast, 260 endpoints), -0.30 ns (shift, fast, 261 endpoints) | r11, `signoff run` |
| output-port window, data minus forwarded clock at the pins | -3.5 ns to +1.0 ns at every corner | slow -3.378 to -0.437 ns, typical -2.677 to -0.543 ns, fast -2.188 to -0.557 ns | r11, `tests/signoff/port_window.sh` in `make signoff` |
| detailed routing | no violation | 0 violations after 9 iterations; 0 after the ECO | r11 |
| antennas | none over the rules | 382 nets after detailed routing, 0 after the ECO; `signoff run` antenna group passes | r11 |
| global routing | no overflow | 0 | r11 |
| signal layers | Metal1 to Metal5 | 0 routed segments above Metal5 (`tests/signoff/signal_layers.py`) | r11 |
| sustained output rate, workload run | at least 280 Msample/s | 290.0 Msample/s, no lost packet | bench `+test=workload` |
| bench runs on the RTL | all pass | 11 of 11 | `signoff run` bench group, r11 and landing checks |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | landing checks at dc803f2 |
| line and branch coverage | 90% | 99.1% and 98.7% | landing checks at dc803f2 |
| cells at synthesis, buffers and ties aside | at most 64,000 | passes the size check | r11, `signoff run` |
| core utilization | 52% at freeze | 51.9%: 1.316 mm2 of standard cells (fill and decap apart), SRAMs and PHY in a 6.096 mm2 core | r11, `tests/signoff/utilization.sh` |
| scan shift of the routed netlist, 20 MHz, PHY unlocked | every bit through both chains | 4,971 bits a chain, no mismatch or unknown | r11, `tests/scan/run.sh` in `make signoff` |
| four-state reset simulation of the routed netlist | passes | passes | r11, `tests/xprop/run.sh` in `make signoff` |
| metal density after fill | 35% to 60% | Metal2 24.7% (short); Activ 38.1%, GatPoly 16.8%, Metal1 38.7%, Metal3 39.5%, Metal4 41.9%, Metal5 39.0% | r11, `make gds` |
| static IR drop per core rail | 3% | VDD 1.24%, VSS 1.25% | r11, `signoff run` ir group |
| PHY supply loop drop at 80 mA | 12 mV, 6 mV a rail | 4.22 mV (VSSA 1.73 mV); every segment within the LEF's DC limits, worst TopMetal1 at 17.8% | r11, `tests/signoff/vdda_loop.py` on the command's ir tables |
| gate-level simulation of the routed netlist | every bench run passes | passes | r11, `signoff run` gatesim group |
| LVS | clean | six opens: IOVDD and IOVSS of the PHY pad segment, cxp_in[0] to cxp_in[3] | r11, `signoff run` |
| DRC | clean | 12 of 15 rule groups fail: fill density in 800 um windows (Activ, Metal1 to Metal5), global Metal2 density, and slits, spacing and TopVia2 size on four supply-pad straps | r11, `signoff run` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 11 groups pass, 13 fail only on open-item rows that the run showed stale (since removed), 8 open | r11, `signoff run`; `runs/signoff.csv` holds its figures |

The runs are recorded in `runs/`. The specification, the interface
specification and the design review table are in `doc/`.

## What is open

Every item below stands in `signoff/pending` with its figure and cause, and
the runs that found them are in `runs/`.

* **Timing.** Setup misses by up to 3.66 ns on 157 endpoints of the core
  clock at the slow corner, and hold by up to 0.30 ns on about 260 endpoints
  at the fast corner in each mode (run r11). The cause is the core clock's
  tree: the tree builder takes every wire as a straight line, but no wire
  crosses a bank northward, so trunk nets that link a buffer south of a bank
  to one in the channel north of it are routed round the column at three to
  four times their length (1.7 ns of skew at the fast corner on the global
  routes). The repair at global route then inserts hold buffers that
  legalization moves away from their paths. Tap buffers at the channels'
  mouths (runs r12, r13) and a floorplan without cells in the closed channels
  (run r15) did not cure it. Next: a clock trunk of the project's own that
  reaches each channel from its mouth, and a timing ECO stage on the routed
  database (the ECO stage exists and now repairs antennas only). The hold
  misses on the link buffers' write ports come from the SRAM's 0.93 ns hold
  time at the slow corner.
* **Electrical.** 129 pins drive more than 300 fF (hold and repair buffers far
  from their loads), and 48 clock pins in the out_clk domain see up to 1.04 ns
  of slew at the typical corner.
* **PHY connections.** The coax inputs `cxp_in[0..3]` are not routed between
  the analog pads and the PHY, and the PHY pad segment's own I/O pair is on
  the chip's IOVDD and IOVSS nets while the ring is cut round the segment, so
  grid, routing and LVS see them as opens.
* **DRC.** Fill density misses in 800 um windows on Activ and Metal1 to
  Metal5, global Metal2 density 24.7% against 35%, and slits, spacing and
  TopVia2 rules on four supply-pad straps drawn by the power-grid script.
* **`routing:top_layer`** is a fault of the sign-off command for a padded die:
  it counts the bond pads' TopMetal2 ports as signal routing. The row starts
  with 'tool:', and `tests/signoff/signal_layers.py`, which reads every routed
  segment of the DEF, stands in for it (0 segments above Metal5, and it fails
  on a DEF with one; run r11).
* **Design weaknesses** listed in the specification and the design review: a
  relocked link waits for the core only where links are grouped; short lock
  drops are not counted; the flush rule's second half is not in the RTL; the
  255-cycle timeout; the analog straps are drawn by script and not checked
  against the kit's deck on their own; coverage misses in the link receiver,
  the SPI target and the unpack lanes.
* **`make signoff`** ran once on run r11 (82 minutes from the ECO'd
  database: filler, reports, GDS, the command and the project's checks). Its
  project checks all pass; it ends with status 1 because the command's
  verdict is SIGNOFF FAIL. It has not been run from an empty build folder:
  run r11 built the earlier stages with the same make targets one by one.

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
| `make eco` | the ECO stage on the routed database: decaps cleared round the gates of nets that break an antenna rule, diodes, detailed routing again |
| `make finish` | filler, the final database, DEF and netlist, with extracted timing reports |
| `make gds` | the GDS with the kit's cells, seal ring and fill |
| `make signoff` | all of the above from a clean checkout, then `signoff run signoff/gwadar.toml` and the project's checks: scan shift and four-state reset simulations of the routed netlist, output-port window, clock-tree skew and insertion, utilization, and the `VDDA`/`VSSA` loop drop |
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
| `doc/` | the specification, interface specification and design review |
| `runs/` | the table of runs and a record of each run that decided something |

=========================
Gwadar-CXP hand-off files
=========================

Gwadar-CXP is handed to chip integration as one routed chip, ``gwadar_chip``,
with its 95 bond pads as the pins. ``make handoff`` builds the hand-off files
from the final database of a run and from the sign-off configuration, writes
them into ``$(BUILD_DIR)/handoff``, and then reads each of them back. The
chip is not signed off, so the files carry the open items that the README
lists.

Building the files
==================

Run the sign-off command on the final database first, because the hand-off
takes its parasitics from that run. Then run the hand-off target::

    make signoff
    make handoff NUM_THREADS=2 HANDOFF_RUN=r38

``HANDOFF_RUN`` names the run in the manifest, as its record in ``runs/``
does; without it the manifest's run column reads "not named".

The SPEF step compares the database that the sign-off run read with
``$(BUILD_DIR)/final.odb`` and stops when they differ. To hand off a run
that is already built without letting make check its stages again, mark the
final files as old, for example
``make handoff BUILD_DIR=build/r11 -o build/r11/final.odb -o build/r11/final.gds``.
``make handoff-check`` repeats the read-back checks alone. Their logs are in
``$(BUILD_DIR)/handoff_check``.

Files
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and origin
   * - ``gwadar_chip.gds``
     - The flow's final GDS with the kit's cells, the seal ring and fill.
       Its one top cell is ``gwadar_chip``.
   * - ``gwadar_chip.lef``
     - Abstract written by OpenROAD's ``write_abstract_lef
       -bloat_occupied_layers``. It holds the 3150 um square outline, the
       bond pads as pins on TopMetal2, and one obstruction over the chip on
       each layer from Metal1 to TopMetal2. The pins lie inside the
       TopMetal2 obstruction, since the pads are reached by bond wires.
       Each coax input ``cxp_in[0]`` to ``cxp_in[3]`` has a second pin
       shape, a 2 um square on its Metal2 route to the PHY beside the
       analog pad cell, which the final stage adds so that extraction
       reaches the port (``flow/coax_wires.tcl``); bond only to the
       TopMetal2 shape.
   * - ``gwadar_chip.v``
     - Final netlist as the flow wrote it, without filler cells.
   * - ``gwadar_chip.pg.v``
     - Final netlist with supply pins for LVS, written by ``write_verilog
       -include_pwr_gnd``, without filler cells.
   * - ``gwadar_chip_slow.spef``, ``_typ``, ``_fast``
     - Parasitics of each corner, copied from the sign-off command's run,
       which extracts the final database with the kit's rules and scales
       them for each corner.
   * - ``gwadar_chip_func.sdc``, ``_shift.sdc``
     - Constraints of each mode as signed off, with every clock propagated.
   * - ``gwadar_chip_func_ports.sdc``
     - The functional mode's port constraints for timing the Liberty
       models. They are the signed-off ones less the commands on inner pins
       and cells, and less the PHY's recovered clocks.
   * - ``gwadar_chip_slow.lib``, ``_typ``, ``_fast``
     - Liberty timing models of the chip in the functional mode, one a
       corner, written by OpenROAD's ``write_timing_model``.
   * - ``cxp_rx_phy.lef``, ``cxp_rx_phy_*.lib``
     - The PHY's abstract and timing views as the project wrote them.
   * - ``manifest.csv``
     - Each file with its size, SHA-256, origin, the run and the commit of
       the checkout that made it.

Timing models
=============

Each model is written in an OpenROAD session of its own with only its
corner's libraries and SPEF loaded. With several corners loaded, the fast
model would take the slow corner's delays and hide hold misses. The
constraints set no driving cell, since a driver's delay would be counted
into every arc. The models include the 1 ns input edges and exclude the
10 pF board load, which the output arcs take as a table of the load.

The model writer gives a clock generated on an output port arcs from that
port to itself. The flow therefore writes the model without the forwarded
clock ``out_fwd_clk`` and then gives the ``out_fwd_clk`` pin one negative
unate arc from ``out_clk``. Create the forwarded clock on the model's pin
again, as ``gwadar_chip_func_ports.sdc`` does.

The models hold no on-chip variation and no reconvergence credit. Apply
the 5% derates of the port constraints to their delay arcs. The setup and
hold arcs at the inputs are not derated, so they read more slack than the
chip has. The read-back check times every port path through each model and
flat through the routed netlist with the same SPEF, and allows 0.5 ns
between the two. The table gives the figures of run r11, as model slack
minus flat slack.

.. list-table:: Model against flat timing, run r11
   :header-rows: 1
   :widths: 22 26 26 26

   * - Paths
     - Slow
     - Typical
     - Fast
   * - To the output port, setup and hold
     - -0.234 to -0.050 ns
     - -0.148 to -0.029 ns
     - -0.100 to -0.019 ns
   * - From ``out_ready``, setup and hold
     - +0.381 to +0.441 ns
     - +0.239 to +0.288 ns
     - +0.159 to +0.204 ns
   * - SPI inputs and ``spi_miso``
     - 0.000 to +0.325 ns
     - 0.000 to +0.231 ns
     - 0.000 to +0.175 ns

The paths from ``rst_n`` and ``phy_rst_n`` and to ``irq`` are not compared.
Their bounds leave out the clock latency, which the models' arcs include.

Read-back checks
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it reads and holds
   * - ``tests/handoff/views.tcl``
     - OpenROAD reads the abstract and both netlists. The outline must be
       the die, every pin must have a shape on TopMetal2, and the
       netlists' ports must equal the abstract's pins.
   * - ``tests/handoff/timing.sh``
     - OpenSTA times the port paths through each model and flat with the
       constraints and SPEF, as in the table above.
   * - ``tests/handoff/gds.py``
     - KLayout reads the GDS. It must have the one top cell, a seal ring,
       the abstract's outline, and one label inside each of the 95 pin
       shapes.

On the files of run r11 all five checks passed. ``make handoff`` took 2
minutes 48 seconds at two threads from an empty hand-off folder, of which
the checks took 1 minute 31 seconds.

============================
Gwadar-CXP integration notes
============================

Gwadar-CXP is a four-link CoaXPress frame-grabber receiver on one 3150 um
square die in IHP SG13G2. It sits on the frame-grabber board between up to
four cameras and the host FPGA. The coax inputs enter a receive PHY in the
south-west corner, and finished lines leave on a 48-bit output port at
100 MHz with a forwarded clock. You configure the chip over SPI. The die has
95 ring pads and is assembled in a 100-lead QFN.

These notes give you what you need to put the die in its package and on the
board. What the pins do cycle by cycle is in the *Gwadar-CXP interface
specification*, and the design behind it in the *Gwadar-CXP specification*.

The chip is not signed off. Every figure below names the run that made it.
Run r20 went from synthesis to GDS at commit 6429c0c, and then through the
sign-off command and the project's checks, with an ECO stage that repaired
antennas only. Run r22, the closure run, went from synthesis to GDS with
the timing and electrical repair on extracted routes in its ECO stage; its
pads, pad map and bond list are the same as r20's, and the tables below
keep r20's figures where they were measured on r20. Both runs' misses are
listed in `Known limits and open items`_ and in their run records.

Pins
====

Every signal goes through a kit I/O cell. Digital pads switch between IOVSS
and IOVDD, which is 3.3 V nominal and 3.0 V to 3.6 V across the corners that
sign-off times. Their core side runs on VDD, 1.2 V nominal and 1.08 V to
1.32 V across the same corners. The PHY's eleven pads form a ring segment of
their own on the south edge, described below.

Leads are numbered counter-clockwise seen from the top, lead 1 at the north
end of the west side, as the package is assumed in `Pad map and bonding`_.
EP is the exposed pad.

.. list-table:: Signal pins by lead (run r20)
   :header-rows: 1
   :widths: 10 22 7 21 14 26

   * - Lead
     - Pin
     - Dir
     - Pad cell
     - Level
     - Function
   * - 5
     - ``irq``
     - out
     - ``sg13g2_IOPadOut16mA``
     - IOVDD
     - Interrupt, active high
   * - 6
     - ``spi_miso``
     - out
     - ``sg13g2_IOPadOut16mA``
     - IOVDD
     - SPI data out
   * - 7
     - ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
     - IOVDD
     - SPI data in
   * - 8
     - ``spi_cs_n``
     - in
     - ``sg13g2_IOPadIn``
     - IOVDD
     - SPI select, active low
   * - 9
     - ``spi_sclk``
     - in
     - ``sg13g2_IOPadIn``
     - IOVDD
     - SPI clock, mode 0
   * - 12
     - ``core_clk``
     - in
     - ``sg13g2_IOPadIn``
     - IOVDD
     - Core clock, 115 MHz
   * - 13
     - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - IOVDD
     - Chip reset, active low, asynchronous
   * - 16
     - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - IOVDD
     - Low in functional use
   * - 17
     - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - IOVDD
     - Low in functional use
   * - 18, 19
     - ``scan_in[1]``, ``scan_in[0]``
     - in
     - ``sg13g2_IOPadIn``
     - IOVDD
     - Scan chain inputs, low in functional use
   * - 20
     - ``phy_rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - IOVDD
     - PHY reset, active low, straight to the PHY
   * - 28, 29, 31, 32
     - ``cxp_in[0]``, ``cxp_in[1]``, ``cxp_in[2]``, ``cxp_in[3]``
     - analog
     - ``sg13g2_IOPadAnalog``
     - PHY segment
     - Coax inputs of links 0 to 3, straight to the PHY
   * - 30
     - ``phy_refclk``
     - in
     - ``sg13g2_IOPadIn``
     - IOVDD_PHY, core side on VDDA
     - PHY reference clock
   * - 37 to 42, 45 to 50
     - ``out_data[0]`` to ``[5]``, ``out_data[6]`` to ``[11]``
     - out
     - ``sg13g2_IOPadOut30mA``
     - IOVDD
     - Output port data
   * - 51 to 59, 67 to 75
     - ``out_data[12]`` to ``[20]``, ``out_data[21]`` to ``[29]``
     - out
     - ``sg13g2_IOPadOut30mA``
     - IOVDD
     - Output port data
   * - 61
     - ``out_valid``
     - out
     - ``sg13g2_IOPadOut30mA``
     - IOVDD
     - Beat valid
   * - 62
     - ``out_line_start``
     - out
     - ``sg13g2_IOPadOut30mA``
     - IOVDD
     - First beat of a line
   * - 63
     - ``out_clk``
     - in
     - ``sg13g2_IOPadIn``
     - IOVDD
     - Output clock from the host, 100 MHz
   * - 64
     - ``out_fwd_clk``
     - out
     - ``sg13g2_IOPadOut30mA``
     - IOVDD
     - Forwarded clock, ``out_clk`` inverted and delayed
   * - 65
     - ``out_frame_end``
     - out
     - ``sg13g2_IOPadOut30mA``
     - IOVDD
     - Last beat of a frame
   * - 76
     - ``out_ready``
     - in
     - ``sg13g2_IOPadIn``
     - IOVDD
     - Stop request from the host, active low
   * - 77 to 85, 88 to 96
     - ``out_data[30]`` to ``[38]``, ``out_data[39]`` to ``[47]``
     - out
     - ``sg13g2_IOPadOut30mA``
     - IOVDD
     - Output port data
   * - 97 to 100
     - ``out_sid[0]`` to ``out_sid[3]``
     - out
     - ``sg13g2_IOPadOut30mA``
     - IOVDD
     - Context number of the line

The chip is built with four contexts, so ``out_sid[3:2]`` are tied low. Tie
``test_mode``, ``scan_en`` and ``scan_in[1:0]`` low on the board, or drive
them from a test header that holds them low in use. Every output is timed
into a 10 pF board load.

.. list-table:: Supplies (run r20)
   :header-rows: 1
   :widths: 14 20 18 48

   * - Net
     - Leads
     - Nominal
     - Feeds
   * - ``VDD``
     - 11, 66, 86
     - 1.2 V
     - Core logic and SRAMs, and the core side of every pad outside the PHY
       segment.
   * - ``VSS``
     - 10, EP (east and north)
     - 0 V
     - Core ground.
   * - ``IOVDD``
     - 15, 43, 60, 87
     - 3.3 V
     - I/O ring outside the PHY segment.
   * - ``IOVSS``
     - 14, 44, EP (east and north)
     - 0 V
     - I/O ground outside the PHY segment.
   * - ``IOVDD_PHY``
     - 35
     - 3.3 V
     - I/O rail of the PHY segment. Join it to ``IOVDD`` on the board.
   * - ``IOVSS_PHY``
     - 36
     - 0 V
     - I/O ground of the PHY segment. Join it to ``IOVSS`` on the board.
   * - ``VDDA``
     - 26, 34
     - 1.2 V, 80 mA
     - The PHY alone. It never joins the core grid.
   * - ``VSSA``
     - 27, 33
     - 0 V
     - The PHY's analog ground. It does not touch the exposed pad.

The PHY segment has an unfilled gap at each end, so its ring rails are cut
off from the rest of the ring. In that segment the core-side rails carry
``VDDA`` and ``VSSA``, and the segment's own I/O pair feeds its I/O rails as
the supply nets ``IOVDD_PHY`` and ``IOVSS_PHY``. Run r20 is the first full
run with these two nets. Its sign-off grid check finds no supply pin cut
off, and its LVS finds 11 opens, as many as the routing check finds on
signal nets (see `Known limits and open items`_). The bond list gives
leads 35 and 36 on ``IOVDD_PHY`` and ``IOVSS_PHY`` (see `Pad map and
bonding`_).

The specification leaves it to the PHY's designers whether ``VSSA`` and
``VSS`` need a diode link on the die for ESD. Until they decide, you choose
where the board joins the analog and digital grounds.

Pad map and bonding
===================

*Pad map and bond list* gives the lead of every pad, its bond pad centre and
the length and angle of its wire. The list is written from run r20's DEF,
and the bond check passes on it with no crossing wire. The
package figures there are assumptions for an ordinary 12 x 12 mm QFN with 25
leads a side, because no package drawing has been chosen yet. When the
assembly house's drawing arrives, the list is regenerated from it.

* The west side holds 16 pads, the south side 25 (the PHY segment's 11,
  then 14), east 27 and north 27.
* Four ground pads are bonded down to the exposed pad instead of a lead.
  They are ``u_pad_iovss_east`` and ``u_pad_vss_east`` on the east edge and
  ``u_pad_vss_north`` and ``u_pad_iovss_north`` on the north edge. The
  exposed pad therefore joins ``VSS`` and ``IOVSS`` in the package, and you
  must solder it to the board's ground plane.
* Leads 1 to 4 and 21 to 25 carry no wire. They are named NC and can be left
  open on the board.
* In all, 91 pads are bonded to leads, 4 are bonded down and 9 leads are
  unused.
* In run r20 the steepest wire leaves ``u_pad_vdda_0`` at 41.1 degrees
  against a limit of 45 degrees. Wires to leads are 4.13 to 5.48 mm long in
  plan view, so confirm them against the assembly house's limit for the wire
  chosen.

On run r20's final DEF the bond check ``tests/signoff/bond_wires.py`` finds
0 crossing pairs among the 95 wires, but fails with 2 faults. The list puts
``u_pad_iovdd_phy`` and ``u_pad_iovss_phy`` on ``IOVDD`` and ``IOVSS``, where
run r20 has ``IOVDD_PHY`` and ``IOVSS_PHY``. Until the list is written again
from run r20's DEF, take the nets of leads 35 and 36 from the supply table
above.

Clocks
======

All clocks are asynchronous to each other. The constraints take 1 ns edges
from the board on every input.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 14 14 22 34

   * - Clock
     - Pin
     - Frequency
     - Source
     - Notes
   * - ``core_clk``
     - lead 12
     - 115 MHz
     - Board
     - Also the only clock in scan shift, at 20 MHz.
   * - ``out_clk``
     - lead 63
     - 100 MHz
     - Host FPGA
     - Launches the output port.
   * - ``out_fwd_clk``
     - lead 64
     - 100 MHz
     - The chip
     - ``out_clk`` inverted and delayed. The host captures on its rising
       edge.
   * - ``spi_sclk``
     - lead 9
     - Up to 20 MHz
     - Host
     - Runs only while ``spi_cs_n`` is low.
   * - ``phy_refclk``
     - lead 30
     - PHY data sheet
     - Board
     - Goes straight to the PHY and is not timed on the chip.
   * - ``rx0_clk`` to ``rx3_clk``
     - none
     - 125 MHz
     - PHY
     - Recovered clocks, inside the chip.

The constraints budget 0.26 ns of setup uncertainty on ``core_clk`` and 3%
of the period on the other clocks. The frequency and jitter of
``phy_refclk`` are the PHY's and are not stated in the specification.

Reset and power-up
==================

The specification sets no order between the supplies. ``rst_n`` resets every
domain asynchronously, so you can hold it low while the supplies come up.
Then bring the chip up in this order.

#. Hold ``spi_cs_n`` high, and start ``core_clk`` and ``out_clk``.
#. Release ``rst_n``. Each clocked domain leaves reset through its own
   synchronizer and acts on its inputs from the third rising edge of its own
   clock after the release, so a domain whose clock starts later leaves reset
   later. ``spi_cs_n`` must be high when ``rst_n`` rises.
#. Start the first SPI frame 100 ns or more after ``rst_n`` rises. That frame
   is served in full, so a write in it takes effect and reads back.
#. Release ``phy_rst_n``. It goes straight to the PHY's reset, independently
   of the core, and the specification ties it to no other step. The
   recovered clock of channel N runs whenever ``rxN_en`` and the PHY's reset
   are high, locked or not.
#. Write ``CONTROL.group_mode`` and the ``CTX_BIND_c`` registers, then set
   ``CONTROL.link_en`` for the links in use. Every link is disabled after
   ``rst_n``, and ``link_en`` drives the PHY's ``rxN_en``. Leave ``link_en``
   clear for a link that carries no traffic.

The software resets of each link, the core datapath and the output port are
bits of the ``RESET`` register. What each reset does alone, and the first
access after each one ends, are given in the *Gwadar-CXP specification*,
section "Resets". The register map is in the *Gwadar-CXP interface
specification*, section "Registers".

Timing at the pins
==================

The figures below are from run r20, timed with the sign-off command's
extracted parasitics and 5% on-chip variation at the slow (1.08 V, 125 C),
typical and fast corners. The budgets are those of the *Gwadar-CXP interface
specification*, section "Port timing".

Output port
-----------

The host captures ``out_data``, ``out_sid``, ``out_valid``,
``out_line_start`` and ``out_frame_end`` on the rising edge of
``out_fwd_clk``. The interface asks for 4.0 ns of setup and 1.5 ns of hold at
the pins into 10 pF, which is a window of -3.5 ns to +1.0 ns for data minus
clock. The window script ``tests/signoff/port_window.sh`` in
``make signoff`` measures it on the routed chip. The slack is the sign-off
command's own figure for the same ports.

.. list-table:: Output port at the pins (run r20)
   :header-rows: 1
   :widths: 13 25 16 16 15 15

   * - Corner
     - Data minus clock
     - Setup offered
     - Hold offered
     - Setup slack
     - Hold slack
   * - Slow
     - -3.551 to -0.367 ns
     - 5.367 ns
     - 1.449 ns
     - +1.211 ns
     - +0.012 ns
   * - Typical
     - -2.807 to -0.509 ns
     - 5.509 ns
     - 2.193 ns
     - +1.353 ns
     - +0.714 ns
   * - Fast
     - -2.288 to -0.550 ns
     - 5.550 ns
     - 2.712 ns
     - +1.346 ns
     - +1.206 ns

"Setup offered" is the time by which data lead the capturing edge of
``out_fwd_clk`` at the pins, and "hold offered" the time by which they trail
the edge before. At the slow corner ``out_fwd_clk`` rises 9.282 to 10.296 ns
after the ``out_clk`` edge that launches the data, and the data pins change
6.745 to 8.915 ns after it. The hold at the slow corner misses. There
``out_data[1]`` trails the previous edge by 1.449 ns against the 1.5 ns
asked, 0.051 ns short, so the window script fails on run r20 (see `Known
limits and open items`_). The other five margins hold. ``out_sid[3:2]`` are
tied low and are not timed.

Each beat with ``out_valid`` high at a rising edge of ``out_fwd_clk`` is a
transfer that the host must take, and ``out_ready`` is a stop request with
at most one beat after a low sample. The rule is given in the *Gwadar-CXP
interface specification*, section "Transfer rule".

SPI and the other ports
-----------------------

These slacks come from the flat timing session of the hand-off check
(``tests/handoff/port_timing.tcl``), run on run r20's routed netlist with
the sign-off command's parasitics and the constraints as signed off. Its
output-port slacks equal those in the table above. The worst setup-side path
from ``spi_cs_n`` is the recovery of the SPI bit counter's reset, which the
command reports with the same figures.

.. list-table:: Slack at the other ports (run r20)
   :header-rows: 1
   :widths: 16 32 13 13 13 13

   * - Pin
     - Budget
     - Check
     - Slow
     - Typical
     - Fast
   * - ``spi_mosi``
     - Input delay up to 20 ns after ``spi_sclk`` falls
     - setup
     - +2.394 ns
     - +2.535 ns
     - +2.653 ns
   * - ``spi_cs_n``
     - Input delay up to 20 ns after ``spi_sclk`` falls
     - setup
     - +1.389 ns
     - +1.927 ns
     - +2.261 ns
   * - ``spi_cs_n``
     -
     - hold
     - +0.830 ns
     - +0.435 ns
     - +0.233 ns
   * - ``spi_miso``
     - Output delay 10 ns before ``spi_sclk`` rises, 10 pF
     - setup
     - +5.080 ns
     - +8.032 ns
     - +9.589 ns
   * - ``out_ready``
     - Input delay up to 4.5 ns after ``out_clk`` rises
     - setup
     - +1.596 ns
     - +2.921 ns
     - +3.601 ns
   * - ``out_ready``
     -
     - hold
     - +1.387 ns
     - +0.604 ns
     - +0.226 ns
   * - ``irq``
     - 8.0 ns from its register, a level
     - setup
     - +2.395 ns
     - +4.591 ns
     - +5.655 ns

Hold at ``spi_mosi`` and ``spi_miso`` has more than 24 ns of slack at every
corner. ``spi_cs_n`` must stay high for at least 100 ns between frames.

Test mode and scan
==================

With ``test_mode`` high every clock domain runs on ``core_clk`` through the
clock muxes, and every asynchronous reset comes straight from ``rst_n``, so
an unlocked PHY or a software reset cannot disturb a chain. A tester can
therefore shift with no signal on the coax inputs. Release ``rst_n`` well
before shifting starts.

.. list-table:: Scan set-up
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Setting
   * - ``test_mode``, ``scan_en``
     - High while shifting
   * - Shift clock
     - ``core_clk`` at 20 MHz (50 ns)
   * - Chain 0
     - From ``scan_in[0]`` (lead 19) to ``out_data[0]`` (lead 37)
   * - Chain 1
     - From ``scan_in[1]`` (lead 18) to ``out_data[1]`` (lead 38)
   * - Chain length
     - 4,871 shift cycles each. Chain 0 holds 4,872 scan flops, one of them
       on the falling edge, and 6 lockup latches. Chain 1 holds 4,871 scan
       flops. (Run r20, routed netlist.)
   * - Tester budget
     - 10 ns on every input and output against ``core_clk`` at its pin

The chains use lockup latches where they pass from one clock tree to the
next, and the SRAMs and the PHY are not on them. All 9,743 flops of the chip
are scan flops on one of the two chains. The scan shift simulation
(``tests/scan/run.sh``) traces both chains in the routed netlist and shifts
4,971 bits through each, 100 more than its length, at 20 MHz with every PHY
channel unlocked. On run r20's netlist it passes with no mismatch or
unknown. The shift mode's timing misses of run r20 are listed in `Known limits and open
items`_.

Power and IR drop
=================

The sign-off command measures power on the routed netlist of run r20 with
its extracted parasitics, in the functional mode at the typical corner. The
activity comes from the testbench's sustained workload run
(``+test=workload``, 182.3 us simulated), which drives one four-link
camera at 285 Msample/s and sends 290.0 Msample/s. Glitches are not counted,
and the PHY's power is the data sheet's 96 mW (80 mA at 1.2 V), which the
project's PHY timing views carry as the PHY's leakage on ``VDDA``. The
figures are therefore estimates.

.. list-table:: Power on the workload run (run r20)
   :header-rows: 1
   :widths: 50 50

   * - Group
     - Power
   * - Total
     - 308.1 mW
   * - Macros (PHY and SRAMs)
     - 97.3 mW
   * - Pads
     - 105.7 mW
   * - Clock network
     - 48.6 mW
   * - Registers
     - 46.1 mW
   * - Combinational logic
     - 10.4 mW

These figures are the sign-off command's summary of run r20. The total
counts the PHY once. Of the macro figure, 96.1 mW is the
PHY and 1.2 mW the twelve SRAMs. Of the pad figure, 72.9 mW is in the 56
output-port pads driving their 10 pF loads, 15.8 mW of it in
``out_fwd_clk``, and 32.7 mW is put on the four coax pads. The workload's
activity gives the coax nets no toggles, and that figure, the same as in
run r17, is not explained yet.

.. list-table:: Static IR drop at that power (run r20)
   :header-rows: 1
   :widths: 22 30 22 26

   * - Net
     - Worst drop
     - Limit
     - Check
   * - ``VDD``
     - 14.3 mV (1.19%)
     - 36 mV (3%)
     - sign-off ir group
   * - ``VSS``
     - 14.3 mV (1.19%)
     - 36 mV (3%)
     - sign-off ir group
   * - ``VDDA``
     - 1.25 mV
     - 6 mV
     - ``tests/signoff/vdda_loop.py``
   * - ``VSSA``
     - 0.87 mV
     - 6 mV
     - ``tests/signoff/vdda_loop.py``
   * - ``VDDA`` to ``VSSA`` loop
     - 2.11 mV at 80 mA
     - 12 mV
     - ``tests/signoff/vdda_loop.py``

The drops are static, with ideal supplies at the pads, and the pads' own
current is left out. ``IOVDD`` and ``IOVSS`` are not analysed, since they
feed no logic cell or macro. On the analog straps the worst segment carries
8.9% of its DC current-density limit (TopMetal1, ``VSSA``). The analog loop
is described in the *Gwadar-CXP receive PHY interface*, section "Analog
supply".

Hand-off files
==============

``make handoff`` builds the hand-off files from a run's final database and
its sign-off run, and then reads each one back. The *Gwadar-CXP hand-off
files* document lists them with their origin, in section "Files", and says
how to use the timing models, in section "Timing models".

.. list-table:: Hand-off files
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``gwadar_chip.gds``
     - Routed chip with the kit's cells, seal ring and fill
   * - ``gwadar_chip.lef``
     - Abstract, with the 95 bond pads as pins on TopMetal2
   * - ``gwadar_chip.v``, ``gwadar_chip.pg.v``
     - Final netlist, without and with supply pins
   * - ``gwadar_chip_slow.spef``, ``_typ``, ``_fast``
     - Parasitics of each corner, from the sign-off run
   * - ``gwadar_chip_func.sdc``, ``_shift.sdc``, ``_func_ports.sdc``
     - Constraints of each mode as signed off, and the port constraints for
       the timing models
   * - ``gwadar_chip_slow.lib``, ``_typ``, ``_fast``
     - Timing models of the functional mode, one a corner
   * - ``cxp_rx_phy.lef``, ``cxp_rx_phy_*.lib``
     - The PHY's abstract and timing views as the project wrote them from
       the data sheet
   * - ``manifest.csv``
     - Size, SHA-256, origin, run and commit of every file

When you time the models, create ``out_fwd_clk`` again on the model's pin
and apply the 5% derates of the port constraints, as the port constraints
file does. On the files of run r20 every port path through the models lies
within 0.5 ns of the flat timing at each corner, and all five read-back
checks pass.
The PHY views are the project's own, so the figures that rest on them change
when the analog team's views replace them (see the *Gwadar-CXP receive PHY
interface*, section "Source of the figures").

Known limits and open items
===========================

The sign-off command's verdict on run r20 is SIGNOFF FAIL. Each item below
is a check of the command or a project check that fails on run r20. Where
the last column says nothing else, the item stands in the open items of the
sign-off configuration.

.. list-table:: Open items (run r20)
   :header-rows: 1
   :widths: 20 42 38

   * - Item
     - Figure
     - Cause and next step
   * - Setup, ``core_clk``
     - -2.19 ns on 107 endpoints, -64.4 ns in all (functional mode, slow
       corner), worst from the crossbar's ``read_held_q[2]`` to
       ``return_data_q[0][28]``
     - Run r20's ECO stage ran without the timing ECO (``ECO_TIMING=0``).
       A first attempt with it brought the functional setup to -0.214 ns
       before its routing, but its detailed route left 21 violations and
       stopped the stage.
   * - Hold
     - -0.007 ns on one endpoint in each mode (fast corner), the scan input
       of the SPI target's ``read_shift_q[11]``
     - The ECO stage repaired only antennas in run r20.
   * - Recovery in shift
     - -0.92 ns on 6 endpoints from ``rst_n`` to the banks' enable
       registers, -4.57 ns in all (slow)
     - As for setup. The timing ECO before its routing brought shift mode
       to +0.829 ns.
   * - Output port hold at the pins
     - ``out_data[1]`` trails the previous edge of ``out_fwd_clk`` by
       1.449 ns against 1.5 ns (slow). The window script fails
     - The ``out_clk`` tree clocks ``port_data[1]`` 0.51 ns before the
       mean of the port registers (see port skew). A project check, not in
       the open items of the configuration.
   * - Port skew
     - ``out_clk`` 0.507 ns against 0.5 ns (2 of 54 port registers,
       functional, slow), ``core_clk`` 1.792 ns against 1.5 ns in shift
       mode (33 of 56 port registers, slow)
     - Run r20 is the first full run with the output port's leaf buffers
       balanced, and ``port_data[1]`` is still clocked early. Not diagnosed
       further yet.
   * - Clock slew
     - 12 clock pins of the SPI target up to 545 ps against 150 ps
       (typical), worst ``read_shift_q[15]``
     - ``spi_sclk_p2c``, the SPI clock from its pad, is one of the nets
       without full parasitics (see parasitics). The ``out_clk`` slew of
       run r17 is gone, and no clock net is over its fanout limit.
   * - Load and slew
     - 128 pins drive more than 300 fF, worst 536 fF at ``place23207``
       (slow). Slew misses on 204 pins at the slow corner, the worst the
       four ``cxp_in`` pins of the PHY at 150 ns, which have no parasitics
     - The routing stage's repair does not see the routed loads, and the
       timing ECO did not run.
   * - Signal opens
     - Routing finds 11 of 76,420 signal nets open, and LVS the same count,
       among them ``scan_en_p2c``, ``scan_lockup_0_2_q`` and
       ``u_core.gen_link[3].u_link_rx.relock_wait_q``
     - In each open that the checks name, the piece cut off holds an
       antenna diode of the ECO stage's repair (``ANTENNA_10`` on
       ``net26699``, for example), and on ``net30409`` also the buffer
       ``fanout29719``. The ECO stage's legalization moved the routing
       stage's 3,610 diodes off their wires. The flow locks them since,
       not yet in a full run.
   * - Parasitics
     - 15 nets have no or partial parasitics at each corner:
       ``cxp_in[0]`` to ``cxp_in[3]``, and 11 other signal nets, among
       them those that routing and LVS find open
     - The command's extraction reads only regular wiring, and the flow
       draws the coax routes as special wires. ``tests/signoff/coax_routes.py``
       stands in for them and gives each route 1.143 ohm and 2.79 fF on
       22.2 um of Metal2.
   * - Bond list
     - 2 faults in the bond check of ``make signoff`` on run r20
     - The release commit's list came from run r17 and put leads 35 and 36
       on ``IOVDD`` and ``IOVSS``. The list is now written from run r20 and
       passes. A project check, not in the open items of the configuration.
   * - Antenna
     - 0 nets break an antenna rule. The check fails because the open
       items of the configuration held a row for it
     - The row is removed since.
   * - RTL against the final netlist
     - 451 of 9,816 registers' next states differ from the RTL, and 76
       registers of the RTL and 54 of the netlist find no partner (scan off)
     - Run r17's database passes the same check with the same command
       and the same synthesized netlist, so the 11 open nets are the likely
       cause. Not shown yet.
   * - Supply grid
     - 0 pins cut off on every supply net. The check fails because the
       open items of the configuration held a row for run r17's ``IOVDD``
       and ``IOVSS`` pieces
     - The row is removed since.
   * - DRC
     - Activ (AFil.g2) and Metal1 (M1Fil.h) coverage under 25% in the
       800 um window at (800, 400) um over the PHY and the south pads. The
       fill's 5 nm grid rules pass
     - The fill leaves the pad cells and the PHY's keep-out empty, which
       this window holds mostly. Not fixed yet.
   * - Top-layer check
     - The command counts the bond pads' TopMetal2 ports of 75 nets as
       signal routing
     - A fault of the command. ``tests/signoff/signal_layers.py`` stands in
       and finds 0 of 1,253,695 routed segments above Metal5.
   * - Package
     - Package figures are assumed
     - No package drawing yet. Not in the open items of the configuration.
   * - Supply order and PHY reset
     - Not specified
     - The supply sequence and the PHY's reset timing are for the PHY's
       data sheet. Not in the open items of the configuration.

The design also has known limits and weaknesses. The rules that bind the
cameras and the host are given with their reasons in the *Gwadar-CXP
interface specification*, section "Stream rules", and the open races in the
*Gwadar-CXP specification*, section "Model checks and open races".

* A stream packet carries at most 512 bytes of payload, and a line at most
  2,048 samples with four contexts.
* A relocked link waits for the core only where links are grouped. In a
  one-link group it takes packets from the third ``rxN_clk`` edge after its
  lock rises.
* A lock drop shorter than one pointer handshake, about 60 ns, can pass
  unseen and uncounted.
* A link reset shorter than a lane's read of one packet leaves the flush
  undone, because the second half of the flush rule is not in the RTL.
* A group that starts in mid-traffic after its 255-cycle wait can start at a
  short packet while an earlier long one is still arriving.
* The analog straps are drawn by script and are not checked against the
  kit's deck on their own.
* Coverage misses that a bench run could reach remain in the link receiver,
  the SPI target and the unpack lanes (99.1% of lines and 98.7% of branches
  covered, sign-off run of r20).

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
The RTL is frozen at commit 96faa4b, which bounds the wait for a disabled
link's owed commit and discards a commit that crosses after its group has
passed the tag. Its last sign-off run, r46, is ``make signoff
SIGNOFF_ARGS=--record`` at the default settings on commit 3c960e1, with no
other setting. Its stages up to detailed routing are those of run r45, a
clean run from an empty build folder whose inputs are unchanged since. The
global route stage routes the core and SPI clock trees ahead of the signal
nets, and no clock net of either tree takes a detour. The ECO stage
repaired antennas and then timing and electrical limits on the extracted
routes in three rounds, and left no setup, hold or limit miss on its own
extraction. The final stage carries the four coax routes from the analog
pads to the PHY as regular wiring, with each coax port's pin reaching onto
its route and a join across the bond pad's edge, so that extraction
reaches every pin of these nets. The sign-off command ended with this
verdict on run r46::

   SIGNOFF FAIL gwadar (not signed off): 28 passed; failed: clocks; open: routing; not applicable: lock, frozen, levels, record

The clocks group fails on the functional ``out_clk`` port skew at the slow
and typical corners (see `Known limits and open items`_). The lock group
does not apply in the run's folder, which lies outside the project's
checkout; in the checkout it passes on the same locked files. The
project's checks after the command passed, and ``make signoff`` reported
status 2 for the command's verdict. Figures that name runs r36, r39, r40
or r42 are of earlier layouts and were not measured again on r46. The
pads and the pad map have not changed since run r20, and the bond list
written from run r25's DEF still holds: the bond wire check passes on run
r46's final DEF (see `Pad map and bonding`_). The open items are listed in
`Known limits and open items`_ and in the run records.

Pins
====

Every signal goes through a kit I/O cell. Digital pads switch between IOVSS
and IOVDD, which is 3.3 V nominal and 3.0 V to 3.6 V across the corners that
sign-off times. Their core side runs on VDD, 1.2 V nominal and 1.08 V to
1.32 V across the same corners. The PHY's eleven pads form a ring segment of
their own on the south edge, described below.

Leads are numbered counter-clockwise seen from the top, lead 1 at the north
end of the west side, as the package is assumed in `Pad map and bonding`_.
EP is the exposed pad. The leads below are those of the bond list, and the
pad cells were read from run r36's final DEF.

.. list-table:: Signal pins by lead (bond list of r25, pad cells of r36)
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

.. list-table:: Supplies (bond list of r25, nets checked on r36)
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
the supply nets ``IOVDD_PHY`` and ``IOVSS_PHY``. In run r36 the sign-off
grid check finds each of the eight supply nets fed from its pads, with no
pin or shape cut off, and LVS passes with no open or short. The bond list
gives leads 35 and 36 on ``IOVDD_PHY`` and ``IOVSS_PHY`` (see `Pad map and
bonding`_).

The specification leaves it to the PHY's designers whether ``VSSA`` and
``VSS`` need a diode link on the die for ESD. Until they decide, you choose
where the board joins the analog and digital grounds.

Pad map and bonding
===================

*Pad map and bond list* gives the lead of every pad, its bond pad centre and
the length and angle of its wire. The list was written from run r25's DEF
(``make bond-list``), and the pads have not moved since. Written again from
run r36's final DEF, the list is the same row for row. The package figures
there are assumptions for an ordinary 12 x 12 mm QFN with 25 leads a side,
because no package drawing has been chosen yet. When the assembly house's
drawing arrives, the list is regenerated from it.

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
* In the bond list of run r25 the steepest wire leaves ``u_pad_vdda_0`` at
  41.09 degrees against a limit of 45 degrees. Wires to leads are 4.13 to
  5.48 mm long in plan view, so confirm them against the assembly house's
  limit for the wire chosen.

On run r36's final DEF the bond check ``tests/signoff/bond_wires.py``
(``make bond-check``) passes with 0 faults. The place, side and net of every
pad in the list equal those in the DEF, and 0 pairs of the 95 wires cross.
The list puts leads 35 and 36 (``u_pad_iovdd_phy`` and ``u_pad_iovss_phy``)
on ``IOVDD_PHY`` and ``IOVSS_PHY``.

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
It must stay low for at least 10 ns, which is longer than the 8.0 ns within
which the constraints bring it to the reset pins. No clock needs to run
while it is low.
Then bring the chip up in this order.

#. Hold ``spi_cs_n`` high, and start ``core_clk`` and ``out_clk``.
#. Release ``rst_n``. Each clocked domain leaves reset through its own
   synchronizer and acts on its inputs from the third rising edge of its own
   clock after the release, so a domain whose clock starts later leaves reset
   later. ``core_clk`` and ``out_clk`` may also start after ``rst_n`` rises.
   ``spi_cs_n`` must be high when ``rst_n`` rises.
#. Start the first SPI frame 100 ns or more after ``rst_n`` has risen and
   ``core_clk`` has started. That frame is served in full, so a write in it
   takes effect and reads back.
#. Release ``phy_rst_n``. It goes straight to the PHY's reset, independently
   of the core, and the specification ties it to no other step. The
   recovered clock of channel N runs whenever ``rxN_en`` and the PHY's reset
   are high, locked or not, and may stop while either is low. Asserting
   ``phy_rst_n`` again later acts on the core as a lock loss on every
   enabled link.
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

The figures below are from run r36, timed on its final database with the
sign-off command's extracted parasitics and 5% on-chip variation at the slow
(1.08 V, 125 C), typical and fast corners. The budgets are those of the
*Gwadar-CXP interface specification*, section "Port timing".

Output port
-----------

The host captures ``out_data``, ``out_sid``, ``out_valid``,
``out_line_start`` and ``out_frame_end`` on the rising edge of
``out_fwd_clk``. The interface asks for 4.0 ns of setup and 1.5 ns of hold at
the pins into 10 pF, which is a window of -3.5 ns to +1.0 ns for data minus
clock. The window script ``tests/signoff/port_window.sh`` in
``make signoff`` measures it on the routed chip. The slack comes from the
same timing session and equals the sign-off command's own output setup and
hold slack for these ports.

.. list-table:: Output port at the pins (run r36)
   :header-rows: 1
   :widths: 13 25 16 16 15 15

   * - Corner
     - Data minus clock
     - Setup offered
     - Hold offered
     - Setup slack
     - Hold slack
   * - Slow
     - -3.250 to -0.486 ns
     - 5.486 ns
     - 1.750 ns
     - +1.287 ns
     - +0.280 ns
   * - Typical
     - -2.614 to -0.645 ns
     - 5.645 ns
     - 2.386 ns
     - +1.448 ns
     - +0.886 ns
   * - Fast
     - -2.155 to -0.670 ns
     - 5.670 ns
     - 2.845 ns
     - +1.439 ns
     - +1.327 ns

"Setup offered" is the time by which data lead the capturing edge of
``out_fwd_clk`` at the pins, and "hold offered" the time by which they trail
the edge before. At the slow corner ``out_fwd_clk`` rises 8.946 to 9.908 ns
after the ``out_clk`` edge that launches the data, and the data pins change
6.658 to 8.460 ns after it. All six margins hold, and the window script
passes on run r36. The smallest margin is the hold at the slow corner, where
``out_data[15]`` trails the previous edge by 1.750 ns against the 1.5 ns
asked. ``out_sid[3:2]`` are tied low and are not timed.

Each beat with ``out_valid`` high at a rising edge of ``out_fwd_clk`` is a
transfer that the host must take, and ``out_ready`` is a stop request with
at most one beat after a low sample. The rule is given in the *Gwadar-CXP
interface specification*, section "Transfer rule".

SPI and the other ports
-----------------------

These slacks come from the flat timing session of the hand-off check
(``tests/handoff/port_timing.tcl``), run on run r36's routed netlist with
the sign-off command's parasitics and the functional constraints as signed
off, every clock propagated. Its output-port slacks equal those in the
table above. The worst setup-side path from ``spi_cs_n`` is the recovery of
the SPI bit counter's reset, and the worst hold-side path the removal at the
``spi_miso`` output register. The command reports both with the same
figures.

.. list-table:: Slack at the other ports (run r36)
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
     - +2.398 ns
     - +2.533 ns
     - +2.648 ns
   * - ``spi_cs_n``
     - Input delay up to 20 ns after ``spi_sclk`` falls
     - setup
     - +1.320 ns
     - +1.886 ns
     - +2.233 ns
   * - ``spi_cs_n``
     -
     - hold
     - +0.893 ns
     - +0.476 ns
     - +0.261 ns
   * - ``spi_miso``
     - Output delay 10 ns before ``spi_sclk`` rises, 10 pF
     - setup
     - +5.086 ns
     - +8.040 ns
     - +9.595 ns
   * - ``out_ready``
     - Input delay up to 4.5 ns after ``out_clk`` rises
     - setup
     - +1.979 ns
     - +3.044 ns
     - +3.633 ns
   * - ``out_ready``
     -
     - hold
     - +1.178 ns
     - +0.591 ns
     - +0.273 ns
   * - ``irq``
     - 8.0 ns from its register, a level
     - setup
     - +2.469 ns
     - +4.636 ns
     - +5.682 ns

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
       flops. (Run r36, routed netlist.)
   * - Tester budget
     - 10 ns on every input and output against ``core_clk`` at its pin

The chains use lockup latches where they pass from one clock tree to the
next, and the SRAMs and the PHY are not on them. All 9,743 flops of the chip
are scan flops on one of the two chains. The scan shift simulation
(``tests/scan/run.sh``) traces both chains in the routed netlist and shifts
4,971 bits through each, 100 more than its length, at 20 MHz with every PHY
channel unlocked. On run r36's netlist it passes with no mismatch or
unknown. In run r36 the shift mode meets setup, hold and recovery at every
corner. Its smallest slack is the hold at the fast corner (+0.069 ns), and
on the setup side the recovery from ``rst_n`` at the slow corner is the
closest (+0.512 ns).

Power and IR drop
=================

The sign-off command measures power on the routed netlist of run r36 with
its extracted parasitics, in the functional mode at the typical corner. The
activity comes from the testbench's sustained workload run
(``+test=workload``, 182.3 us simulated), which drives one four-link
camera at 285 Msample/s and sends 290.0 Msample/s. Glitches are not counted,
and the PHY's power is the data sheet's 96 mW (80 mA at 1.2 V), which the
project's PHY timing views carry as the PHY's leakage on ``VDDA``. The
figures are therefore estimates.

.. list-table:: Power on the workload run (run r36)
   :header-rows: 1
   :widths: 50 50

   * - Group
     - Power
   * - Total
     - 306.4 mW
   * - Macros (PHY and SRAMs)
     - 97.3 mW
   * - Pads
     - 105.6 mW
   * - Clock network
     - 47.2 mW
   * - Registers
     - 46.1 mW
   * - Combinational logic
     - 10.2 mW

These figures are the sign-off command's summary of run r36, and the split
of the macro and pad figures is summed from its power of each instance in
the same run. The total counts the PHY once. Of the macro figure, 96.1 mW is
the PHY and 1.2 mW the twelve SRAMs. Of the pad figure, 72.9 mW is in the 56
output-port pads driving their 10 pF loads, 15.8 mW of it in
``out_fwd_clk``, and 32.7 mW is put on the four coax pads. The workload's
activity gives the coax nets no toggles, and that figure, the same as in
run r20, is not explained yet.

.. list-table:: Static IR drop at that power (run r36)
   :header-rows: 1
   :widths: 22 30 22 26

   * - Net
     - Worst drop
     - Limit
     - Check
   * - ``VDD``
     - 14.5 mV (1.21%)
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
file does. The files of run r46 were built by ``make handoff
HANDOFF_RUN=r46`` from its final database and its sign-off parasitics, with
the manifest, and all five read-back checks pass on them. The abstract's
coax ports ``cxp_in[0]`` to ``cxp_in[3]`` each carry a second pin shape, a
2 um square on the Metal2 route beside the analog pad cell, which the final
stage adds for extraction; bond only to the TopMetal2 shape. At every corner the slack of every port path through the models lies within
0.5 ns of the flat timing over 68 compared ports (model minus flat -0.235 to
+0.415 ns at the slow corner, -0.149 to +0.276 ns typical, -0.102 to
+0.198 ns fast, run r46). Each model is written in a session with its one
corner loaded.
The PHY views are the project's own, so the figures that rest on them change
when the analog team's views replace them (see the *Gwadar-CXP receive PHY
interface*, section "Source of the figures").

Known limits and open items
===========================

The sign-off command's verdict on run r46 is SIGNOFF FAIL. In run r46, 28
groups pass, the parasitics, electrical, slack, rtl, drc and lvs groups
among them, the clocks group fails and the routing group is open on one
item. The lock, frozen, levels and record groups do not apply there. A
group is open when everything in it that fails is listed in the open items
of the sign-off configuration. Each item below is a check of the command
that misses on run r46, the project's check of core clock detours, or a
matter that no run settles. Where the last column says nothing else, the
item stands in the open items of the sign-off configuration.

.. list-table:: Open items (run r46)
   :header-rows: 1
   :widths: 20 42 38

   * - Item
     - Figure
     - Cause and next step
   * - ``out_clk`` port skew
     - 0.760 ns at the slow corner and 0.581 ns at the typical corner
       against 0.5 ns, at ``u_core.port_data[40]`` (clock at 3.295 ns,
       mean 2.534 ns, 1 of 54 port registers over; 0.446 ns at the fast
       corner, run r46)
     - The register's clock runs through three slow tree stages, two of
       them after tree buffers that drive 0.38 and 0.40 pF between the
       banks, and two of the port balance's delay buffers that the flow
       put ahead of its leaf on placement estimates. Run r42 missed the
       same way (0.763 ns). The next step is a designed top for the
       ``out_clk`` tree, or a balance on global-route estimates. Not in
       the open items of the configuration: the clocks group fails.
   * - Top-layer check
     - The command counts the bond pads' TopMetal2 ports of 75 nets as
       signal routing
     - A fault of the command, tried again with signoff 1.6d on run r46.
       ``tests/signoff/signal_layers.py`` stands in: it read 1,271,851
       routed segments on run r46 and found none above Metal5.
   * - Coax route resistance
     - The command's extraction gives each 2 um coax route about 10.7 ohm,
       the resistance of a minimum-width wire
     - Every loaded net is extracted (parasitics group 3 of 3 in run r46).
       ``tests/signoff/coax_routes.py`` gives each route 1.143 ohm and
       2.79 fF on 22.2 um of 2 um Metal2. No timing path uses these nets.
       Not in the open items of the configuration.
   * - Core clock detours
     - None of 1,819 core clock nets and none of 21 SPI tree nets is routed
       over 1.5 times its pins' spanning tree on the global routes of run
       r45, which run r46 uses, at the default of none allowed
     - Met. The global route stage routes both trees ahead of the signal
       nets. On the same placement in the ordinary order, two nets in the
       channel between link buffers 0 and 1, where the signal nets fill
       Metal4, were routed at 1.7 and 1.8 times. Judged on that one
       placement. A project check, not in the open items of the
       configuration.
   * - Package
     - Package figures are assumed
     - No package drawing yet. Not in the open items of the configuration.
   * - Supply order and PHY reset
     - Not specified
     - The supply sequence and the PHY's reset timing are for the PHY's
       data sheet. Not in the open items of the configuration.

Every other group of the command passes on run r46. Among them is slack,
with setup and hold met in both modes at every corner (39 of 39 items):
the worst setup slack is +0.211 ns, in the functional mode at the slow
corner, and the worst hold slack +0.116 ns at the fast corner, on the
command's extraction. Electrical passes 19 of 19 items: the PHY's
``rx1_clk`` pin, over its limit in run r42, is within it. Antenna, the
supply grid, LVS (28 of 28 items) and DRC (3 of 3 items) pass as well. In
the clocks group every port skew but the functional ``out_clk`` one above
is within its limit. DRC does not count the 1,384 markers of the kit's
pad rules (Pad.fR) where a bond pad meets its I/O cell, because they lie
inside the kit's cells.

The rtl check, which compares the final netlist with the RTL register by
register, passed inside run r46 (7 of 7 items, with 16 of 33,826 compare
points resting on random cycles), as inside r36, r39 and r40. It failed
inside runs r26, r28, r37 and r42, in r37 and r42 through a second,
optimised read of the RTL, each time while other work used the machine.
What starts the second read is not shown.

The project's checks after the command passed in run r46's ``make
signoff``: the scan shift and four-state reset simulations and the seven
scripts of the sign-off checks. The PHY keep-out check, run by ``make
phy-doc`` on run r46's final database, finds no foreign cell, shape or net
in the keep-out.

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
* The analog straps are drawn by script and are not checked against the
  kit's deck on their own.
* Coverage misses that a bench run could reach remain in the link receiver,
  the SPI target and the unpack lanes (99.1% of lines and 98.7% of branches
  covered, sign-off run of r36).

===================================
Gwadar-CXP interface specification
===================================

Gwadar-CXP takes CoaXPress stream packets from up to four links, groups the
links by camera, and sends each stream's lines to the host as 16-bit samples
on a 48-bit output port. You configure it and read its status over SPI. This
document gives what is seen at the chip's pins and registers, in enough detail
to verify the chip from it. The design behind it, the reset domains and the
derivation of the sizes are in the *Gwadar-CXP specification*.

In this document TS is the tile size in samples, 16384/``NUM_CONTEXTS``
(4096, 2048 or 1024 for 4, 8 or 16 contexts). The chip is built with four
contexts, so TS is 4096. The ``CONFIG`` register reports both values.

Chip ports
==========

Every port goes through a kit I/O cell.

.. list-table:: Signal pads
   :header-rows: 1
   :widths: 30 9 24 12 25

   * - Port
     - Dir
     - Pad cell
     - Side
     - Function
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - SPI target, mode 0
   * - ``spi_miso``
     - out
     - ``sg13g2_IOPadOut16mA``
     - west
     - SPI data out
   * - ``core_clk``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - Core clock, 115 MHz
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - Chip reset, active low, asynchronous
   * - ``test_mode``, ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - Low in functional use
   * - ``scan_in[1:0]``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - Scan chain inputs
   * - ``irq``
     - out
     - ``sg13g2_IOPadOut16mA``
     - west
     - Interrupt, active high
   * - ``phy_rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - PHY reset, active low, straight to the PHY
   * - ``cxp_in[3:0]``
     - analog
     - ``sg13g2_IOPadAnalog``
     - south
     - Coax inputs of links 0 to 3
   * - ``phy_refclk``
     - in
     - ``sg13g2_IOPadIn`` (on ``VDDA``)
     - south
     - PHY reference clock
   * - ``out_data[47:0]``, ``out_sid[3:0]``, ``out_valid``,
       ``out_line_start``, ``out_frame_end``
     - out
     - ``sg13g2_IOPadOut30mA``
     - south-east, east, north
     - Output port, 10 pF board load
   * - ``out_fwd_clk``
     - out
     - ``sg13g2_IOPadOut30mA``
     - east
     - Forwarded clock, ``out_clk`` inverted and delayed
   * - ``out_clk``
     - in
     - ``sg13g2_IOPadIn``
     - east
     - Output clock from the host, 100 MHz
   * - ``out_ready``
     - in
     - ``sg13g2_IOPadIn``
     - output edges
     - Stop request from the host, active low

The supply pads are three core pairs (``sg13g2_IOPadVdd`` and
``sg13g2_IOPadVss`` on the west, north and east sides), five I/O pairs
(``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss`` on the west side, in the PHY
segment, on the south-east half, east and north) and two analog pairs (kit
supply pads on the ``VDDA`` and ``VSSA`` nets in the PHY segment). The order of
pads along each side is set by the floorplan script.

When ``test_mode`` is high, ``out_data[0]`` and ``out_data[1]`` carry the
outputs of scan chains 0 and 1. The other outputs carry no meaning while
``test_mode`` is high.

Stream packets
==============

The PHY delivers each link as a sequence of bytes, each with a K flag. Four
consecutive bytes form a word, and the first byte received is bits [7:0] of
the word. Bytes outside a packet (idle characters and anything else up to the
next start code) are ignored.

.. list-table:: Stream data packet on the link
   :header-rows: 1
   :widths: 6 14 8 22 50

   * - #
     - Bytes
     - K
     - Value
     - Meaning
   * - 1
     - 4
     - 1
     - 0xFB (K27.7)
     - Start of packet
   * - 2
     - 4
     - 0
     - 0x01
     - Packet type, stream data
   * - 3
     - 4
     - 0
     - header
     - Stream ID, packet tag and payload size
   * - 4
     - 4 x size
     - 0
     - payload
     - Data words and markers. Marker words have K set.
   * - 5
     - 4
     - 0
     - CRC-32
     - Least significant byte first
   * - 6
     - 4
     - 1
     - 0xFD (K29.7)
     - End of packet

.. list-table:: Header bytes
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - Stream ID
   * - 1
     - Packet tag, counting up by one per packet of the link group, modulo 256
   * - 2
     - Payload size in words, bits [15:8]
   * - 3
     - Payload size in words, bits [7:0]

The payload size counts every payload word, markers included. The CRC is
CRC-32/ISO-HDLC (the zlib ``crc32``, polynomial 0x04C11DB7 reflected, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over every byte from the stream ID byte
to the last payload byte. Marker bytes count with their byte values, and the
K flag is not covered.

Markers
-------

A marker starts with a word of four K28.3 bytes (K set, 0x7C) on a word
boundary inside the payload.

.. list-table:: Markers
   :header-rows: 1
   :widths: 18 32 50

   * - Marker
     - Words
     - Rule
   * - Image header
     - K28.3 x4, 0x01 x4, H0, H1, H2
     - Accepted only as the first five payload words of a packet. Opens a
       frame (see `Frames and lines`_).
   * - Line marker
     - K28.3 x4, 0x02 x4
     - Accepted anywhere on a word boundary. Removed and ignored. Line ends
       are taken from ``Xsize``, not from markers.

.. list-table:: Image header words
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - H0
     - Bits [15:0] ``Xsize`` (pixels per line), bits [31:16] ``Ysize`` (lines
       per frame)
   * - H1
     - Pixel format, 32-bit PFNC code
   * - H2
     - Reserved, ignored

Any other K-code inside the payload, a word with K set on only some of its
bytes, a K flag on a byte of H0, H1 or H2, a K28.3 word followed by anything
other than the two words above, or an image header that is not at the start of
the payload is a framing error.

Acceptance and error classes
----------------------------

Each link checks its packets on its own. A packet is good when its end code
follows exactly ``size`` payload words and four CRC bytes, the CRC matches, no
byte from the start code to the end code carries the PHY's error flag, the
link stays locked from start to end, and ``size`` is at most 128 (512 bytes).
The payload data words of a good packet are ``size`` minus 5 for an image
header minus 2 for each line marker, and they are kept in order. A packet with
a ``size`` of 0 is good and carries no data.

.. list-table:: Packet classes
   :header-rows: 1
   :widths: 20 34 24 22

   * - Class
     - Condition
     - Result
     - Counted in
   * - Good
     - All of the above
     - Passed to reassembly
     - none
   * - Other type
     - Four equal type bytes other than 0x01
     - Ignored up to its end code
     - none
   * - Oversize
     - ``size`` above 128
     - Dropped, tag lost
     - ``LINK_EVT_L[15:0]``, irq bit 2
   * - CRC or framing error
     - CRC mismatch, unequal or K-coded type bytes, a framing error in the
       payload, a byte with the error flag, an early or late end code, a start
       code before the end code, or lock lost within the packet
     - Dropped, tag lost
     - ``LINK_ERR_L[15:0]``, irq bit 0
   * - Overflow, otherwise good
     - Link buffer full while the payload is stored
     - Kept as a placeholder. Its samples are sent as zeros and its tag is not
       lost. An image header in it is lost.
     - ``LINK_ERR_L[31:16]``, irq bit 1, and ``CTX_STAT_c[31:24]``
   * - Overflow, otherwise bad
     - Link buffer full and any error above
     - Dropped, tag lost
     - ``LINK_ERR_L[15:0]`` only, irq bit 0
   * - No room at start
     - No room even for the packet's descriptor when it starts
     - Dropped, tag lost
     - ``LINK_ERR_L[31:16]``, irq bit 1

A start code inside a packet ends that packet as a framing error, and the new
packet is received normally from that start code. Every lost tag leaves a gap
in its group's tag sequence, which the group skips as described in `Link
groups and tag order`_.

Link groups and tag order
=========================

The links form groups according to ``CONTROL.group_mode``. A camera that uses
several links sends its packets across the links of one group with
consecutive tags. A group is named by its lowest link, its leader.

.. list-table:: Link groups
   :header-rows: 1
   :widths: 20 45 35

   * - ``group_mode``
     - Groups
     - Leaders
   * - 0
     - {0}, {1}, {2}, {3}
     - 0, 1, 2, 3
   * - 1
     - {0, 1}, {2, 3}
     - 0, 2
   * - 2
     - {0, 1, 2, 3}
     - 0
   * - 3
     - {0, 1}, {2}, {3}
     - 0, 2, 3

Within a group, packets are taken strictly in tag order. Each link offers the
oldest packet in its buffer, its head. A link is live when it is locked,
enabled (``link_en``) and not in link reset (``LINK_STATUS[7:4]``). A link
that is not live and not in link reset, but still holds committed packets, is
waited for by the start and skip rules below as if it were live. A packet that
a link committed just before ``link_en`` was cleared counts as held too, for at
most 63 core cycles (548 ns) after the clear. If the PHY stops ``rxN_clk`` at
the disable before that packet has reached the core, the group stops waiting
for it after those 63 cycles, or at once when ``link_reset`` or ``core_reset``
is set. The packet is then lost, and its tag is skipped by the group and
counted there. It is discarded when it reaches the core after the link is
enabled again, so it never becomes the link's head. Tags are
compared within half the tag range, and the oldest head of a group is the one
from which every other head of the group lies 0 to 127 tags ahead, modulo 256.

After ``rst_n`` or ``core_reset``, and after every change of ``group_mode``,
no group has an expected tag. A group starts at its oldest head once every live
link of the group holds a head. Once a head has waited 255 core cycles (2.2
us), the group also starts without the links that hold no head, as soon as
none of them holds a committed packet that is not yet fetched and none of the
live ones is receiving a packet older than the group's oldest head or one
whose header has not arrived yet. A live link without traffic therefore holds
no group back, and a group never starts ahead of an older packet that is
still arriving on a live link. Until a group has started, a camera must start
each packet within 2 us of the end of any packet with a later tag, so that the
older packet is seen arriving before the wait ends. The start counts no loss.

A head whose tag is the expected one is taken even when its link is not live.
When the packet with the expected tag is missing, at least one link of the
group is live and every live link of the group holds a head, the group skips
to the head nearest ahead of the expected tag (the smallest distance modulo
256), heads of links that are not live included. Each skip counts one in ``GROUP_LOSS_G`` and sets irq bit 3,
however many tags it passes. Every context bound to the group then closes its
open frame as a short frame at its next packet, including a context whose
stream lost nothing, and discards packets until its own next image header,
because a lost packet cannot be assigned to one stream.

Binding contexts to streams
---------------------------

Each context *c* receives one stream, set in ``CTX_BIND_c`` by its group
leader and stream ID. A packet goes to the lowest-numbered enabled context
whose leader and stream ID match the packet's group and stream ID. A packet
that matches no context is discarded and counted in ``DISCARDS[15:0]``. A
binding to a link that is not a leader in the current ``group_mode`` matches
nothing. The output port names each line by its context number on
``out_sid``, not by its stream ID.

Pixel formats
=============

.. list-table:: Pixel formats
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - Format
     - PFNC code
     - Samples per pixel
     - Bits per sample
     - Samples per payload word
   * - Mono8
     - 0x01080001
     - 1
     - 8
     - 4
   * - Mono10p
     - 0x010A0046
     - 1
     - 10
     - 3.2
   * - Mono12p
     - 0x010C0047
     - 1
     - 12
     - 2.67
   * - Mono16
     - 0x01100007
     - 1
     - 16
     - 2
   * - RGB8
     - 0x02180014
     - 3 (R, G, B as sent)
     - 8
     - 4

The data words of a stream form a little-endian bit stream, starting with bit
0 of the first byte. Each sample takes the next 8, 10, 12 or 16 bits, the
first of them as its least significant bit, and is zero-extended to 16 bits.
For Mono10p the five bytes b0 to b4 give the four samples b0 + 256 (b1 mod 4),
b1/4 + 64 (b2 mod 16), b2/16 + 16 (b3 mod 64) and b3/64 + 4 b4. For Mono12p the
three bytes b0 to b2 give b0 + 256 (b1 mod 16) and b1/16 + 16 b2. Mono16
takes the low byte first.

Packets of Mono10p and Mono12p may end inside a pixel. The unused bits at the
end of a packet are joined to the first bits of the stream's next packet. The
bit stream restarts at every image header.

Frames and lines
================

An image header opens a frame for its context. The line length is L =
``Xsize`` x samples per pixel and the frame holds L x ``Ysize`` samples. The
header is rejected when the format is not one of the five, L is not between 1
and TS/2, or ``Ysize`` is 0. A rejected header sets irq bit 5, is not counted
in ``DISCARDS``, and leaves its context without an open frame. The samples of
the frame's packets fill the lines in order, without regard to packet
boundaries or line markers. A packet without data words is accepted and adds
no sample.

A frame completes when the samples issued reach its total. It counts in
``CTX_STAT_c[15:0]`` and sets irq bit 7. When the packet that completes it
carries more samples than the frame still needs, the excess is dropped and irq
bit 5 is set as well. A context without an open frame discards every packet
but an image header, counting it in ``DISCARDS[31:16]`` and setting irq bit 4.
This covers the packets after a rejected header or a loss, and every packet
that lies wholly beyond a completed frame.

A frame that is still open when its context sees a new image header or a tag
loss is closed as a short frame. Its current line is completed with zero
samples, or one line of zeros is added when it stands exactly at a line end,
so that the end of the frame is marked. A frame with no samples yet is closed
without output. Every short frame, with output or without, counts one in
``CTX_STAT_c[23:16]``, sets irq bit 5 and never counts as completed.

Output port
===========

The chip sends lines as beats of three samples. Each line is sent whole,
with its first beat marked by ``out_line_start``, and no beat of another
context falls inside it. Lines of one context leave in order, and lines of
different contexts are interleaved line by line in an order that is free.

While ``out_ready`` is high and the chip holds finished lines, ``out_valid``
is high on every ``out_clk`` cycle as long as those lines have at least 12
samples, or at least 9 samples when they all belong to one context. Shorter
lines can leave cycles with ``out_valid`` low, inside a line as well as
between lines.

.. list-table:: Beat fields
   :header-rows: 1
   :widths: 28 72

   * - Signal
     - Content while ``out_valid`` is high
   * - ``out_data[15:0]``
     - First sample of the beat
   * - ``out_data[31:16]``
     - Second sample
   * - ``out_data[47:32]``
     - Third sample
   * - ``out_sid[3:0]``
     - Context number *c* of the line
   * - ``out_line_start``
     - High on the first beat of a line
   * - ``out_frame_end``
     - High on the last beat of the last line of a frame

A line of L samples takes L/3 beats rounded up. Its last beat carries one or
two samples when L is not a multiple of 3, and the unused sample fields are
zero. For RGB8 every beat holds one pixel, R in ``out_data[15:0]``. While
``out_valid`` is low the other outputs carry no meaning.

Transfer rule
-------------

Every beat with ``out_valid`` high at a rising edge of ``out_fwd_clk`` is a
transfer, and the host must take it. ``out_ready`` is not a handshake but a
stop request. The chip registers ``out_ready`` at every rising edge of
``out_clk`` and launches a beat at an edge only when the value registered at
the edge before was high. When ``out_ready`` is sampled low at edge *n*, the
beat launched at edge *n* (if any) is still sent, and no beat is launched from
edge *n* + 1 until ``out_ready`` is sampled high again. At most one beat
therefore follows a low sample. When ``out_ready`` is sampled high at edge *m*,
beats may resume at edge *m* + 1.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Pins
     - Reference
     - Figure
   * - ``out_data``, ``out_sid``, ``out_valid``, ``out_line_start``,
       ``out_frame_end``
     - ``out_fwd_clk`` rising, at the pins
     - Output delay 4.0 ns (setup) and -1.5 ns (hold), 10 pF
   * - ``out_fwd_clk``
     - ``out_clk``
     - Inverted and delayed, 10 pF
   * - ``out_ready``
     - ``out_clk`` rising
     - Input delay up to 4.5 ns
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk`` falling (launch)
     - Input delay up to 20 ns
   * - ``spi_miso``
     - ``spi_sclk`` rising (capture)
     - Output delay 10 ns, 10 pF
   * - ``irq``
     - none (level)
     - 10 pF

SPI
===

The SPI target works in mode 0 (CPOL 0, CPHA 0), most significant bit first.
``spi_sclk`` may run at any rate up to 20 MHz, with unequal periods, and may
stop low within a frame, but each high and low phase must last at least
25 ns. The target samples ``spi_mosi`` on rising edges of ``spi_sclk`` and
changes ``spi_miso`` after falling edges. ``spi_cs_n`` must stay high for at
least 100 ns between frames. Every frame starts with a command byte. Bit 7 is
1 for a write and 0 for a read, bits 6:0 are the register address.

.. list-table:: SPI frames
   :header-rows: 1
   :widths: 14 22 64

   * - Frame
     - Rising edges
     - Content
   * - Write
     - 1 to 8
     - Command byte, bit 7 = 1
   * -
     - 9 to 40
     - Data, bit 31 first. The write is made after edge 40. A frame that ends
       earlier writes nothing, and bits after edge 40 are ignored.
   * - Read
     - 1 to 8
     - Command byte, bit 7 = 0
   * -
     - 9 to 16
     - Dummy bits, ``spi_mosi`` ignored, ``spi_miso`` low
   * -
     - 17 to 48
     - Data on ``spi_miso``, bit 31 first. Bit 31 is driven after the falling
       edge that follows edge 16, and the host samples it at edge 17. Edges
       after 48 are ignored.

The read value is the register's content at one core cycle between rising
edges 8 and 16. ``spi_miso`` is low outside the data bits and during writes.
A write in one frame is visible to a read in the next frame.

Registers
=========

Registers are 32 bits wide and addressed by word. Unused addresses and
reserved bits read 0, and writes to them are ignored. Registers of contexts *c* at or
above ``NUM_CONTEXTS`` read 0 and ignore writes. Every register takes its reset
value at ``rst_n`` only.

.. list-table:: Access types
   :header-rows: 1
   :widths: 15 85

   * - Type
     - Behaviour
   * - RO
     - Read only, writes ignored
   * - RW
     - Reads back the value written
   * - RW1C
     - Writing 1 to a bit clears it, writing 0 leaves it
   * - CW
     - Counter. A write of any value clears every field of the register.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 16 8 10 54

   * - Address
     - Name
     - Type
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x43585031
     - Chip identifier
   * - 0x01
     - ``CONFIG``
     - RO
     - see below
     - [4:0] ``NUM_CONTEXTS``, [31:16] TS
   * - 0x02
     - ``CONTROL``
     - RW
     - 0
     - [3:0] ``link_en`` (one bit per link, drives the PHY's ``rxN_en``),
       [5:4] ``group_mode``
   * - 0x03
     - ``RESET``
     - RW
     - 0
     - [3:0] ``link_reset``, [4] ``core_reset``, [5] ``out_reset``, each held
       while 1
   * - 0x04
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Event bits, see below
   * - 0x05
     - ``IRQ_ENABLE``
     - RW
     - 0
     - One enable per ``IRQ_STATUS`` bit
   * - 0x06
     - ``LINK_STATUS``
     - RO
     - 0
     - [3:0] lock as the core sees it, [7:4] link live
   * - 0x10 + 2L
     - ``LINK_ERR_L``
     - CW
     - 0
     - [15:0] CRC and framing errors, [31:16] overflow drops of link L
   * - 0x11 + 2L
     - ``LINK_EVT_L``
     - CW
     - 0
     - [15:0] oversize drops, [31:16] lock losses of link L
   * - 0x18 + G
     - ``GROUP_LOSS_G``
     - CW
     - 0
     - [15:0] skips of the group whose leader is link G
   * - 0x1C
     - ``DISCARDS``
     - CW
     - 0
     - [15:0] unmatched packets, [31:16] packets without an open frame
   * - 0x20 + c
     - ``CTX_BIND_c``
     - RW
     - 0
     - [0] enable, [2:1] group leader link, [15:8] stream ID
   * - 0x40 + c
     - ``CTX_STAT_c``
     - CW
     - 0
     - [15:0] frames completed, [23:16] short frames, [31:24] overflow
       placeholder packets

``CONFIG`` reads 0x10000004 on the chip as built with four contexts. With
eight or sixteen contexts it would read 0x08000008 or 0x04000010.

The core sees each link's lock through the same handshake that carries the
link's committed pointer, so a lock loss reaches the core together with the
last packet committed before it. For ``LINK_STATUS`` and the lock loss count,
a lock pin that stays low for about 0.58 us is also taken as lost without the
handshake, because the PHY may stop ``rxN_clk`` while ``rxN_en`` or its reset
is low, so ``LINK_STATUS`` reads the link unlocked and not live within about
0.6 us of a PHY reset. The start and skip rules keep the handshake's lock, so
they wait for such a link until its last committed packet has reached the
core. A lock loss counts each fall
of the lock that the core sees while the link is enabled and not in link
reset. A drop shorter than one handshake, about 60 ns, can pass unseen and
uncounted. Clearing ``link_en`` drops the PHY's lock and counts nothing, even
when the PHY stops ``rxN_clk`` at once and the lock rises again long after the
link is enabled again. The 16-bit fields and the 8-bit fields of
``CTX_STAT_c`` are counters that saturate at their maximum value.

.. list-table:: ``IRQ_STATUS`` bits
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Set by
   * - 0
     - A CRC or framing error on any link
   * - 1
     - An overflow drop on any link
   * - 2
     - An oversize packet on any link
   * - 3
     - A tag skip in any group
   * - 4
     - An unmatched packet or a packet discarded without an open frame
   * - 5
     - A frame error, which is every short frame (with or without output), a
       rejected image header or samples beyond the frame total
   * - 6
     - A lock loss on any link
   * - 7
     - A frame completed in any context

``irq`` is the OR of ``IRQ_STATUS`` AND ``IRQ_ENABLE``, registered on the core
clock.

Stream rules
============

The buffer sizes set these rules for the cameras and the host.

* A stream packet carries at most 512 bytes (128 words) of payload. The host
  programs this limit into the cameras.
* A line holds at most TS/2 samples (``Xsize`` x samples per pixel), 2048 on
  the chip as built with four contexts, 1024 at eight and 512 at sixteen.
* At sixteen contexts the full 280 Msample/s needs Mono8 packets of at most
  about 300 bytes, or packets that end on line ends (estimate, derived in the
  *Gwadar-CXP specification*, section "Longest line").
* Mono16 reaches about 235 Msample/s over four links, the links' own limit.
* Packets of Mono10p and Mono12p may split pixels, because each context keeps
  the bits that remain from its stream's previous packet.
* Every live link of a group in use must keep delivering packets, because a
  live link that stays empty blocks the skip rule and delays the start of the
  group. Clear ``link_en`` for a link that carries no traffic.
* Set ``group_mode`` and the bindings before you enable the links, or while
  ``core_reset`` is held.
* ``spi_cs_n`` must be high when ``rst_n`` rises.

Concurrent requests
===================

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - SPI write to ``CTX_BIND_c`` while packets of that stream are picked
     - The packet waiting at the head of each link, matched before the write,
       keeps its old context. Later packets use the new binding.
   * - Two contexts bound to the same leader and stream ID
     - The lower-numbered context receives every packet.
   * - Ready packets of different groups in the same cycle
     - Round robin. The order between groups is free.
   * - Finished lines of different contexts
     - Round robin by line. The order between contexts is free.
   * - Both unpack lanes on one bank in the same cycle
     - One waits. The order is free, and the lanes never write the same word.
   * - Drain read and lane write on one bank
     - The read goes first and the lane waits.
   * - Counter read in the cycle of an increment
     - Returns the value before the increment.
   * - Counter clear in the cycle of an increment
     - The increment is lost and the counter reads 0.
   * - ``IRQ_STATUS`` clear in the cycle of a new event on the same bit
     - The bit stays set.
   * - New image header while the context's frame is incomplete
     - The open frame is closed as a short frame, then the new frame opens.
   * - ``group_mode`` written during traffic
     - Every group loses its expected tag and starts again at its oldest head.
   * - ``link_reset`` or ``link_en`` cleared during a packet
     - The packet is lost without a CRC error or lock loss count. Its tag is
       skipped by the group and counted there.
   * - ``link_en`` cleared just after a packet's end code
     - The packet is taken in tag order when its commit reaches the core
       within 63 core cycles of the clear, which it always does while
       ``rxN_clk`` runs. If the PHY stops ``rxN_clk`` first, the packet is
       lost as above and is discarded when the link runs again.
   * - ``link_reset`` with committed packets waiting
     - They are flushed without a count, also a packet whose commit reaches
       the core after the reset. Their tags are skipped by the group and
       counted there.
   * - Lock lost during a packet
     - The packet counts one CRC error and the link one lock loss. Packets
       already received are kept.
   * - ``phy_rst_n`` low during traffic
     - A lock loss on every enabled link, counted once the core sees the
       lock fall. A packet in progress on a link counts one CRC error once
       that link's ``rxN_clk`` runs again.
   * - Start code within 20 rx cycles after a relock, on a link that shares
       its group
     - The receiver ignores it until the core has seen the lock, so the packet
       is lost and its tag is skipped by the group. From the 20th rx edge
       (160 ns) on, packets are received.
   * - ``core_reset`` during traffic
     - Every link is flushed without a count while it is held. A line being
       passed to the output is cut, and beats already queued are still sent.
   * - ``out_reset`` during a line
     - The line is cut. Beats produced while it is held are discarded, and the
       port resumes at the next line start.
   * - ``rst_n`` or ``spi_cs_n`` high during an SPI frame
     - The frame ends. A write with fewer than 40 bits does nothing.

What each reset does alone, and the first access after each reset ends, are
given in the *Gwadar-CXP specification*, section "Resets".

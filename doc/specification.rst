=========================
Gwadar-CXP specification
=========================

Gwadar-CXP is a frame-grabber receiver on one die in IHP SG13G2. It sits on
the frame-grabber board between up to four CoaXPress cameras and the host
FPGA. A four-channel receive PHY recovers each link's bytes. The core finds the
stream packets, puts each camera's packets back into tag order, expands the
pixels to 16-bit samples, holds them in eight on-chip banks and sends finished
lines to the host over a 48-bit output port at 100 MHz. You load the
configuration over SPI.

What the host and the cameras see at the pins (packets, pixel formats, the
output port, SPI and the registers) is given in the *Gwadar-CXP interface
specification*. This document gives the design behind it, its sizes and
margins, its clocks and resets, the PHY figures and the floorplan. Figures
marked *estimate* rest on the kit's files and the plan's area count, not on a
run. Figures marked *placed* were measured on the chip after global placement,
before the clock tree and routing. Both kinds are fixed at RTL freeze or by
the first routed run.

RTL freeze
----------

The RTL is frozen at commit 96faa4b, the last commit that changed ``rtl/``.
The changes that led up to it each answered a report, a model result or a
failing test: the two reassembly races that the message model found (bench
runs ``lock_commit`` and ``relock``), one delay cell less on the forwarded
clock once its inverter joined the ``out_clk`` tree (run r08), a packed
declaration for the crossbar's read registers, which synthesis had renamed so
that the sign-off comparison of netlist and RTL paired them wrongly, and the
link stop without recovered-clock edges and the group start in mid-traffic
(findings L1, L2 and D1 of the design review, bench run ``restarts``), and a
commit made just before a disable, start codes while the lock is low and the
lock pin path's hold time (findings D2, D9 and D6, the same run), and a
bound on the wait for a disabled link's owed commit, with the flush of a
commit that crosses late and the drop of one pending at a clock's restart
(findings D10 to D12, the same run). A
later change to the RTL needs such a reason, stated in
its commit.

Levels and names
================

The chip is implemented flat, from the pads inward, as one level. Trial
synthesis gives 54,433 logic cells at four contexts (run r01), against about
32,000 in the plan. With twelve SRAMs a flat run still fits the tools, and a
hardened partition would add abstract views and budget splits without reuse.
The four link receivers are kept together by placement regions beside the PHY.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Level and sign-off configuration
     - ``gwadar``
   * - Top module (pads, PHY, core)
     - ``gwadar_chip``
   * - Core module
     - ``gwadar_core``
   * - Receive PHY (black box)
     - ``cxp_rx_phy``, instance ``u_phy``
   * - Modes
     - ``func``, ``shift``
   * - Sizing parameter
     - ``NUM_CONTEXTS``, 4 (8 and 16 are also accepted)

Data flow
=========

Each link's bytes arrive from the PHY on that link's own recovered clock. A
receive unit per link finds the stream packets, checks their CRC and writes
them as 32-bit words into a two-port link buffer, which carries them to the
core clock. The reassembler merges the packets of each link group in tag
order. The scheduler picks one packet at a time among the ready groups, looks
up the stream context it belongs to and issues it to one of two unpack lanes.
The lanes write 16-bit samples through a crossbar into eight single-port banks,
where every context owns a ring of samples. The drain reads finished lines
from the banks and fills the output FIFO, and the output port sends them on
its own clock.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 20 60

   * - Unit
     - Clock
     - Function
   * - ``link_rx`` (x4)
     - ``rxN_clk``
     - Captures the PHY bytes in flops at the pins, finds packets by their
       start and end K-codes, checks CRC-32, packs bytes into words and
       commits each good packet behind a descriptor word.
   * - Link buffer (x4)
     - ``rxN_clk`` write, ``core_clk`` read
     - ``sram_2p_256x32`` (kit macro ``RM_IHPSG13_2P_256x32_c2_bm_bist``) and
       two pointer handshakes.
   * - ``reassembler``
     - ``core_clk``
     - Fetches each link's next committed record into a head register and
       offers the head whose tag is next in its group.
   * - ``scheduler`` and context table
     - ``core_clk``
     - Picks among the ready heads, reads and updates the context in the pick
       cycle, checks ring room and issues the packet to a lane.
   * - ``unpack_lane`` (x2)
     - ``core_clk``
     - Expands Mono8, Mono10p, Mono12p, Mono16 and RGB8 into 16-bit samples,
       one 64-bit ring word per cycle.
   * - ``bank_xbar``
     - ``core_clk``
     - Steers the two lanes' writes and the drain's reads to the eight banks.
   * - Banks (x8)
     - ``core_clk``
     - ``sram_1p_512x64`` (kit macro ``RM_IHPSG13_1P_512x64_c2_bm_bist``).
   * - ``out_drain``
     - ``core_clk``
     - Reads finished lines, repacks four samples per word into three per
       beat and pushes the beats into the output FIFO.
   * - ``out_fifo``
     - ``core_clk`` write, ``out_clk`` read
     - 16 beats of 54 bits in flops, Gray pointers.
   * - ``out_port``
     - ``out_clk``
     - Drives the output pins, registers ``out_ready`` and forwards the clock.
   * - ``spi_slave``, ``reg_file``
     - ``spi_clk``, ``core_clk``
     - SPI target, configuration, status, counters and ``irq``.

SRAMs, clock gates, clock muxes, reset synchronizers and synchronizers are
instantiated only through their wrappers (``sram_2p_256x32``,
``sram_1p_512x64``, ``clock_gate``, ``clock_mux``, ``clock_invert``,
``reset_sync``, ``sync_bit`` and ``ptr_handshake``).

Sizes and margins
=================

Context count
-------------

``NUM_CONTEXTS`` is the main area lever, because the context table, the
drain's frame records and the per-context counters grow with it. Trial
synthesis of the full RTL at the three accepted sizes (run r01, slow corner)
gives these counts.

.. list-table:: Synthesis by NUM_CONTEXTS
   :header-rows: 1

   * - ``NUM_CONTEXTS``
     - Logic cells (buffers and ties aside)
     - Flops
   * - 4
     - 54,433
     - 9,587
   * - 8
     - 63,728
     - 11,066
   * - 16
     - 82,117
     - 13,989

Four contexts come nearest the planned 32,000 cells, so the chip is built
with ``NUM_CONTEXTS`` = 4. The lanes, banks and output port do not depend on
it, so the throughput is the same at every size. Eight and sixteen stay
accepted values, each with its own tile and line limit below. At sixteen the
full rate also needs short packets (see "Longest line").

Tiles
-----

The eight banks hold 8 x 512 = 4096 words of 64 bits, which is 16,384 samples
of 16 bits. Every context owns an equal tile of 4096/``NUM_CONTEXTS`` words,
so a tile holds TS = 16384/``NUM_CONTEXTS`` samples. Tiles are interleaved by
column. Word *w* of context *c* lies in bank *w* mod 8 at bank address
*c* x 512/``NUM_CONTEXTS`` + *w*/8, so every context owns the same address
range in every bank. ``NUM_CONTEXTS`` must be 4, 8 or 16, because the ring
index is taken modulo TS.

.. list-table:: Tile size per NUM_CONTEXTS
   :header-rows: 1

   * - ``NUM_CONTEXTS``
     - Tile words
     - Addresses per bank
     - Tile bytes
     - TS (samples)
     - Longest line (samples)
   * - 4
     - 1024
     - 128
     - 8 KB
     - 4096
     - 2048
   * - 8
     - 512
     - 64
     - 4 KB
     - 2048
     - 1024
   * - 16
     - 256
     - 32
     - 2 KB
     - 1024
     - 512

At the chosen four contexts a tile is 1,024 words (8 KB, 4,096 samples), and
the longest line is 2,048 samples.

Longest line
------------

A line (``Xsize`` times samples per pixel) may take at most half a tile,
TS/2 samples. A longer line fails in one of two ways.

A line counts as finished only when every sample of it has been written, and a
packet is issued only when its whole payload fits in the ring. Take a line of a
full tile. When a packet spans the end of line *n* and the start of line *n*+1,
the ring already holds the written part of line *n*, and that part plus the
packet exceeds TS. Line *n* cannot finish without the packet, and the drain
cannot free space before line *n* is finished, so the stream hangs.

When packets end exactly on line ends, the last packet of line *n*+1 is
admitted only after the drain has issued every read of line *n*. That packet
then takes 128 core cycles in its lane (1.11 us for a 512-byte Mono8 packet),
during which the port has nothing to send. At four contexts a line of 4096
samples then takes 4096/300 + 1.11 = 14.8 us, which caps the output at 277
Msample/s. At eight contexts a line of 2048 samples takes 2048/300 + 1.11 =
7.94 us, or 258 Msample/s. Both are below the 280 Msample/s that the links can
deliver.

With lines of TS/2, one finished line and the whole next line fit in the ring
together. A packet that spans a line end waits only until the drain has read
as many samples of the older line as the packet carries past the line end, at
most 511. That takes the drain at most 1.70 us, the lane adds about 1.2 us,
and the next line is finished within 2.9 us. The drain needs it only after
2048/300 = 6.83 us at four contexts, or 1024/300 = 3.41 us at eight.

At sixteen contexts the drain needs only 512/300 = 1.71 us for a line, which
is less than the wait plus the lane time of a long packet. A camera at 280
Msample/s that sends 512-byte Mono8 packets straddling each line end by half a
packet gets a line every 256/300 + 1.2 = 2.05 us, about 250 Msample/s
(estimate). With sixteen contexts the full rate therefore needs Mono8 packets of
at most about 300 bytes, or packets that end on line ends. No hang arises at
any of the three sizes, since a line plus one packet never exceeds TS.

Link buffer depth
-----------------

A link buffer holds 256 words (1 KB). The largest record is a descriptor word
plus 128 payload words, 129 words in all. A packet is committed only at its
end, so while one record waits for a lane, 256 - 129 = 127 words remain for
the next packet. A link delivers one byte per 8 ns, one word per 32 ns, so
those 127 words last 4.06 us. The lane reads the waiting record at one word per
core cycle in 129 x 8.695 ns = 1.12 us. A committed packet can therefore wait
about 2.9 us for a lane and for ring room before its link overflows. A 1 KB
packet never fits, which is why the payload is limited to 512 bytes. Larger
packets are dropped and counted.

Throughput
----------

The output port is the narrowest stage. Three samples per ``out_clk`` cycle
give 300 Msample/s against at most 280 Msample/s from the four links, a margin
of 7%.

.. list-table:: Throughput by stage
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Capacity
   * - Four links
     - 4 x 125 MB/s of decoded bytes, at most 280 Msample/s of pixels from the
       cameras.
   * - Link buffer reads
     - 32 bits per core cycle per link, 460 MB/s against 125 MB/s arriving.
   * - Two unpack lanes
     - One input word per lane per cycle. Mono8 and RGB8 give 8 samples per
       cycle, Mono10p 6.4, Mono12p 5.3 and Mono16 4, so no format falls below
       460 Msample/s.
   * - Banks
     - 8 accesses per cycle (920 M/s). 280 Msample/s needs 70 M word writes/s,
       and 300 Msample/s of output needs 75 M word reads/s.
   * - Output port
     - 300 Msample/s.

Short lines need more ring-word reads per beat, because a word shared by two
lines is read once for each. The port is therefore kept busy on every cycle
only for lines of at least the length given in the *Gwadar-CXP interface
specification*, section "Output port".

Mono16 is limited by the links themselves. Four links give 4 x 125 x 512/532
/ 2 = 241 Msample/s of payload with 512-byte packets and 20 bytes of packet
framing, and about 235 Msample/s after image headers, line markers and idle
characters (estimate).

The ``+test=workload`` bench run drives one four-link camera in Mono8 at 285
Msample/s, 2% above the stated 280, with the longest line for the chosen
``NUM_CONTEXTS`` and packets that span lines. It prints ``FIGURE out_msps X``,
the sustained output rate, and must lose no packet. Its result is given in
section "Verification".

Packet handling
===============

Link receive and the link buffer
--------------------------------

``link_rx`` accepts the packet subset and applies the acceptance classes given
in the *Gwadar-CXP interface specification*, section "Acceptance and error
classes". It reserves a descriptor slot at the start of a
packet, stores the payload words (without line markers), writes the
descriptor last at the end of the packet and then commits. A packet that is
dropped before its end is rewound, so the uncommitted write pointer returns to
the last commit. The descriptor of an overflow drop never carries the H flag,
so an image header in an overflowed packet is lost.

.. list-table:: Link buffer record
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Content
   * - Descriptor
     - [7:0] packet tag, [15:8] stream ID, [23:16] data words N (0 to 128),
       [24] H (image header follows), [25] D (dropped for overflow), [31:26]
       zero.
   * - H0, H1, H2
     - The image header's three words, present only when H is set.
   * - Data
     - N payload words in arrival order, absent when D is set.

The pointers are 9 bits (8 address bits and a wrap bit). The write side owns
the committed pointer and the uncommitted pointer, the read side owns the read
pointer. Both committed and read pointers cross as held binary values with a
toggle handshake in ``ptr_handshake``. The source holds the value and toggles a
request, the destination synchronizes the request, captures the value and
toggles an acknowledge, and only then may the source present a new value.
Gray code is not used here because the committed pointer moves by a whole
record at once. The committed pointer takes the link's lock and the state of
the packet in reception with it (a flag, and the packet's tag once its header
is in), and the read pointer takes a flag that tells ``link_rx`` whether its
link shares a group with another link (see "Reassembly"). A packet is in
reception from its start code until it is committed or dropped. The
writer sees 256 - (write pointer - synchronized read pointer) free words, the
reader sees synchronized committed pointer - read pointer committed words.

The core side drives the read address straight from flops onto the macro
pins, and the read data are captured in a flop at the macro's outputs two core
cycles after the request. A lane receives the word one register later, three
core cycles after its request.

Reassembly
----------

The four links form link groups set by ``GROUP_MODE`` (one, two or four links).
A group is named by its lowest link, its leader. A link is live when its lock
is held, it is enabled and it is not in link reset.

The reassembler fetches each link's next record into that link's head register
once the link's read port is free. Every group has an 8-bit expected tag. A
head is ready when its tag equals the expected tag of its group, and when the
scheduler takes a head the expected tag moves on by one (modulo 256). Heads of
links that are not live are still taken when they match. An overflow
placeholder is ordered and taken like any other record.

A link in reset offers no head, because its flush drops the head register in
the cycle the reset is seen, and the start and skip rules leave it out. A link
that has lost its lock or has been disabled is different. The start and skip
rules still wait for it while it holds committed records that the core has
not consumed, fetched or not, so a packet committed just before the lock fell
is taken in order and not skipped.

The core sees a link's lock through the committed pointer handshake, so it
sees the lock fall together with the last committed pointer or after it,
never before. A commit needs the lock high two ``rxN_clk`` edges before it,
and the lock bit is the synchronized lock delayed by one edge, so no held value
with the lock low is followed by another commit. The start and skip
rules, and the live state they use, take the lock from the handshake alone.
The handshake needs ``rxN_clk`` edges, and the PHY may stop ``rxN_clk`` while
``rxN_en`` or its reset is low, so these rules go on waiting for a link whose
clock has stopped until its last commit has crossed. ``LINK_STATUS`` and the
lock loss count also synchronize each ``rxN_lock`` pin to ``core_clk``. A pin
that has held low for 63 core cycles, about 0.58 us after it falls and several
handshakes, counts as a lost lock until the handshake brings the lock low or
the pin has held high as long, so a running ``rxN_clk`` always brings the fall
through the handshake first. Each level of the pin acts only once it has held
for those 63 cycles, so a pin that changes after a long steady level is not
taken at once.

A disabled link stays in the start and skip rules while it may still commit
a packet. ``link_rx`` counts its commits in a two-bit Gray code at the same
edge as the committed pointer. The count crosses inside the handshake's held
value, and also on its own through a two-flop synchronizer, whose value stays
put when ``rxN_clk`` stops. After ``link_en[N]`` falls the core keeps the link
in the rules for 15 core cycles (130 ns), which cover the receiver's stop
(three ``rxN_clk`` cycles) and the count's synchronizer, and after that for
as long as the synchronized count differs from the one the handshake has
brought, up to 63 core cycles (548 ns) after the fall. A packet committed
just before the disable is therefore taken in tag order while ``rxN_clk``
runs, since its commit crosses within about 15 core cycles. If the PHY stops
``rxN_clk`` before the handshake has carried that commit, the wait ends after
the 63 cycles, or at once when ``link_reset[N]`` or ``core_reset`` is set.
The packet is then lost and the group skips its tag. The wait is short
against the 8 us in which one byte per rx cycle fills a link buffer, so the
group's other links never overflow meanwhile.

A commit that is still owed when the wait ends, or when ``link_reset[N]`` or
``core_reset`` is set, counts as flushed. The core keeps the link in flush,
and out of the rules, until the commit has crossed, which happens once the
link runs again, and one cycle longer for the reassembler's copy of the
committed pointer. The packet therefore never becomes the link's head.
A commit that was still pending in ``link_rx`` when ``rxN_clk`` stopped is
dropped when the clock runs again. Sixteen core cycles after ``link_en[N]``
falls the core clears the receiver's restart synchronizer asynchronously,
and its release keeps ``link_rx`` idle for the first two edges after the
restart, when the run synchronizers still hold what they sampled before the
stop. A running ``rxN_clk`` has stopped the receiver through its run
synchronizer well before the 16 cycles, so the clear never changes a
running receiver. A disable shorter than 16 cycles leaves the synchronizer
alone, and the group is still waiting for the link then.

A start code that arrives while the synchronized lock is low starts no
packet and counts nothing, in every group. A relock needs the reverse order. When a link that shares its group with
another link regains its lock, ``link_rx`` takes no start of packet until the
core has acknowledged a held value with the lock high. A packet that starts
earlier is ignored (no CRC error is counted), so its tag is a true loss and
the group skips it. Without this wait the group could skip the tag of a packet
that is already arriving, and that packet would then block its link. A
one-link group has no skip that can race, so its link takes packets from the
third ``rxN_clk`` edge after the synchronized lock rises. The wait also does
not apply when the lock is already high as the link's reset ends.

How a group starts after a reset or a change of ``GROUP_MODE``, and how it
skips a lost tag, is given in the *Gwadar-CXP interface specification*,
section "Link groups and tag order". A start takes the group's oldest head in
half-range order, and a skip takes the head nearest ahead of the expected tag.
A group does not simply start at the first head to
arrive, because a head with an image header reaches its register later than a
plain one (its frame size is multiplied first), so the first packet of a
camera can arrive second. The start also goes ahead once a head has waited
255 core cycles, so that a live link without traffic cannot hold its group
back. It then still waits for a link without a head that holds a committed
record not yet fetched, or that is receiving a packet older than the group's
oldest head or one whose header is not in yet. The core sees the packet in
reception with the committed pointer, so a packet's reception never ends for
the core before its commit arrives. Until its group has started, a camera
starts each packet within 2 us of the end of any packet with a later tag. The
wait begins when the group's first head is fetched, at least 50 ns after its
end code, and a start code reaches the core as a packet in reception within
120 ns: two rx cycles to the receiver's state, at most 84 ns through the
commit handshake when a request is still in flight, and two core cycles of
registers. An older packet that is still arriving is therefore seen at least
0.1 us before the 255 cycles (2.22 us) have passed. Newer packets in reception do not hold the start
back, because a four-link camera's first packets are staggered by up to a
packet time and the first link's buffer holds less than two 512-byte
packets. A skip does not compare the heads with the expected tag within a
half-range window, so a loss of more than 128 tags resumes instead of hanging.
Its size is unknown, which the per-context loss rule below covers. Every skip
counts one loss for the group and marks every context bound to the group for
loss. Losses before a group's first start are not counted.

A head that matches its expected tag but has no bound context, or whose
context cannot take it, is consumed without a lane. Its read pointer jumps past
the record and it is counted.

Model checks and open races
---------------------------

The ordering and loss rules are model-checked in Murphi. One model holds the
messages between a camera, two links of one group and the reassembler, with
every loss and link event. The other steps the pipeline from the head
registers to the drain cycle by cycle. Both pass with the rules of this
specification. The RTL has every one of them except the second half of the
flush rule below. The models' sizes, results and counterexamples are given in
*Reassembly protocol models*.

The 8-bit tag sets two limits that no rule based on tags alone can meet:

* Before a group has an expected tag, the first packets held on its links
  must lie within half the tag range (128 tags) of each other.
* No packet held in a group may be a whole tag range (256 tags) or more ahead
  of the expected tag. This fails when a link stays locked but loses every
  packet for about 256 packets of its group while another link holds a
  packet, because two held packets then carry the same tag.

One race remains open in the RTL. In it a group can skip a tag whose packet
is still held on a link, and that packet later blocks its link at the head or
is taken out of order. It needs a link reset shorter than a lane's read of one
packet. The races of a lock that falls just after a commit, of a relock and of
a group start in mid-traffic are closed by the lock handshake, the relock wait
and the start rule in section "Reassembly".

.. list-table:: Open race in reassembly
   :header-rows: 1
   :widths: 18 52 30

   * - Case
     - Window
     - Closing rule
   * - Link reset shorter than a lane's read
     - The flush waits while a lane reads from the link. A link reset that
       ends before the lane has read its packet leaves the flush undone, so
       records committed before the reset are fetched after it, although the
       group may have skipped their tags while the link was in reset. The set
       and the clear of ``link_reset`` are two SPI writes at least 2 us apart,
       so this needs a lane held back well beyond its usual 1.1 us.
     - Adopted, in part in the RTL. A flush leaves the record that a lane
       is reading, which the RTL does, and the link counts as in reset until
       the flush is complete, which it does not do yet.

Loss handling per context
-------------------------

A tag loss does not tell which stream of the group lost the packet. Every
context bound to the group therefore closes its open frame at its next packet,
including a context whose stream lost nothing, and then discards packets until
its own next image header. Closing pads the current line with zero samples, or
adds a whole line of zeros when the frame stands exactly at a line end, so that
a line carries the frame's end mark. A frame with no issued samples is closed
without output. Every close counts one short frame and one frame error, and a
closed frame never counts as completed. A context without an open frame has
nothing to close, and its loss mark is only cleared. A loss mark set in the
cycle that clears it wins.

An overflow drop with a good header leaves a descriptor with the D flag and the
packet's size. The scheduler treats it as N words of zeros, so X and Y stay
aligned, and counts it as a flagged packet of the context. Because the D
descriptor carries no H flag, the placeholder is handled like a packet without
an image header. A drop with no descriptor (a CRC or framing error, an oversize
packet, no room even for the descriptor, or a packet cut by a link reset) and
every record flushed from a link are losses of unknown size, handled by the
skip rule.

Scheduling and contexts
-----------------------

The context table is held in flops. Each context keeps its state (no open
frame or open), pixel format, line samples, frame total, samples issued, ring
write position, the residual count and bits of a packed format, a flag for a
packed packet in flight and the loss mark.

The scheduler picks round robin among the ready heads. Each link's head is
prepared in two registered stages ahead of the pick. In the pick cycle the
scheduler reads the context, checks ring room, updates the context and issues
to an idle lane. Picks of different contexts can follow on consecutive core
cycles, and one context can be picked at most every third cycle. For a picked
head of context *c* the rules apply in this order:

1. If *c* has an open frame and either *c* is marked for loss or the head
   carries an image header, the open frame is closed first as
   described above and the head is picked again later.
2. An image header is checked (one of the five formats, line samples from 1 to
   TS/2, ``Ysize`` at least 1). A bad header discards the packet, counts a
   frame error and leaves *c* without an open frame. It does not count as a
   discarded packet. A good header opens a new frame and pushes its line
   length and total to the drain's frame FIFO (two entries per context). When
   that FIFO is full, the head waits.
3. Without an open frame a packet is discarded and counted. A frame ends
   once its total is reached, so every packet that lies wholly beyond the
   total is discarded this way.
4. While a packet of a packed format of *c* is in a lane, every packet of *c*
   waits, because the residual bits come back from the lane.
5. A D packet is issued as N words of zeros.
6. The packet yields S samples (4N for Mono8 and RGB8, 2N for Mono16, and for
   Mono10p and Mono12p the whole samples in 32N bits plus the residual). At
   most the samples still missing from the frame are issued. Any excess is
   dropped and counted as a frame error. When the frame total is reached, the
   frame is complete and counted. A packet without data words is accepted and
   issues nothing.
7. The packet is issued only when (write position - read position) mod 8192
   plus its sample count is at most TS. Otherwise it waits while other heads
   go on.

A pick is made only when all its conditions hold in the same cycle (an idle
lane, ring room, frame FIFO space and the packed-format wait), and a header
packet pushes its frame entry in the cycle it is issued. The zero fill that
closes a frame neither waits for nor sets the packed-format flag, because it
uses no residual bits.

Positions are free-running 13-bit sample counters per context. The ring sample
index is the position modulo TS, and the occupancy never exceeds TS.

Unpack lanes
------------

A lane reads its packet's words from the link buffer at up to one word per
cycle, expands them and writes exactly the issued count of samples at ring
positions start to start + count - 1. It writes at most one 64-bit ring word per
cycle, with a 4-bit sample mask for partial first and last words. A fill writes
zeros without reading the link. At the end of a packed packet the lane returns
its unused tail bits as the context's residual.

Ring and finished lines
-----------------------

Each context's tile is a ring of samples in line order, with no padding
between lines. The crossbar grants every bank one access per cycle, the drain's
read first, then lane 0, then lane 1. A lane that loses waits. The two lanes
never write the same word. A granted write passes a grant register, a column
register and a pin register and reaches the SRAM pins three cycles after the
lane's output register, within the four cycles that the lane-to-bank budget
allows. Drain reads pass the same registers after the grant, so every bank sees
its accesses in grant order. A drain read returns its word six core cycles
after the request.

A lane reports a packet done only when the packet's last write has reached its
bank. Packets retire in issue order per context, at most one per context per
cycle. The committed position of a context advances to the end of a packet
only when that packet started at the current committed position, and a lane
that has finished out of order waits idle until the earlier packet retires. A
line is finished when the committed position has passed its last sample. This keeps the drain from reading a line
that the other lane is still writing, for example a 272-pixel Mono16 line made
of a 512-byte packet on one lane and a 32-byte packet on the other.

Drain and output FIFO
---------------------

The drain picks among contexts with a finished line, round robin at line
granularity, and sends a whole line before it picks again. It reads the ring
words from the line's first sample and repacks them into beats of three
samples. A word shared with the next line is read again for that line. The
read position, and with it the free ring space, advances word by word as each
read is issued. A frame FIFO entry is popped after the frame's last line, and
an entry with a total of zero is popped without output.

Clocks
======

All clocks are asynchronous to each other.

.. list-table:: Clocks in ``func``
   :header-rows: 1
   :widths: 18 14 28 40

   * - Clock
     - Period
     - Source
     - Setup uncertainty
   * - ``core_clk``
     - 8.695 ns
     - ``core_clk`` pad
     - 0.26 ns
   * - ``rx0_clk`` to ``rx3_clk``
     - 8.0 ns
     - PHY pins ``rxN_clk``
     - 0.24 ns (3%)
   * - ``out_clk``
     - 10.0 ns
     - ``out_clk`` pad
     - 0.30 ns (3%)
   * - ``out_fwd_clk``
     - 10.0 ns
     - generated, ``out_clk`` inverted and delayed, ``out_fwd_clk`` pad
     - 0.30 ns (3%)
   * - ``spi_clk``
     - 50 ns
     - ``spi_sclk`` pad
     - 1.5 ns (3%)

Hold uncertainty is 50 ps on every clock. Timing is closed at the slow corner
(1.08 V, 125 C) for setup and at the slow and fast corners for hold, with
extracted parasitics and 5% OCV.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 35 65

   * - Crossing
     - Structure
   * - Link buffer pointers (rx to core and back)
     - Held binary value with a toggle handshake (``ptr_handshake``). The
       committed pointer carries the link's lock, the packet in reception
       and the commit count, the read pointer the group flag.
   * - Link commit count (rx to core)
     - Two-bit Gray count, one step per commit, through a two-flop
       synchronizer (``sync_bit``).
   * - Output FIFO pointers (core to out and back)
     - Gray pointers that move by one per clock.
   * - SPI to register file
     - Held address and data with a toggle request, acknowledged by a toggle.
   * - Levels (``rxN_lock`` into its own link domain and into the core,
       software resets, ``out_reset``)
     - Two-flop synchronizer (``sync_bit``).
   * - Link run level (core to each link)
     - Two-flop synchronizer, and a stop flag that the level clears
       asynchronously, followed by a two-flop synchronizer of its own.
   * - Link restart level (core to each link)
     - Two-flop synchronizer with a constant input, cleared asynchronously
       by a core register once the link has been disabled 16 core cycles
       (section "Reassembly").

Every crossing path is held to 8.0 ns, the shortest period among the clocks
that a crossing joins.

Resets
======

``rst_n`` resets every domain asynchronously and is released through a
two-flop ``reset_sync`` in each clocked domain. A domain's logic acts on its
inputs from the third rising edge of its clock after the release. The SPI
domain is the exception, because its clock runs only while ``spi_cs_n`` is
low. It takes ``rst_n`` directly with no clocked release, ``spi_cs_n`` high
clears its bit counter, and ``spi_cs_n`` must be high when ``rst_n`` rises.

Software resets for each link, the core datapath and the output port come from
the ``RESET`` register and are held while their bit is 1. None of them clears
one side of a dual-clock FIFO. The link buffer pointers and the output FIFO
pointers are cleared only by ``rst_n``, which reaches both sides together.

No port accepts a transfer while the logic behind it is in reset. A link in
reset receives no packet, the output port holds ``out_valid`` low, and the SPI
target ignores ``spi_sclk`` while ``rst_n`` is low.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Asserted by
     - Effect
   * - ``rst_n``
     - ``rst_n`` pad
     - Every domain, the register file (all registers to their reset values,
       so every link is disabled), the counters and every FIFO pointer. An
       SPI frame in progress is lost.
   * - Link *N*
     - ``link_reset[N]``, ``link_en[N]`` low or ``rst_n``
     - ``link_rx`` clears itself synchronously two to three ``rxN_clk``
       cycles after ``link_reset[N]`` is set or ``link_en[N]`` is cleared, so
       a packet that ends within those cycles is still committed. It idles and
       rewinds its uncommitted pointer, so a packet in progress is lost and
       counts no CRC error. The stop is also held in a flag that the reset
       clears asynchronously, so when the PHY stops ``rxN_clk`` before
       ``link_rx`` has seen the reset, ``link_rx`` clears itself at the second
       or third edge after the clock runs again, before it acts on the lock it
       samples then. The group later skips its tag and counts one group
       loss. A packet is committed at the second edge after its last
       end-code byte is sampled, so one whose end code came less than that
       before the stop is lost the same way. After a disable of 16 core
       cycles or more, ``link_rx`` is also idle at the first two edges after
       the restart, so such a pending commit is dropped and not made then.
       The committed pointer is kept (it lives under ``rst_n`` alone).
       While ``link_reset[N]`` is set the core flushes the link (its read
       pointer follows the synchronized committed pointer), and after it
       until a commit that was owed at the reset has crossed, and the link is not
       live. A link that is only disabled is not live, its committed packets
       are still consumed, the start and skip rules wait at most 63 core
       cycles for a packet that it committed before the disable (section
       "Reassembly"), and the fall
       of its lock counts no lock loss.
   * - Lost lock
     - ``rxN_lock`` low (synchronized)
     - Not a reset of pointers. ``link_rx`` idles and rewinds, and a packet in
       progress counts one CRC error. A packet that starts while the lock is
       low is lost without a count. The core sees the fall with the last
       committed pointer, and ``LINK_STATUS`` and the lock loss count also
       about 0.58 us after the pin falls when ``rxN_clk`` has stopped. One
       lock loss is counted when the link is enabled and not in link
       reset. A lock that falls and returns within one
       pointer handshake (about 60 ns) can go unseen by the core and is then
       not counted. Committed packets stay and are consumed normally, and the
       link is not live until the core sees its lock again.
   * - PHY
     - ``phy_rst_n``
     - The PHY's own reset, which the core sees only as every channel's lock
       falling, so it acts as a lost lock on each enabled link. The PHY may
       stop every ``rxN_clk`` meanwhile. A packet in progress then counts its
       CRC error once the clock runs again.
   * - Core
     - ``core_reset`` or ``rst_n``
     - Reassembler, scheduler, context table, lanes, crossbar and drain. Not the
       register file, counters or FIFO pointers. While it is set every link is
       flushed, and after it a link until a commit owed at the reset has
       crossed. The output FIFO receives no beats, so a line being pushed is
       cut. Beats already in the FIFO are still sent.
   * - Output port
     - ``out_reset`` or ``rst_n``
     - ``out_port`` holds ``out_valid`` low and pops the output FIFO one entry
       per ``out_clk`` cycle until it is empty, so beats drained meanwhile are
       discarded and a line being sent is cut. The drain and the ring go on.
   * - SPI
     - ``rst_n`` only
     - The SPI target, asynchronously. ``spi_cs_n`` high also clears its bit
       counter and ends a frame.
   * - Register file
     - ``rst_n`` only
     - Core clock domain with synchronized release.

.. list-table:: First access after a reset ends
   :header-rows: 1
   :widths: 22 78

   * - Reset released
     - Behaviour
   * - ``rst_n``, link reset, link enable
     - A link's reset ends when ``rst_n`` is high, ``link_en[N]`` is set and
       ``link_reset[N]`` is clear. ``link_rx`` ignores the bytes sampled at the
       first two rising ``rxN_clk`` edges after that and acts on a byte sampled
       at the third edge or later. A packet whose first start-code byte is
       sampled at the first or second edge is neither received nor counted,
       and one whose first start-code byte is sampled at the third edge or
       later is received normally. Where the PHY stopped ``rxN_clk`` before
       ``link_rx`` saw the reset, the edges count from the clock's restart,
       and the same holds. Where ``rxN_clk`` has not run since ``rst_n``
       rose, its first two edges release the link's buffer reset, and
       ``link_rx`` acts on a byte sampled at the fifth edge or later. After a link reset the core stops flushing the
       link and treats it as live again once it is locked.
   * - Lock regained
     - In a one-link group, a packet whose first start-code byte is sampled at
       the third rising ``rxN_clk`` edge after ``rxN_lock`` rises, or later, is
       received normally. In a group of two or four links, ``link_rx`` waits
       until the core has acknowledged the lock, which takes one or two pointer
       handshakes. A packet whose first start-code byte comes within 20
       ``rxN_clk`` cycles (160 ns) of the rise can be ignored without a count,
       one at the third edge always is, and one at the 20th edge or later is
       received normally.
   * - ``rst_n`` (SPI)
     - A frame whose ``spi_cs_n`` falls 100 ns or more after ``rst_n`` rises is
       served in full, so a write in the first frame takes effect and reads
       back.
   * - ``core_reset``
     - From the third core edge on, heads are fetched again from the links'
       committed packets. Every group starts its tag order again (see
       section "Reassembly"), and no context has an open frame, so packets of
       each stream are discarded and counted until that stream's next image
       header.
   * - ``out_reset``
     - From the third ``out_clk`` edge on the port sends again, starting at the
       next beat that carries ``out_line_start``. Earlier beats are discarded.

Modes and scan
==============

The chip has two timed modes.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Set-up
   * - ``func``
     - ``test_mode`` low. The clocks and crossings above.
   * - ``shift``
     - ``test_mode`` and ``scan_en`` high. ``core_clk`` at 50 ns (20 MHz)
       clocks every domain through the ``clock_mux`` wrappers. Two chains run
       from ``scan_in[1:0]`` to ``out_data[1:0]``.

While ``test_mode`` is high every asynchronous reset comes straight from
``rst_n`` through a kit mux, the one in ``reset_sync`` or the ones in
front of each link receiver's stop flag and restart synchronizer. Lost lock, the software resets and
flops on the chains therefore cannot reset a domain during shift, which
matters on a tester where no link carries a signal and every channel stays
unlocked. Clock gates carry a test enable. The chains are stitched by the flow
(the RTL ties ``scan_out`` low), are balanced in length, use a lockup latch
where a chain passes from one functional domain to another and never end on
the first stage of a synchronizer. SRAMs and the PHY are not on the chains.
The tester budget is 10 ns, a fifth of the shift period, on every input and
output.

A scan shift simulation through both chains, with every PHY channel unlocked,
checks this plan.

Receive PHY
===========

These are the PHY's data sheet figures, taken as the specification's. The
project writes the PHY's LEF, its Liberty views at the three corners and its
simulation model from them.

.. list-table:: PHY figures
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Footprint
     - 720 x 360 um, in the southwest corner of the core, analog face south.
   * - Recovered clock
     - 125 MHz, 45% to 55% duty. ``rxN_clk`` runs whenever ``rxN_en`` and
       ``rst_n`` are high, locked or not, and may stop while either is low.
       The design takes the duty figure to hold for every pulse, the last
       before a stop and the first after a restart included.
   * - Data, K flag and error
     - Valid from 1.0 ns (minimum) to 3.6 ns (maximum) after ``rxN_clk``
       rises, at the pins, at every corner.
   * - ``rxN_lock``, ``rxN_en``, ``rst_n``
     - Asynchronous levels.
   * - Supply
     - 1.2 V on ``VDDA``/``VSSA``, 80 mA. No core supply pin.
   * - Keep-out
     - 40 um on the north and east faces. No core cell, strap, fill or route
       other than the PHY's own.

Every Liberty view carries both figures, 1.0 ns for hold and 3.6 ns for
setup, so that both checks are made at the slow and at the fast corner. Note
that OpenSTA keeps only one arc per pin pair from a clock pin unless the arcs
are conditional, and the views are written with that in mind.

.. list-table:: PHY pins
   :header-rows: 1
   :widths: 26 12 22 40

   * - Pin
     - Direction
     - Face
     - Function
   * - ``rxN_clk`` (N = 0 to 3)
     - out
     - north (0, 1), east (2, 3)
     - Recovered clock of channel N.
   * - ``rxN_data[7:0]``
     - out
     - as ``rxN_clk``
     - Decoded byte.
   * - ``rxN_k``
     - out
     - as ``rxN_clk``
     - The byte is a K-code.
   * - ``rxN_err``
     - out
     - as ``rxN_clk``
     - Decode error on this byte.
   * - ``rxN_lock``
     - out
     - as ``rxN_clk``
     - Channel locked.
   * - ``rxN_en``
     - in
     - as ``rxN_clk``
     - Channel enable (``CONTROL.link_en[N]``).
   * - ``rst_n``
     - in
     - north
     - PHY reset, from the ``phy_rst_n`` pad.
   * - ``cxp_in[3:0]``
     - analog
     - south
     - Coax inputs, from analog pads.
   * - ``refclk``
     - in
     - south
     - Reference clock, from ``phy_refclk``, on ``VDDA``.
   * - ``VDDA`` (2), ``VSSA`` (2)
     - supply
     - south
     - Analog supply on TopMetal1 and TopMetal2, facing the PHY segment's
       rails.

The simulation model ignores ``cxp_in``. A testbench puts each channel's
bytes, with their K and error flags, into ``channel_queue`` and its lock level
into ``lock_level``, both in the package ``phy_stim_pkg``, and the model sends
one byte on each rising edge of ``rxN_clk`` while ``rxN_en`` and ``rst_n``
are high, or K28.5 when the queue is empty or either is low. Every recovered
clock runs at 8.0 ns whatever ``rxN_en`` and ``rst_n`` do, unless the
testbench sets ``stop_clocks`` in that package. Then ``rxN_clk`` stops low at
its next falling edge once ``rxN_en`` or ``rst_n`` is low and runs again once
both are high, and ``rxN_lock`` stays low for ``relock_edges`` rising edges
of ``rxN_clk`` after the restart (250 unless the testbench sets it) and
follows ``lock_level`` after that. A channel's queue waits while its
``rxN_en`` or ``rst_n`` is low, unless the testbench sets ``drop_while_off``.
Then the model drops one entry every 8 ns meanwhile, as a camera that goes
on sending into a link that is off, and counts those steps in
``edge_count`` as it counts rising edges. ``align_slots`` sets every
channel's count to the highest, for a camera over several links after a
stop. The model
also copies its ``rxN_en``, ``rxN_clk`` and ``rxN_lock`` pins into
``phy_enable``, ``phy_clock`` and ``phy_lock`` in the same package, so that a
testbench can watch them without reaching into the chip.

Timing budgets
==============

SRAM outputs and inputs
-----------------------

At the slow corner the 512x64 bank gives read data 6.4 to 6.6 ns after its
clock, and the 256x32 link buffer 5.3 to 5.4 ns (kit Liberty, estimate until
extraction). For a bank, 8.695 - 1.05 x 6.6 - 0.26 = 1.5 ns remains, about
1.3 ns after the capture flop's setup and a short wire. Every bank and link
buffer output therefore goes straight into a flop placed at the macro pins,
and the 8-to-1 read mux follows a cycle later. The link buffer leaves
8.695 - 1.05 x 5.4 - 0.26 = 2.8 ns and follows the same rule.

The SRAMs' input hold time is about 1 ns at the slow corner, against roughly
0.3 ns of flop clock-to-output, so each driven SRAM input needs about 0.7 ns of
delay cells. There are about 1,330 such pins (140 on each bank, about 50 on
each link buffer, constant pins excluded), and the area estimate includes their
delay cells.

PHY capture
-----------

The PHY's 1.0 ns minimum clock-to-output is shorter than the insertion delay of
a full recovered-clock tree. The capture flops are therefore placed just
outside the keep-out on a short branch of their ``rxN_clk`` tree, and hold is
fixed on the data side with about 0.7 ns of delay (estimate). The data side can
afford it, because setup leaves 8.0 - 3.6 - 0.24 = 4.16 ns before the tree
delay and the flop's setup are counted.

Output port
-----------

The host captures on ``out_fwd_clk``, which is ``out_clk`` inverted and
delayed, so its rising edge comes somewhat more than half a period after the
``out_clk`` edge that launches the data. Take data minus clock as the
difference at the pins between a data output and ``out_fwd_clk``, both
measured from their ``out_clk`` edge. Setup
needs data 4.0 ns before the capturing edge, so data minus clock is at most
5.0 - 4.0 = +1.0 ns. Hold needs data 1.5 ns after the previous edge, so data
minus clock is at least -5.0 + 1.5 = -3.5 ns. The window is 4.5 ns wide and
centred at -1.25 ns.

The data and the forwarded clock leave through equal output pads into equal
loads, about 4.1 ns into 10 pF at the slow corner, so the pad delay cancels
from the window. ``out_fwd_clk`` is ``out_clk`` inverted and passed through
two delay cells, about 1.3 ns at the slow corner. The clock tree hangs the
inverter on a leaf of the ``out_clk`` tree like the output registers, so the
data and the forwarded clock leave with the same insertion delay. The bits
that pass the scan output muxes (``out_data[1:0]``) arrive last, so the flow
repairs the port at the slow corner alone against a budget 0.8 ns tighter
than the setup budget, which shrinks the spread between the bits. The plan's
delay of 1.2 ns assumed a 4.2 ns pad on the data path only. Each output
register sits beside its pad.

.. list-table:: Output port slack after the tree and repair (run r10)
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
   * - Slow
     - +1.25 ns
     - +0.15 ns
   * - Fast
     - +1.26 ns
     - +1.19 ns

Each corner was timed in its own session with parasitics estimated from
placement, because with both corners loaded the forwarded clock's latency
mixes them. The output-port window script of ``make signoff`` measures the
window on the extracted parasitics at the slow, typical and fast corners.

Floorplan
=========

Die and pad ring
----------------

The die is square. Its size is fixed at RTL freeze by 52% core utilization or
by the pad ring, whichever is larger. The plan's first estimate,
0.73 mm\ :sup:`2` of standard cells after the tree and repair, gave a 2.90 mm
die. At RTL freeze the standard cells after the clock tree and the timing
repair of both modes cover 1.257 mm\ :sup:`2` (run r10), 1.7 times the plan's
estimate, so the core sets the die.

.. list-table:: Die size at RTL freeze (run r10, after the tree and repair)
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Standard cells after the tree and repair
     - 1.257 mm\ :sup:`2`
   * - SRAMs (8 x 784.5 x 191.3 um, 4 x 702.8 x 137.0 um)
     - 1.20 + 0.39 = 1.59 mm\ :sup:`2`
   * - PHY (720 x 360 um)
     - 0.26 mm\ :sup:`2`
   * - Core at 52%
     - (1.257 + 1.845)/0.52 = 5.97 mm\ :sup:`2`, 2.443 mm a side
   * - Ring offset, depth and clearance
     - 140 um from the die edge (bond pad and seal ring), 180 um deep, 20 um
       to the core: 0.68 mm over the core
   * - Die from the core
     - 2.443 + 0.68 = 3.123 mm
   * - Die from the pad ring
     - 27 pads on the fullest side at 80 um, 2.16 + 0.64 = 2.80 mm
   * - Die as built
     - 3150 x 3150 um, core 2469.6 x 2468.3 um at (340.3, 340.2) um
   * - Pad sites
     - 3.15 - 2 x 0.32 = 2.51 mm between the corner cells, 31 sites of 80 um
       a side
   * - Utilization
     - (1.257 + 1.845)/6.096 = 50.9% after the tree and repair

The outline keeps 3150 um, 27 um more than the derivation, which leaves the
core at 50.9% after the tree and repair and room for the antenna diodes and
decap cells that routing adds.

The package is a 100-lead QFN with 95 ring pads.

.. list-table:: Pads per side
   :header-rows: 1
   :widths: 18 10 72

   * - Side
     - Pads
     - Content
   * - West
     - 16
     - SPI (4), ``core_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``irq``,
       ``scan_in[1:0]``, ``phy_rst_n``, one core pair, one I/O pair.
   * - South, west half
     - 11
     - The PHY segment: ``cxp_in[3:0]``, ``phy_refclk``, two analog pairs, one
       I/O pair.
   * - South, east half
     - 14
     - 12 output-port pads, one I/O pair.
   * - East
     - 27
     - 23 output-port pads, one core pair, one I/O pair.
   * - North
     - 27
     - 23 output-port pads, one core pair, one I/O pair.

The output port's edges need 68 sites (58 signal pads and five supply pairs).
Every side has 31 sites, so the pad counts above stay as they are and the
remaining sites take filler cells, apart from the gaps at the ends of the PHY
segment. Utilization, not the pad ring, sets the die size. ``out_clk`` and
``out_fwd_clk`` sit together in the middle of the east edge.

The kit's ring rails run through every pad, filler and corner cell, and its
analog pad carries only a few milliamperes on narrow Metal2. The PHY's pads
therefore form their own ring segment with an unfilled gap at each end. In that
segment the ``vdd`` and ``vss`` rails are ``VDDA`` and ``VSSA``, the analog
pairs are the kit's supply pads, ``phy_refclk`` is an input pad on ``VDDA``,
the coax inputs are analog pads, and the segment's own I/O pair feeds its
``iovdd`` and ``iovss``. The gaps cut those two rails off from the rest of the
ring, so they are supply nets of their own, ``IOVDD_PHY`` and ``IOVSS_PHY``.
The board joins ``IOVDD_PHY`` to ``IOVDD`` and ``IOVSS_PHY`` to ``IOVSS``.
Whether ``VSSA`` and ``VSS`` need a diode link for ESD is for the PHY's
designers to decide, and whether extraction joins them through the substrate
is settled at the first LVS run.

Placement
---------

The floorplan follows the data flow from the southwest to the northeast.

* The PHY takes the southwest corner of the core. Link buffers 0 and 1 stand
  north of it near the west edge, and 2 and 3 lie east of it near the south
  edge. Each pair faces one channel that holds both links' logic and their
  recovered-clock trees.
* No signal wire crosses an SRAM. Vertical tracks are blocked by the SRAMs'
  obstructions on Metal2 to Metal4, and over a standing link buffer the vias
  from its Metal4 supply stripes to the TopMetal1 straps leave no Metal5
  track either (run r08). Link buffers 0 and 2 therefore stand 60 um in from
  the core edge, so that the pads beside them route into the core, and link
  buffer 1 stands 300 um higher than buffer 0, so that the channel's wires to
  the core pass east beneath it.
* The reassembler, scheduler, context table and unpack lanes are placed in the
  middle of the core, next to the link buffers' read pins.
* The eight banks form two columns of four in the north-east of the core.
  Each column is two facing pairs, so every bank's pins face a channel that
  holds its write and read pipeline registers. The columns stand 240 um apart, because the
  crossbar's column registers join all four banks of a column and their wires
  run vertically between the columns (a 40 um gap overflowed by 15,709 gcells
  on Metal4 in run r08). The crossbar's root is placed south of the bank
  array.
* Each pair's channel is 200 um wide, and each column's top stands 70 um
  below the core's north edge. With 150 um channels, Metal5 in the channel
  of banks 0 and 1 was full along its whole length, and two core clock nets
  there were routed at 1.5 and 1.6 times their spanning tree (run r31). The
  wider channels move banks 0 and 4 down by 100 um, to y = 1533 um, and the
  band south of the array loses a strip of about 0.18 mm\ :sup:`2`. Each
  column stands 1,205 um tall, with 40 um between the two pairs' backs.
* The drain sits between the bank array and the east and north edges.

Macros are placed by script from queries on the netlist, with halos of at least
40 um, and the script states the data-flow reason for each location.

Clock trees
-----------

A wire cannot cross a bank northward, because the banks block Metal1 to
Metal4 and Metal5 runs east-west. Each bank channel is therefore reached only
through its ends. The tree builder takes every wire as a straight line, and
with its own upper levels run r11 routed sixty core clock nets at two to four
times their span, with 1.7 ns of skew at the fast corner. The top of the
core clock's tree is therefore built by the flow.

* The core is cut along every macro's halo into rectangles that hold no
  macro. The registers of each rectangle hang on a tap buffer inside it.
* A trunk from the ``core_clk`` pad reaches every tap through the
  rectangles, with a repeater every 500 um and wherever the path turns back.
  Taps are delayed to the latest in steps of about one buffer's delay at the
  slow corner (0.12 ns).
* The tree builder works only below the taps, with leaves of at most eight
  sinks (the kit's fanout limit), clusters of at most 60 um and buffers
  every 200 um. Leaf nets with more than eight loads, or with three or more
  loads and one over 400 um away, are split.
* In scan shift, ``core_clk`` reaches the ``out_clk`` and SPI registers
  through the test clock muxes. Each mux takes its test input from the
  trunk buffer with the earliest arrival within 500 um of its loads' centre,
  among those whose straight box to that centre holds no macro.

The other clocks have trees of their own from the tree builder. The
forwarded clock's inverter hangs on a leaf of the ``out_clk`` tree, so that
the data and the forwarded clock leave with the same insertion delay, and the
leaf buffers of the output port's registers are balanced like the taps.

Before detailed routing the flow measures every core clock net's global
route against its pins' spanning tree. A net that is over 1.5 times as long
and at least 100 um longer is a detour, and detailed routing starts only
with none. Run r31 had five of 1,798. One went round a bank, because the
output clock mux south of bank 0 was fed from north of it. Two were in the
crowded channel of banks 0 and 1, and two in the channel between link
buffers 0 and 1. With 200 um bank channels and the clear-path rule for the
test muxes' feeds, run r32a had none of 1,748, and so did the clean build
of run r33, which ran with no allowance.

Power
-----

The core grid runs on Metal5, TopMetal1 and TopMetal2 and is fed by the three
core pairs on the west, north and east edges. Metal5 straps cross the SRAMs'
Metal4 supply pins, and the grid stops at the PHY's keep-out. ``VDDA`` and
``VSSA`` run from the PHY segment's rails on wide TopMetal1 and TopMetal2
straps straight to the PHY's pins and never join the core grid. Signals stay
on Metal1 to Metal5.

The core rails may drop 3% of 1.2 V, 36 mV. The PHY sees ``VDDA`` minus
``VSSA``, so its 12 mV limit at 80 mA covers the whole loop, 6 mV on each rail,
which is at most 75 mOhm from pad to pin per rail, within the DC current-density
limits of the technology LEF.

Verification
============

The self-checking testbench is written from this specification and the
*Gwadar-CXP interface specification*, and each of its runs is named by its
plusarg. The sign-off command's function checks run every bench run on the
RTL and measure coverage and mutants over all of them together. The results
below are at four contexts.

.. list-table:: Bench results on the RTL
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Target
     - Result
   * - Bench runs
     - all pass
     - 12 of 12
   * - ``+test=workload``, 2,048-sample lines
     - 280 Msample/s, no lost packet
     - 290.0 Msample/s, no lost packet
   * - Mutants caught over all modules
     - 26 of 30
     - 28 of 30
   * - Mutants caught in control logic
     - 14 of 20
     - 19 of 20
   * - Line coverage
     - 90%
     - 99.1%
   * - Branch coverage
     - 90%
     - 98.7%

The figures come from the sign-off command's function group (design, bench,
coverage and mutants) on the frozen RTL, in a clean-clone run of the landing
checks at commit 1b43ff8, with the mutants check run again on the bench of
the next commit, whose ``resets`` run pulses ``rst_n`` in test mode with
``core_clk`` stopped. Three mutants survive, and no bench run can tell them
from the design at the pins. The SPI bit counter that stops at 62 instead of
63 changes nothing, because every decode of the counter lies below 62. A
stuck test clock input of link 2's clock mux shows only in test mode, where
the outputs carry no meaning and the RTL has no scan chains. The scheduler's
commit flag without a reset differs only in the first cycle after a reset
with the clock stopped, when every other commit register is at its reset
value, so that commit writes nothing.
Coverage holds no exclusion. The one unreachable line is the ``default``
arm of the link receiver's byte-state case, and the misses that a bench could
reach are in the link receiver (oversize or end after a killed start), the SPI
target and the unpack lanes.

The reassembly models are run with ``make model``, outside the landing
checks, and their results are given in *Reassembly protocol models*.

The scan shift simulation traces both chains in a netlist from the
``scan_in`` pads through the scan flops and lockup latches to the
``out_data[1:0]`` muxes, then shifts a pseudo-random pattern 100 bits longer
than the longer chain through both at 20 MHz, with ``test_mode`` and
``scan_en`` high and every PHY channel unlocked, and checks every bit that
comes out. On the placed netlist both chains take 4,871 shift cycles and the
run passes in about a minute. It fails when one chain skips a flop
(``--fault``). The four-state reset simulation runs on the synthesized
netlist in the landing checks and on the routed netlist in ``make signoff``.

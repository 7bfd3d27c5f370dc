========================
Gwadar-CXP design review
========================

The architecture plan was reviewed before design work by readers who had no
part in it and were given only the requirements and the plan. Each finding is
a fault shown with a concrete failing case. Findings R1 to R11 come from the
first review, which covered ordinary operation, limits and errors, and the
budgets. Findings S1 to S6 come from a second review of the revised plan,
which worked its cases through on paper, without simulation. Findings M1 to M5
are the counterexamples of the Murphi models of reassembly, described in
*Reassembly protocol models*, and P1 was found at the first placement (run
r02). The fixes are part of the *Gwadar-CXP specification* and the
*Gwadar-CXP interface specification*. Any later change to the architecture is
reviewed the same way.

Bench runs are named by their plusarg (for example ``+test=errors``). Model
variants are run with ``make -C model model-variants``, and each must fail
with its counterexample. A check marked *not run yet* has no result yet, and
one marked *not written yet* does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A line counts as finished when its packet is picked. With 128-sample
       Mono8 lines in 512-byte packets the drain starts about 3 cycles after
       the pick, while the lane's first word reaches its bank about 7 cycles
       after it, so stale samples are sent.
     - high
     - A line is finished only when its last write has reached the bank (see
       also S6).
     - ``+test=short_lines``
   * - R2
     - The ring is freed a whole line at a time. With 1280-sample Mono8 lines
       at eight contexts the next line fills the 768 free samples in 2.74 us,
       while the previous line takes 4.27 us to drain, so about 430 samples a
       line are dropped at 280 Msample/s.
     - high
     - Ring space is freed word by word as the drain reads. A packet without
       room waits at its link buffer's head, data are dropped only on a link
       buffer overflow, and the longest line is stated for each
       ``NUM_CONTEXTS``.
     - ``+test=workload``, 290.0 Msample/s with no loss at four contexts and
       2,048-sample lines
   * - R3
     - Link buffer depth was not budgeted against packet size. A 1 KB packet
       never fits the 1 KB buffer, and 768-byte Mono12p packets on a four-link
       group overflow one packet in four while they wait for a lane.
     - medium
     - Payload is limited to 512 bytes. Larger packets are dropped and
       counted.
     - ``+test=groups`` (512-byte packets at full rate on four links),
       ``+test=errors`` (oversize count)
   * - R4
     - Packed formats lose their residual bits. A 512-byte Mono10p packet ends
       6 bits into pixel 409, the next packet is decoded at the wrong bit
       offset, and every later line is shifted by one pixel.
     - high
     - The context keeps the residual count and bits. A context's next packed
       packet is issued only after the previous one has left its lane.
     - ``+test=packed``
   * - R5
     - One lost packet deadlocks a multi-link group. Tag 5 on link 1 fails its
       CRC, link 0 holds tag 6 and link 1 then tag 7. The merge waits for tag 5
       and both buffers overflow within about 8 us. A lost lock, an overflow or
       a link reset does the same.
     - high
     - When every live link of the group holds a later head, the group skips
       to it and counts the loss. Links that are unlocked, disabled or in reset
       are left out (see also S2).
     - ``+test=groups``, and the Murphi message model of the merge
       (``make model``), run, pass
   * - R6
     - A reset of one domain alone corrupts a dual-clock FIFO. Link 2 loses
       lock with its write pointer at 163 and the read pointer at 144. Clearing
       the write side alone shows 368 committed words in a 256-word buffer, and
       the changing pointer bits can be captured in any mix.
     - high
     - A link reset or a lost lock rewinds only the uncommitted pointer, and a
       flush moves the read pointer up to the committed one. FIFO pointers are
       cleared only by ``rst_n``, which reaches both sides, and transfers wait
       until both sides are released.
     - ``+test=resets``
   * - R7
     - Internal resets are live during scan shift. A tester drives no link, so
       lost lock holds every ``link_rx`` flop in reset and those chain
       segments shift constants. Reset synchronizer and software reset flops
       on the chains reset domains as data pass through them.
     - high
     - While ``test_mode`` is high every asynchronous reset comes from
       ``rst_n`` through the mux in ``reset_sync``.
     - The scan shift simulation through both chains with every PHY channel
       unlocked (``tests/scan/run.sh``): on the placed netlist in the landing
       checks, and on the routed netlist in ``make signoff``
   * - R8
     - A two-flop reset release on ``spi_clk`` uses the first two clock edges
       of the host's first frame, so the first command is misaligned.
     - high
     - The SPI domain takes ``rst_n`` directly, ``spi_cs_n`` high clears its
       bit counter, and ``spi_cs_n`` must be high when ``rst_n`` rises.
     - ``+test=spi`` (write in the first frame after reset, read back)
   * - R9
     - A dropped packet leaves X unadvanced, so every later line of the frame
       is shifted. A 1 KB packet spanning 16 short lines was admitted with one
       free ring slot.
     - medium
     - A packet is admitted only when its whole payload fits. An overflow
       drop with a good header keeps a placeholder with its tag and size, sent
       as zeros. A loss of unknown size discards until the next image header.
       ``link_rx`` turns an image header into a descriptor flag and header
       words and removes line markers.
     - ``+test=errors``
   * - R10
     - Two analog pad pairs cannot carry the PHY's 80 mA within 12 mV. The
       kit's analog pad crosses the ring on about 5.5 um of Metal2, about 11 mA
       per pad and about 71 mV at 40 mA, and the kit's supply pads would join
       the core rails.
     - high
     - The PHY's pads form their own ring segment with a gap at each end, its
       rails are ``VDDA`` and ``VSSA``, the analog pairs are the kit's supply
       pads, and the 12 mV cover the whole loop, 6 mV a rail.
     - The ``VDDA`` and ``VSSA`` loop-drop and current-density script on the
       routed chip, not run yet, and LVS with ``VDDA``, ``VSSA``, ``VDD`` and
       ``VSS`` as separate nets, not run yet
   * - R11
     - A 2.85 mm die with the ring 140 um in from the edge and 180 um deep
       leaves a 2.21 mm opening for a 2.23 mm core.
     - medium
     - The ring offset and depth are counted in full. The die is sized from
       the placed area, now 3.15 mm with a 2.47 mm core, 31 pad sites a side
       and 48% utilization at placement, and is fixed at RTL freeze.
     - ``make check-floorplan`` in the landing checks (utilization at 52% or
       less, die size, pads per side)
   * - S1
     - A line as long as its tile. A packet spanning a line end never fits in
       the ring, so the stream hangs. With packets that end on line ends the
       port idles for each line's last packet, which caps the output at 258
       Msample/s at eight contexts and 277 Msample/s at four.
     - high
     - The longest line is half a tile (TS/2 samples).
     - ``+test=short_lines`` (half-tile line, packets spanning two lines),
       ``+test=workload`` (longest line)
   * - S2
     - A loss of more than half the tag range. Every waiting head then
       compares as older than the expected tag within the half-range window,
       the skip never fires and the group hangs.
     - high
     - When every live link holds a head that does not match, the group
       resumes at its oldest head, the one from which every other head lies
       less than half the range ahead, and treats the gap as a loss of unknown
       size.
     - ``+test=errors`` (loss longer than half the tag range)
   * - S3
     - Gray-coded link buffer pointers jump by a whole packet at commit, so
       several bits change at once. A flush can load a pointer that was never
       committed.
     - high
     - Pointers cross as held binary values with a toggle handshake.
     - ``+test=errors`` (flush while a packet commits), ``+test=resets``
   * - S4
     - A CRC loss carries no stream ID. With two streams in one group, the
       context whose packet was lost is not told and its lines shift.
     - medium
     - Every context bound to the group closes its frame as short and discards
       until its own next image header.
     - ``+test=errors`` (CRC loss with two streams in one group)
   * - S5
     - The output handshake has two transfer edges, ``out_clk`` with
       ``out_ready`` at the chip and ``out_fwd_clk`` at the host. At the slow
       corner they disagree, so a beat is lost or repeated.
     - high
     - Every rise of ``out_fwd_clk`` with ``out_valid`` high is a transfer.
       ``out_ready`` is a stop request, and at most one beat follows a low
       sample.
     - ``+test=ready``
   * - S6
     - A line is marked finished while the other lane still writes it. A
       272-pixel Mono16 line arrives as a 512-byte packet on lane 0 and a
       32-byte packet on lane 1. The short packet retires first and finishes
       the line while lane 0 is still writing.
     - high
     - Packets retire in issue order per context.
     - ``+test=short_lines`` (272-pixel Mono16 lines on two lanes), and
       pipeline model variant ``pipeline_retire``
   * - M1
     - A group starts at its first head. After a core reset link 1 starts tag
       0 with a 128-word payload, and link 0's one-word tag 1 commits first.
       The group starts at tag 1, tag 0 stays at link 1's head, later tags on
       link 1 count as lost and link 1 overflows.
     - high
     - A group starts at its oldest head once every live link holds a head,
       or after 255 core cycles. In the RTL. The 255-cycle start is not
       modelled, and a first packet that stays on its link longer than
       2.2 us can still be passed over.
     - Message model variant ``messages_first_head``, bench scenario
       not written yet
   * - M2
     - Link 0 commits tag 10 and its lock falls one rx cycle later. The core
       sees the lock fall before tag 10's committed pointer, skips tag 10 as
       lost, and tag 10 then blocks link 0 at its head.
     - high
     - A link that lost its lock is still waited for while it holds
       committed records. In the RTL. The few cycles before the last committed
       pointer crosses stay open in the RTL, and the model closes them by
       carrying the lock state in the pointer handshake.
     - Message model variant ``messages_down_link``, bench scenario
       not written yet
   * - M3
     - Link 1 relocks and starts tag 10 within two rx cycles, while link 0's
       tag 11 commits before the core sees link 1 locked. The group skips tag
       10 while link 1 still receives it, and tag 10 then blocks link 1.
     - medium
     - After a relock, ``link_rx`` takes no start of packet until the core
       has seen the lock. Not in the RTL yet.
     - Message model variant ``messages_relock``, bench scenario
       not written yet
   * - M4
     - A lane reads tag 2 from link 0, which also holds tag 3, and
       ``link_reset[0]`` is set and cleared before the lane's last word. The
       flush moves the read pointer past tag 3, the lane's release moves it
       back, and tag 3 is fetched again after the reset.
     - low
     - A flush leaves the record that a lane is reading, and the link counts
       as in reset until the flush is complete. In the RTL in part. The flush
       waits while a lane owns the link, so the pointer never moves back, but
       a reset shorter than a lane's read of one packet ends before the flush
       is done, and the link's older records are fetched after it.
     - Message model variant ``messages_flush``, bench scenario
       not written yet
   * - M5
     - A pending loss closes a frame that has already completed. Frame 1 ends
       at a packet end and frame 2's header packet fails its CRC. The close
       adds a line of zeros, so frame 1 grows a third line or every later line
       shifts by one.
     - high
     - A loss with no open frame only clears the loss mark. In the RTL.
     - Pipeline model variant ``pipeline_close``, bench scenario
       not written yet
   * - P1
     - The plan's 1.2 ns delay on the forwarded clock assumed the 4.2 ns pad
       on the data path only. Data and clock leave through equal pads, so the
       pad delay cancels, the inverted clock alone comes 0.6 ns early, and the
       placed chip showed -0.67 ns of setup slack at the slow corner.
     - high
     - ``out_fwd_clk`` is ``out_clk`` inverted and passed through two delay
       cells, about 1.3 ns at the slow corner, with the inverter on a leaf of
       the ``out_clk`` tree. After the tree and the port repair the setup
       slack is +1.25 ns (slow) and +1.26 ns (fast), the hold slack +0.15 ns
       (slow) and +1.19 ns (fast), run r10.
     - Timing reports after the tree (``make cts``), one corner a session, and
       the output-port window script of ``make signoff`` on the extracted
       chip

The first review also recomputed figures that it found sound. These are
estimates from the kit's files, not runs. The bank read leaves about 1.2 ns for
the pin flop at the slow corner, the SRAM inputs need about 0.7 ns of hold
delay each, and the PHY window holds with about 0.7 ns of data-side delay. SPI
and ``out_ready`` have margin, the crossbar's longest run is about 1.7 mm, and
the core IR drop with three pad pairs is a few millivolts. The review's figure
for the output port, about 1.5 ns of setup and 1.2 ns of hold margin with a
1.2 ns forwarded-clock delay, did not hold (P1).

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
*Reassembly protocol models*. P1 was found at the first placement (run r02),
and R12 at the first full pass (run r11), which routed the chip. Findings
C1 to C5 come from a review of the floorplan change that widened the bank
channels to 200 um (run r32), by one reader given only the requirements,
the plan and the change. Findings L1 and L2 were found by simulating the
chip from its pins, with each link's bytes and lock level given at the
PHY's byte interface. Findings D1 to D9 come from a review of their fix
(commit 9581b6b), by one reader given only the requirements, the plan and
the change. The fixes
are part of the *Gwadar-CXP specification* and the *Gwadar-CXP interface
specification*. Any later change to the architecture is reviewed the same
way.

Bench runs are named by their plusarg (for example ``+test=errors``). In the
full sign-off run that the README names, every bench run passes on the RTL
(bench group), and each of them passes on the synthesized and on the routed
netlist from three random starting states and from all ones (gatesim group).
Where a row gives a bench run as passing, it refers to that result. The models are run with
``make model``, and their variants with ``make -C model model-variants``, in
which each variant must fail with its counterexample. Their results are
recorded in *Reassembly protocol models*, section "Running the models". A row
that is still open says why.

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
     - ``+test=short_lines``, passes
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
     - ``+test=workload``, 290.0 Msample/s with no lost packet at four
       contexts and 2,048-sample lines (run r11)
   * - R3
     - Link buffer depth was not budgeted against packet size. A 1 KB packet
       never fits the 1 KB buffer, and 768-byte Mono12p packets on a four-link
       group overflow one packet in four while they wait for a lane.
     - medium
     - Payload is limited to 512 bytes. Larger packets are dropped and
       counted.
     - ``+test=groups`` (512-byte packets at full rate on four links) and
       ``+test=errors`` (oversize count), both pass
   * - R4
     - Packed formats lose their residual bits. A 512-byte Mono10p packet ends
       6 bits into pixel 409, the next packet is decoded at the wrong bit
       offset, and every later line is shifted by one pixel.
     - high
     - The context keeps the residual count and bits. A context's next packed
       packet is issued only after the previous one has left its lane.
     - ``+test=packed``, passes
   * - R5
     - One lost packet deadlocks a multi-link group. Tag 5 on link 1 fails its
       CRC, link 0 holds tag 6 and link 1 then tag 7. The merge waits for tag 5
       and both buffers overflow within about 8 us. A lost lock, an overflow or
       a link reset does the same.
     - high
     - When every live link of the group holds a later head, the group skips
       to it and counts the loss. Links that are unlocked, disabled or in reset
       are left out (see also S2).
     - ``+test=groups``, passes. The Murphi message model of the merge
       (``make model``) passes with 8,861,363 states.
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
     - ``+test=resets`` (each reset alone in mid-traffic, and an access in
       the first cycle after each one ends), passes
   * - R7
     - Internal resets are live during scan shift. A tester drives no link, so
       lost lock holds every ``link_rx`` flop in reset and those chain
       segments shift constants. Reset synchronizer and software reset flops
       on the chains reset domains as data pass through them.
     - high
     - While ``test_mode`` is high every asynchronous reset comes from
       ``rst_n`` through the mux in ``reset_sync``.
     - The scan shift simulation through both chains with every PHY channel
       unlocked (``tests/scan/run.sh``). It runs on the placed netlist in the
       landing checks, and on the routed netlist of run r11 in
       ``make signoff`` it passes with 4,971 bits a chain and no mismatch or
       unknown.
   * - R8
     - A two-flop reset release on ``spi_clk`` uses the first two clock edges
       of the host's first frame, so the first command is misaligned.
     - high
     - The SPI domain takes ``rst_n`` directly, ``spi_cs_n`` high clears its
       bit counter, and ``spi_cs_n`` must be high when ``rst_n`` rises.
     - ``+test=spi`` (write in the first frame after reset, read back),
       passes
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
     - ``+test=errors``, passes
   * - R10
     - Two analog pad pairs cannot carry the PHY's 80 mA within 12 mV. The
       kit's analog pad crosses the ring on about 5.5 um of Metal2, about 11 mA
       per pad and about 71 mV at 40 mA, and the kit's supply pads would join
       the core rails.
     - high
     - The PHY's pads form their own ring segment with a gap at each end, its
       rails are ``VDDA`` and ``VSSA``, the analog pairs are the kit's supply
       pads, and the 12 mV cover the whole loop, 6 mV a rail. The gaps also
       cut the segment's I/O rails off, so its own I/O pair feeds them as
       ``IOVDD_PHY`` and ``IOVSS_PHY``, which the board joins to ``IOVDD`` and
       ``IOVSS``.
     - ``tests/signoff/vdda_loop.py`` on run r11 passes: 4.22 mV of loop
       drop at 80 mA (``VDDA`` 2.50 mV, ``VSSA`` 1.73 mV), and the worst strap
       segment at 17.8% of its DC limit (estimate on the project's PHY
       views). The sign-off lvs group on run r11 finds no short, so ``VDDA``,
       ``VSSA``, ``VDD`` and ``VSS`` are separate nets, but fails on six
       opens. ``IOVDD`` and ``IOVSS`` are each in two pieces across the
       segment's gaps, and ``cxp_in[0]`` to ``cxp_in[3]`` are not routed.
       Run r20 carries ``IOVDD_PHY``, ``IOVSS_PHY`` and the drawn coax
       routes: the grid group passes 19 of 19 items, and the lvs group finds
       the I/O nets and the coax inputs whole, with ``VDDA``, ``VSSA``,
       ``VDD`` and ``VSS`` apart. Its lvs opens are 11 signal nets at antenna
       diodes that the ECO stage moved, a fault of the flow. The loop drop
       of run r20 is in the PHY interface document.
   * - R11
     - A 2.85 mm die with the ring 140 um in from the edge and 180 um deep
       leaves a 2.21 mm opening for a 2.23 mm core.
     - medium
     - The ring offset and depth are counted in full. The die was sized from
       the area after the tree and repair and fixed at RTL freeze at 3150 um,
       with a 2469.6 um core and 31 pad sites a side.
     - ``make check-floorplan`` (utilization at 52% or less, die size, pads
       per side) runs in the landing checks, and on run r11's placed
       database it meets every target: 49.2% utilization and 16, 11, 14, 27
       and 27 pads on the west, south-west, south-east, east and north.
       ``tests/signoff/utilization.sh`` gives 51.9% on the routed chip of run
       r11, against 52%.
   * - S1
     - A line as long as its tile. A packet spanning a line end never fits in
       the ring, so the stream hangs. With packets that end on line ends the
       port idles for each line's last packet, which caps the output at 258
       Msample/s at eight contexts and 277 Msample/s at four.
     - high
     - The longest line is half a tile (TS/2 samples).
     - ``+test=short_lines`` (half-tile line, packets spanning two lines) and
       ``+test=workload`` (longest line), both pass
   * - S2
     - A loss of more than half the tag range. Every waiting head then
       compares as older than the expected tag within the half-range window,
       the skip never fires and the group hangs.
     - high
     - When every live link holds a head that does not match, the group
       resumes at its oldest head, the one from which every other head lies
       less than half the range ahead, and treats the gap as a loss of unknown
       size.
     - ``+test=errors`` (loss longer than half the tag range), passes
   * - S3
     - Gray-coded link buffer pointers jump by a whole packet at commit, so
       several bits change at once. A flush can load a pointer that was never
       committed.
     - high
     - Pointers cross as held binary values with a toggle handshake.
     - ``+test=errors`` (flush while a packet commits) and ``+test=resets``,
       both pass
   * - S4
     - A CRC loss carries no stream ID. With two streams in one group, the
       context whose packet was lost is not told and its lines shift.
     - medium
     - Every context bound to the group closes its frame as short and discards
       until its own next image header.
     - ``+test=errors`` (CRC loss with two streams in one group), passes
   * - S5
     - The output handshake has two transfer edges, ``out_clk`` with
       ``out_ready`` at the chip and ``out_fwd_clk`` at the host. At the slow
       corner they disagree, so a beat is lost or repeated.
     - high
     - Every rise of ``out_fwd_clk`` with ``out_valid`` high is a transfer.
       ``out_ready`` is a stop request, and at most one beat follows a low
       sample.
     - ``+test=ready``, passes
   * - S6
     - A line is marked finished while the other lane still writes it. A
       272-pixel Mono16 line arrives as a 512-byte packet on lane 0 and a
       32-byte packet on lane 1. The short packet retires first and finishes
       the line while lane 0 is still writing.
     - high
     - Packets retire in issue order per context.
     - ``+test=short_lines`` (272-pixel Mono16 lines on two lanes), passes.
       Pipeline model variant ``pipeline_retire`` fails as it must, with the
       committed frontier passing a sample not yet written.
   * - M1
     - A group starts at its first head. After a core reset link 1 starts tag
       0 with a 128-word payload, and link 0's one-word tag 1 commits first.
       The group starts at tag 1, tag 0 stays at link 1's head, later tags on
       link 1 count as lost and link 1 overflows.
     - high
     - A group starts at its oldest head once every live link holds a head,
       or once a head has waited 255 core cycles and no link without a head
       has a record to fetch or receives an older packet or one whose header
       is not in yet (L2). In the RTL and in the message model.
     - ``+test=groups``, step "first head" (tag 1 commits about 1 us before
       tag 0), passes. Message model variants ``messages_first_head`` and
       ``messages_wait_start`` fail with their counterexamples.
   * - M2
     - Link 0 commits tag 10 and its lock falls one rx cycle later. The core
       sees the lock fall before tag 10's committed pointer, skips tag 10 as
       lost, and tag 10 then blocks link 0 at its head.
     - high
     - A link that lost its lock is still waited for while it holds
       committed records, and its lock crosses to the core inside the
       committed pointer handshake, so the core sees the lock fall only with
       the last commit or after it. In the RTL.
     - ``+test=groups`` (lock falls six rx cycles after the commit) and
       ``+test=lock_commit`` (one rx cycle after it), both pass. Message
       model variant ``messages_down_link`` fails with its counterexample.
   * - M3
     - Link 1 relocks and starts tag 10 within two rx cycles, while link 0's
       tag 11 commits before the core sees link 1 locked. The group skips tag
       10 while link 1 still receives it, and tag 10 then blocks link 1.
     - medium
     - After a relock, ``link_rx`` takes no start of packet until the core
       has seen the lock. In the RTL for a link that shares its group with
       another. A link in a one-link group has no skip that can race.
     - ``+test=relock`` (start of packet on the third rx edge after the lock
       rises), passes. Message model variant ``messages_relock`` fails with
       its counterexample.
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
     - Message model variant ``messages_flush`` fails with its
       counterexample. Open, with no bench run. The case needs a link reset
       shorter than a lane's read of one packet (about 1.1 us), which SPI
       writes at least 2 us apart cannot make, so a bench run would have to
       force the reset or stall a lane. The RTL also lacks the second half
       of the rule that such a run would check.
   * - M5
     - A pending loss closes a frame that has already completed. Frame 1 ends
       at a packet end and frame 2's header packet fails its CRC. The close
       adds a line of zeros, so frame 1 grows a third line or every later line
       shifts by one.
     - high
     - A loss with no open frame only clears the loss mark. In the RTL.
     - ``+test=errors``, step "loss with no open frame", passes. Pipeline
       model variant ``pipeline_close`` fails with its counterexample.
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
     - Timing reports after the tree (``make cts``), one corner a session,
       run r10 as above. On the routed chip of run r11 the output-port window
       script of ``make signoff`` (``tests/signoff/port_window.sh``) passes at
       all three corners, with data minus clock at -3.378 to -0.437 ns at the
       slow corner against -3.5 to +1.0 ns. The sign-off slack group gives
       +1.336 ns of setup and +0.183 ns of hold at the port (slow corner).
   * - R12
     - Closed bank channels. The banks block Metal1 to Metal4 and Metal5 runs
       east-west, so a channel between two facing banks, and the strip north
       of each column, is reached only through its ends, while the tree
       builder takes every wire as a straight line. In run r11 a clock buffer
       at (943, 1588) um, just south of bank 0, drives one at (943, 1867) um
       in the channel north of it, and the global route goes round the
       column, about 1.6 mm for 0.28 mm. Sixty trunk nets are routed at two
       to four times their pins' span, the fast-corner skew on the global
       routes reaches 1.7 ns, and sign-off shows -3.66 ns of setup and
       -0.30 ns of hold.
     - high
     - Tap buffers at the channels' mouths (runs r12 and r13) left the upper
       trunk crossing the columns, and a floorplan with no cells in the
       closed channels (run r15) overflowed the global router by 22,411
       gcells. Neither was kept. The core clock's trunk is now built by the
       flow (``flow/clock_trunk.tcl``) through rectangles free of macros,
       with a tap buffer in each rectangle and the tree builder working only
       below the taps. A detour check on the global routes holds detailed
       routing back while a core clock net is routed over 1.5 times its
       pins' spanning tree and at least 100 um longer.
     - The records of runs r11 (clock detours), r12 to r14 (tap buffers) and
       r15 (closed channels). The detour check on the global routes, the
       clock skew of each clock at both corners
       (``tests/signoff/clock_tree.sh`` in ``make signoff``) and the sign-off
       timing of the closure run. Run r16: one core clock net of 1,776 over
       the limit on the global routes. Run r17: three, none of them round a
       bank; sign-off hold misses fell from about 260 endpoints to one at
       the fast corner, and setup to -2.365 ns on 110 endpoints, now on data
       paths. Run r20: one, the trunk wire down the gap between the bank
       columns at 1.6 times (882 um for 566 um); hold -0.007 ns on one
       endpoint, setup -2.188 ns on 107. Run r31: five, one of them round a
       bank (the output clock mux's feed), two in the channel of banks 0
       and 1 and two in the channel between link buffers 0 and 1, let
       through with ``CLOCK_DETOURS_ALLOWED=6``. Run r32a, with 200 um bank
       channels and the clear-path rule for the test muxes' feeds: none of
       1,748, and the same in run r33's clean build with no allowance.
       The wider central channel that the plan names was tried in
       run r32b only as a narrower one (200 um, to widen the link channel),
       which gave three detours. Runs r40 to r44: two in the channel between link
       buffers 0 and 1, where the signal nets fill Metal4, let through with
       ``CLOCK_DETOURS_ALLOWED=2``. Run r45: the global route stage routes
       the core and SPI clock trees ahead of the signal nets, and none of
       1,819 core clock nets and 21 SPI tree nets is over the limit at the
       default of none allowed.
   * - C1
     - With banks 0 and 4 at y = 1533 um, bank 4 stands level with the
       ``out_clk`` and ``out_fwd_clk`` pads in the middle of the east edge
       (y 1535 to 1708 um). East of bank 4 the core is 70 um deep, so a
       test-mux feed rule that rejects a macro in the box between feed and
       mux could leave only that strip for the output clock mux's feed.
     - medium
     - None needed in the layout that the flow builds. The tree builder
       puts the output clock mux at its loads' centre, in the gap between
       the columns at (1756, 1584) um in run r32a, and its feed is trunk
       buffer 4, 202 um south-east of that centre with no macro between.
       The pad's wire to the mux runs east-west on Metal5, which crosses
       the banks, as it did over open core before.
     - Run r32a's tree log and global routes. In run r34's sign-off run,
       on r33's build with the change, the clocks group passes 13 of 13
       and ``tests/signoff/port_window.sh`` passes at all three corners
       (slow corner -3.250 to -0.486 ns against -3.5 to +1.0 ns).
   * - C2
     - Wider channels do not open their long sides. Each channel, the back
       gaps and the strips north of the columns are still reached only
       through their ends, so a tree builder that runs a straight wire from
       south of a column to a register in the north strip crosses the whole
       column, about 1.6 times the straight length round it.
     - medium
     - Covered by the flow's own trunk, which the plan does not describe:
       every macro-free rectangle, the north strips included, has its own
       tap reached through the rectangles, and the tree builder works only
       below the taps. The *Gwadar-CXP specification*, section "Clock
       trees", now states that structure.
     - The detour check on the global routes of every run: none of 1,748
       core clock nets in run r32a.
   * - C3
     - Channel 0/1 now spans y 1724 to 1924 um, and link buffer 1's top
       (y 1783 um) and its halo (to y 1823 um) screen 59 um of the
       channel's west mouth. The 37 um slit between link buffer 1 and bank
       column 0, narrower than one halo, grows from 150 to 250 um of
       length.
     - low
     - Kept. The slit holds no rows (both halos cover it), and the mouth
       stays open over 101 um between halos. Moving link buffers 0 and 1
       100 um south would reopen the mouth but shrink the room for the
       capture flops above the PHY keep-out, and was not tried.
     - Run r32a: 0 overflow after the routing stage's repairs, and no core
       clock detour at the mouth.
   * - C4
     - The change's description gave each column's height as 1,165 um, and
       1,065 um before; with the 40 um gap between the pairs' backs it is
       1,205 um, and 1,105 um before.
     - low
     - The description only. The floorplan script derives the rows from
       the bank's height, the channel and the halo, and its log gives the
       banks' absolute places (banks 0 and 4 at y = 1533 um, banks 3 and 7
       ending 70 um below the core's north edge).
     - The floorplan stage's log of every run from r32 on.
   * - C5
     - Banks 0 and 4 now reach 42 um below the core's midline, so the
       array no longer lies in the northeast half as the plan words it.
     - low
     - The *Gwadar-CXP specification*, section "Placement", places the
       array in the north-east of the core and states the 200 um channels
       and the banks' new places.
     - Not a test; a wording fix.
   * - L1
     - Link 1 is disabled while a packet arrives. The PHY stops ``rx1_clk``
       at once and drops its lock, as its figures allow. When the link is
       enabled again, ``link_rx`` resumes inside the packet, sees the lock
       low and counts a CRC error, and the core then sees the lock fall
       with ``link_en[1]`` set and counts a lock loss. After ``phy_rst_n``
       falls, the core keeps every link locked and live, and
       ``LINK_STATUS`` reads 0xFF.
     - high
     - The run level also clears a flag at once that reaches ``link_rx``
       through its own synchronizer, so the receiver clears itself when the
       clock returns. For ``LINK_STATUS`` and the lock loss count, the core
       takes a lock pin that stays low for 63 core cycles as lost without
       the pointer handshake (D1, D6). In the RTL.
     - ``+test=restarts``, steps ``link_stop`` and ``phy_reset``, with the
       PHY model's ``stop_clocks`` set, passes.
   * - L2
     - Four links in one group. After ``core_reset`` link 0 still receives
       tag T (128 words), and link 1's four-word tag T+1 commits 0.5 us
       after the release. Its head waits 255 core cycles, the group starts
       at T+1, and T later blocks link 0, which overflows. The next frame is
       lost.
     - high
     - The start after the wait waits for links without a head that still
       receive an older packet or one whose header is not in yet (M1). Links
       that receive newer packets do not hold it back, so a four-link
       camera's staggered first packets do not overflow the first link.
     - ``+test=restarts``, steps ``core_start``, ``start_rst``,
       ``start_mode`` and ``start_enable``, passes. Message model variant
       ``messages_wait_start`` fails with its counterexample.
   * - D1
     - ``phy_rst_n`` falls one rx cycle after link 2 ends tag 42, so
       ``rx2_clk`` stops before the commit crosses. With the lock pin's
       time-out in the live state, link 2 leaves the skip rule while link 3
       holds tag 43, the group skips 42, and 42 later blocks link 2.
     - high
     - The start and skip rules take the live state from the handshake's
       lock alone, so they wait for link 2 until its commit has crossed. The
       pin path serves ``LINK_STATUS`` and the lock loss count only. In the
       RTL (commit 030db29).
     - ``+test=restarts``, step ``phy_reset_commit`` (``phy_rst_n`` one to
       three rx cycles after the end of the expected tag), passes, and fails
       on the RTL of commit 9581b6b.
   * - D2
     - ``link_en[2]`` is cleared while link 2 commits the expected tag. The
       link leaves the start and skip rules at once, and the commit crosses
       about 100 ns later, or only when the link is enabled again if the PHY
       stops ``rx2_clk`` at once. The group can skip or start past the tag.
     - medium
     - ``link_rx`` counts its commits in a two-bit Gray code that reaches
       the core through its own synchronizer and keeps its value while
       ``rxN_clk`` is stopped. The core keeps a disabled link in the start
       and skip rules for 15 core cycles and then while that count is ahead
       of the handshake's, up to 63 core cycles (D10). In the RTL (commit
       496a1f0, bounded in commit 96faa4b).
     - ``+test=restarts``, steps ``disable_commit`` (clock running, disable
       3.1 to 3.9 rx cycles after the end code) and ``disable_stop_commit``
       (the PHY stops ``rx1_clk`` at the disable), pass, and fail on the
       RTL of commit 030db29.
   * - D3
     - After ``rst_n`` every link is disabled, so a PHY may keep ``rxN_clk``
       stopped. At the enable its first two edges release the link's buffer
       reset, and ``link_rx`` acts on bytes from the fifth edge, not the
       third.
     - medium
     - The specification's first-access table gives the fifth edge for a
       clock that has not run since ``rst_n``.
     - Not a test; a wording fix.
   * - D4
     - The PHY figures allow a stopped ``rxN_clk`` but say nothing of the
       pulses around a stop, and a short pulse can leave a pointer or the
       held value undefined.
     - medium
     - The specification takes the duty figure to hold for every pulse, the
       last before a stop and the first after a restart included.
     - Not a test; an assumption stated.
   * - D5
     - The models were not shown to carry the new start rule or the lock
       pin path.
     - medium
     - The message model carries the start after the wait
       (``START_WAITS_FOR_RECEPTION``). The lock pin path feeds only the
       status and the lock loss count, which the models leave out.
     - Message model variant ``messages_wait_start`` fails with its
       counterexample.
   * - D6
     - The lock pin rises within a handshake of the clock's restart while the
       held value still carries the lock high from before the stop. The
       status shows the link locked, then the handshake brings the lock low
       and a second lock loss is counted.
     - low
     - The pin path keeps a loss until the handshake brings the lock low or
       the pin has held high for 63 core cycles, and each level of the pin
       acts only once it has held for 63 cycles. In the RTL of commit
       030db29 a change after a long steady level acted one cycle later, so
       a lock high at once after a restart cleared the loss before the
       handshake brought the lock low, and a second loss was counted.
       Mended in commit 496a1f0.
     - ``+test=restarts``, step ``phy_reset_relock`` (the PHY model's
       ``relock_edges`` at 0, so the lock is high with the restarted clock),
       passes, and fails on the RTL of commit 030db29.
   * - D7
     - The stop flag's mux is a kit cell outside ``reset_sync``, against the
       specification's wording, and the crossings table lacks the lock pins
       into the core and the stop flag.
     - low
     - The specification names both kit muxes and both crossings. The
       sign-off crossing check lists the stop flag with its reason.
     - Crossings group.
   * - D8
     - The interface specification compared a packet in reception with the
       waiting head, not the group's oldest head, and the restart edge and the
       disable's last commit were worded too firmly.
     - low
     - Worded as the RTL does it.
     - Not a test; a wording fix.
   * - D9
     - In a one-link group, ``link_rx`` takes a start code while its lock is
       low and then drops it as a CRC error, so bytes during a relock count.
       This was so before the change.
     - low
     - ``link_rx`` takes a start code only with its synchronized lock
       high, in every group, so a packet that starts while the lock is low
       is lost without a count. In the RTL (commit 496a1f0).
     - ``+test=restarts``, step ``lock_low_start`` (one-link groups, a
       disable with the clock running and stopped, and a lock loss in a
       packet followed by three packets), passes, and fails on the RTL of
       commit 030db29.
   * - D10
     - The PHY stops ``rx1_clk`` at the edge that commits the expected tag,
       so the commit cannot cross. With the wait of D2 unbounded, link 1
       stays in the start and skip rules while it is disabled, the group
       takes nothing more, and link 0's buffer fills and drops packets.
     - high
     - The wait for an owed commit ends 63 core cycles (548 ns) after
       ``link_en`` falls. The packet is lost and its tag skipped and
       counted. A commit takes about 15 core cycles to cross while
       ``rxN_clk`` runs, and a link buffer fills in about 8 us. In the RTL
       (commit 96faa4b).
     - ``+test=restarts``, step ``disable_wait_end`` (link 1 of a two-link group and link 0 of a four-link group stopped at the edge that commits the expected tag, then three short frames), passes, and fails on the RTL of
       commit 496a1f0.
   * - D11
     - ``link_reset`` or ``core_reset`` is set and released while a disabled
       link's commit is owed. The link is live again after the release,
       because the owed commit survives the flush, and the group waits for
       it until the link is enabled again.
     - high
     - A link or core reset cuts the wait, and an owed commit at a reset or
       at the end of the wait counts as flushed. The core keeps the link in
       flush, out of the rules, until the commit has crossed and one cycle
       after. In the RTL (commit 96faa4b).
     - ``+test=restarts``, step ``disable_reset`` (``link_reset[1]`` and ``core_reset`` about 3 us after the stop, a frame on link 0 with link 1 still disabled, then link 1 enabled again), passes, and fails on the RTL of
       commit 496a1f0.
   * - D12
     - A commit that reaches the core after its group has passed the tag
       becomes the link's head and blocks the link's later packets. It comes
       from a flush (D11) or from an end code sampled one or two edges
       before the stop, which ``link_rx`` commits at the restart because its
       run synchronizers saw no edge while the clock was stopped.
     - high
     - The flush of D11 discards a late commit. The core clears a restart
       synchronizer in ``link_rx`` once the link has been disabled for 16
       core cycles, by which time a running ``rxN_clk`` has stopped the
       receiver, and its release keeps the receiver idle for the first two
       edges after a restart. In the RTL (commit 96faa4b).
     - ``+test=restarts``, step ``late_commit`` (the clock stopped one or two edges after the end code, in each clock phase, then the link enabled again), with the flush of D11 in step ``disable_reset``, passes, and fails on the RTL of
       commit 496a1f0.

The first review also recomputed figures that it found sound. These are
estimates from the kit's files, not runs. The bank read leaves about 1.2 ns for
the pin flop at the slow corner, the SRAM inputs need about 0.7 ns of hold
delay each, and the PHY window holds with about 0.7 ns of data-side delay. SPI
and ``out_ready`` have margin, the crossbar's longest run is about 1.7 mm, and
the core IR drop with three pad pairs is a few millivolts. The review's figure
for the output port, about 1.5 ns of setup and 1.2 ns of hold margin with a
1.2 ns forwarded-clock delay, did not hold (P1). The core IR drop measured
on the routed chip of run r11 is 14.9 mV on ``VDD`` and 15.0 mV on ``VSS``,
against 36 mV.

Run r32: bank channels and test clock mux feeds, judged at global route
=======================================================================

Run r31 let five core clock detours through to detailed routing
(``CLOCK_DETOURS_ALLOWED=6``). Its record reads them on the global routes:
two leaves of tap 5 in the channel between link buffers 0 and 1, trunk 26
and a leaf net of tap 15 in the channel of banks 0 and 1, and trunk 18,
which fed the output clock mux south of bank 0 from north of it. r32 is
four probes to global route, each a fresh clone of commit fb4d05b with an
empty build folder at 4 threads::

   make groute NUM_THREADS=4 CLOCK_DETOURS_ALLOWED=99 TEST_CLOCK_FEED_CLEAR=1 ...

Cause
-----

A count of global-route guides over each 7.2 um gcell on r31's
``7_groute.odb`` shows where the clock nets lost their way. Along the
channel of banks 0 and 1 (y 1825 to 1975 um), Metal5 carries 12 to 18
guides a gcell over the channel's whole length, against about 14.5 tracks
after the 0.15 adjustment. The horizontal clock wires there had no free
track and wandered between rows of the channel. In the channel between
link buffers 0 and 1 (x 537 to 757 um), Metal4 carries 13 to 17 guides a
gcell from y 770 to 1526 um, against about 12.75 tracks. Trunk 18 is a
choice of the tree script: the output clock mux's test input was fed from
the trunk buffer with the earliest arrival within 500 um of the mux's
loads' centre, and that buffer stood in the bank channel north of bank 0.

Changes tried
-------------

* ``TEST_CLOCK_FEED_CLEAR=1`` (all four probes): a trunk buffer counts as
  within reach of a test clock mux only if no macro stands in the box
  between it and the mux's loads' centre.
* ``BANK_CHANNEL_UM=200`` (probes a, b and c): each pair's channel widens
  from 150 to 200 um, a third more horizontal tracks. Banks 0 and 4 move
  down by 100 um.
* ``LINK_CHANNEL_UM=260 BANK_COLUMN_GAP_UM=200`` (probe b): the link
  channel widens by 40 um, and bank column 0 moves 40 um east to keep its
  37 um from link buffer 1.
* ``CLOCK_LAYERS=Metal2-Metal5`` (probe c): clock nets may use every
  signal layer.

Results
-------

Detours are core clock nets over 1.5 times their pins' spanning tree and
100 um longer, on the first routes and after the repairs of the routing
stage. Slack is from the flow's reports after the stage (global-route
parasitics, one mode and corner a session). r31's figures come from the
same report script run on r31's ``7_groute.odb`` outside make; r31 ran at
12 threads.

=====  ==================  ==========  ==========  ==========  ==========  ==========
probe  change              detours     func setup  func hold   shift       wirelength
                                       (slow)      (worst)     setup
=====  ==================  ==========  ==========  ==========  ==========  ==========
r31    none                5 of 1,798  -0.651 ns   +0.050 ns   -0.020 ns   8.35 m
r32d   feed rule           1 of 1,799  -3.916 ns   +0.050 ns   +0.076 ns   8.32 m
r32a   feed rule, 200 um   0 of 1,748  -0.010 ns   +0.054 ns   +0.476 ns   8.00 m
r32b   a, link 260 um      3 of 1,828  -0.934 ns   -0.170 ns   +1.161 ns   8.35 m
r32c   a, clock on M2-M5   1 of 1,748  +0.047 ns   +0.051 ns   +0.197 ns   8.01 m
=====  ==================  ==========  ==========  ==========  ==========  ==========

Every probe routed with 0 overflow after the stage's repairs. The detour
counts were the same on the first routes and after repair. In r32a the
output clock mux's test input moved from trunk buffer 18 to trunk buffer
4, 202 um from the loads' centre with no macro between them, and the
routing stage's log reads::

   trunk: 0 of 1748 clock nets routed over 1.5 times their pins' spanning tree, worst 3.70 times

(the worst ratio is a short net within the 100 um excess). r32d's one
detour is a leaf of tap 5 in the link channel at 1.5 times (722 um for
472 um), so the crowding there is still present, and its setup figure shows
how far one placement can differ from another at 4 threads. r32b moved the
crowding into the narrower gap between the columns, with three detours and
hold misses. r32c's one detour is a tap 10 net at 1.9 times.

Decision
--------

r32a's settings became the defaults (commit c48fba9): 200 um bank channels
and the clear-path rule for the test muxes' feeds. Run r31 is reproduced
with ``BANK_CHANNEL_UM=150 TEST_CLOCK_FEED_CLEAR=0 NUM_THREADS=12``. The
clean run of those defaults is run r33, at the default 4 threads so that
its stages up to global route repeat r32a's.

Not checked: whether r32a's absence of link-channel detours holds for other
placements (the cause there is not removed), and probe b's and c's other
figures beyond this table.

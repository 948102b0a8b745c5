Restart closure without a data packet
=====================================

After an ingest reset, a partition closed the tiles before a restart's first
tile F only while a data packet of a link with the restart flag waited at its
input. With nothing sent after the restart configurations, a half-received
tile was never read out. With F three or more tiles ahead, the link slice
offered such a packet although F lay beyond the two-tile window, and the link
switch kept that link granted while the packet waited. A partition can close
two tiles into its halves, and the third needs the oldest tile read out on
every port, that is, closed in every partition. A partition whose restart
packet waited behind the held one on the same link, or behind a fill that
needed the held arbiter, never closed it, and the block stopped for good.

The fix takes the closure off the data path. A parser that takes a restart
configuration raises a one-cycle announcement with the link's map, first tile
and geometry. Each partition's arbiter in the link switch keeps the latest
announcement (one register stage more for a link of the other strip) and puts
it into the partition's input as a transfer of its own between two packets,
granting no packet while it waits. The tile control takes it at once, records
F with the polarization and geometry that it carries, and closes the base tile
between packets until the base reaches F. The link slice offers a packet only
for the base tile and the next, whatever its link's configuration, and the
link configuration keeps no restart flag. No partition port was added: the
announcement uses ``in_restart`` and ``in_first``, which data transfers no
longer set.

The announcement does not travel in the links' packet streams, because a
stalled partition can hold its arbiter, and an announcement queued on a link
behind a word for that partition would hold up every announcement after it on
the link. We did not build that variant, but the case ``ahead`` below has the
shape in which it would stop. Partitions 0 to 2 wait inside tile 4 for tile
2's readout, so their inputs and the slices in front of them stay full, and
partition 3 lost part of tile 2 in link 3's buffer. Link 3's announcement for
partition 3 would queue behind its announcement for one of the stalled
partitions. With the announcement beside the packet streams, partition 3
closes tile 2 and the others go on.

Runs
----

The cases were written for this change with a copy of the case generator and
the testbench, and are not kept in ``tests/cases``. Their reference model
closes a partition's tiles when a restart configuration is parsed. All runs in
Verilator, four threads, the RTL of the parent commit against this one.

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - Tile 1 half written, ingest reset, restart naming tile 2, then nothing
       for 20,000 core cycles (P = 8, R = 128, two-bit)
     - tile 1 never read out, no transfer for 25,000 cycles
     - tile 1 on every port 157 cycles after the reset ends
   * - Idle at base 3, restart naming tile 6, polarizations 0 and 1 of tile 6
       on link 0
     - stops in tile 3
     - tiles 3 to 5 closed and read out, then tile 6
   * - Outputs held, every partition holding two tiles, four packets of tile 2
       for partition k on the other links, restart naming tile 5, outputs
       released about 300 cycles later (bypass, P = 8, R = 256), k = 0 to 3
     - stops in tile 2 for k = 1 and 3, passes for k = 0 and 2
     - passes for every k
   * - ``ahead`` (above)
     - passes
     - passes
   * - Map 0x4E, tile 1 partly sent, restart naming tile 4, polarization
       tag of every beat that each partition sends checked against the map
     - passes
     - passes
   * - Idle at base 1, restart naming tile 41, tile 41 of polarization 0 on
       link 3
     - stops in tile 1
     - 40 tiles closed and read out, then tiles 41 and 42
   * - Only one link sends its restart configuration until the closed tiles
       have come out, for each link
     - stops in tile 1
     - passes
   * - A packet of tile 4 for partition 1 waits in link 0's slice while
       partition 1 still takes tile 2 from link 1, then an ingest reset
     - passes
     - passes
   * - Tile 2 partly written before the reset, restart naming tile 4
     - passes
     - passes
   * - 800 random runs: any geometry, mode, map and link for each packet,
       ports ready 50 to 100%, resets in mid-traffic with cut packets, ports
       held across some of them, restarts 1 to 60 tiles ahead, some twice
       in a row
     - 137 of the first 200 stop (each on the watchdog)
     - all pass

The held outputs of the third case meet the reset while a beat waits on every
port. The testbench's check of a beat held back by an ingest reset takes a
valid that falls one edge into the reset for a changed beat, on either RTL, so
our copy of the testbench accepts valid falling while a reset is asserted. The
testbench itself is unchanged, and its twelve runs pass on this RTL in
Verilator and in the four-state simulator. The clock-gate closing check
passes with the same figures as before (6, 0, 9 and 10 cycles) and still
catches its four faults, and the four-state reset check and the FIFO depth
check pass.

Mutants
-------

The sign-off command's mutant check (four jobs) passes on the partition, and
on the top it reads 83.3% against the 85% needed: 25 of 30 caught, where the
parent RTL gave 93.3%. Three of the five survivors are in the new logic, and
each survives because the testbench has no run that needs it: parser 2's
announcement stuck at 0 (every link announces, so another link's announcement
does the work), the slice's window stuck open for a held word (no run has a
packet beyond its partition's window while that partition still needs another
link), and partition 0's open flag of half 0 stuck at 0 where a tile is
closed (no run closes a started even tile whose data is known). We put these
faults into copies of the RTL (the slice's and the tile control's in every
instance), and the three cases above the random runs in the table each fail
on the fault that they were written for (a watchdog stop, a watchdog stop,
and a filled pulse where data was expected), while every other case passes on
them. The testbench needs runs like these before the top's mutant check passes
again.

Timing
------

Closing decides on a registered wish (``close_hold``), so the packet at the
head waits up to two cycles and the closing terms stay out of the packet
decision, and fills are added to the counter a cycle late. The figures below
come from the flow's synthesis scripts run into a scratch folder. The slacks
are estimates at SS with ideal clocks and wires by fan-out, before any
repair, so only the change counts.

.. list-table::
   :header-rows: 1

   * - Synthesis estimate
     - Before
     - After
   * - ``ctm_partition`` cells, registers
     - 39,507, 8,405
     - 38,227, 8,424
   * - Worst path into ``u_tile_control``
     - -84 ps (``stat_fills``)
     - -38 ps (``fills_pending``)
   * - Worst path from the partition's input register
     - -69 ps
     - -13 ps
   * - Partition's layout estimate
     - met with 0 ps to spare
     - met with 1 ps to spare
   * - ``oilbird_ctm`` cells, registers
     - 68,017, 19,491
     - 66,467, 19,367
   * - Top's layout estimate
     - misses by 27 ps, at the link slice's window
     - misses by 4 ps, at an output port

On the last routed base layout the paths that the change lengthens had room:
the middle slices' entries of the polarization and geometry bits 84 to 129 ps,
the arbiters' grant registers 53 ps and the tile control's state 84 ps. Its
tightest touched paths, the slice's window (10.6 ps) and the tile control's
fill counter (7.3 ps), are shorter now. The new paths are the parsers'
configuration registers to the other strip's relay registers (a flop to a flop),
the relay and own-strip registers to each arbiter's announcement registers
(a choice of four and the map turned round), those registers into the middle
slice, and the head of the partition's input into the tile control's restart
registers.

Not run: layout of either level, sign-off beyond the top's and partition's
lock, design, bench and mutant checks, equivalence and flat timing. Both
levels need a new layout.

Oilbird-CTM block plan
======================

Oilbird-CTM takes BAQ-compressed echo data of four polarizations from four
ingest links, decodes every sample to 16-bit I and Q, turns each tile from
pulse order into range-bin order, and hands each range block of the four
polarizations to one range-compression slice. It is built in ASAP7 for a
1.41 GHz core clock as one top level, ``oilbird_ctm``, that holds four copies
of one hardened partition, ``ctm_partition`` (``u_part0`` to ``u_part3``, one
per polarization). In all it has about 280,000 cells and 72 SRAM macros.

The interface specification defines what is seen at the ports and wins
wherever this plan differs from it. Every figure below is planned, or derived
from the ASAP7 library tables and marked as an estimate. None has been
measured on the design yet.

Structure
---------

Each ingest link is buffered at the top in a two-clock FIFO. A parser per
link checks every packet, keeps the link's own configuration register and
strips the header, and the link switch hands whole data packets to the
partition that the configuration maps their polarization to. The partition
decodes LANES samples per cycle, writes them into its corner-turn memory, and
reads each finished tile back in range-bin order as four range blocks. The
crossbar gathers block b of all four polarizations for output port b.

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - Level
     - Unit
     - Function
   * - top
     - ``ctm_ingest_fifo`` (x4)
     - 128 beats of 128 bits over two ``fakeregfile_128x64``. A Gray-coded
       count of completed packets and a small two-clock array of packet
       lengths carry whole packets to the core side. A packet is cut at
       its 34th beat when that beat is not its last.
   * - top
     - ``ctm_parser``, ``ctm_config`` (x4)
     - Header decode, the packet checks, the link's configuration register,
       fill transfers for dropped pulses, restart announcements, status
       requests and the link's drop counter.
   * - top
     - ``ctm_link_switch``, ``ctm_link_hop`` (x4)
     - Offers each partition whole packets of its base tile and the next,
       round-robin between the eligible links, and puts restart announcements
       in between packets. Each link reaches the other strip through a hop of
       four credited entries.
   * - top
     - ``ctm_crossbar``, ``ctm_out_stage`` (x4)
     - One arbiter per port that grants only blocks of the port's current
       tile, status responses on port 0 between blocks, output registers.
   * - top
     - ``ctm_reset_ctrl``
     - Reset synchronizers for both domains, the registered holds, the
       ingest links' framing reset and the three-stage reset pipeline into
       the partitions.
   * - partition
     - ``ctm_baq_unpack``
     - Funnel shifter from 128-bit beats to one scale code and LANES code
       pairs per cycle.
   * - partition
     - ``ctm_baq_decode``
     - LANES lanes of table lookup and scale multiply with saturation.
   * - partition
     - ``ctm_write_packer``
     - Pairs samples into 64-bit words of one pulse.
   * - partition
     - ``ctm_tile_control``
     - Tile base, received and fill masks, stale and duplicate packets,
       restart closing, partition counters.
   * - partition
     - ``ctm_bank_scheduler``
     - Per-bank state, release to grant in one cycle, skewed addresses to all
       sixteen macros.
   * - partition
     - ``ctm_read_rotator``
     - Half select and 512-bit rotation of eight bank words into pulse order.
   * - partition
     - ``ctm_transposer``, ``ctm_part_out``
     - Beats in range-bin order with their tags, output register.

The sender keeps tiles in order on every link and sends no packet of tile
n+2 before the last packet of tile n has left on every link. A partition
therefore only needs packets of its base tile (the oldest one not fully
written) and the next one, and the link switch offers it nothing else. A
pulse that is dropped with a readable header, or cut by an ingest reset,
still counts as received and is read out as zeros with its fill bit set, so a
lost packet can no longer hold up its tile and every port behind it.

Rates
-----

A partition writes and reads one sample per lane per cycle. At the planned
LANES = 8 it writes a 16 by 256 tile in 512 core cycles and reads it
in 512, and each output port must take one 256-bit beat per cycle to keep up.

A link delivers 128 bits per 800 ps ingest cycle, which is 113 bits per core
cycle. A pulse of R samples takes R/8 core cycles to write, so a packet of B
beats needs 128 B / (R/8) bits per core cycle from its link. For example, a
four-bit pulse of R = 256 is 18 beats and needs 18 x 128 / 32 = 72 bits per
cycle.

=========  =========  ==============  =========  ==============
Mode       Beats,     Bits per cycle  Beats,     Bits per cycle
           R = 256    R = 256         R = 128    R = 128
=========  =========  ==============  =========  ==============
two-bit    10         40              6          48
three-bit  14         56              8          64
four-bit   18         72              10         80
bypass     34         136             18         144
=========  =========  ==============  =========  ==============

The three BAQ modes fit the link with room to spare, and the sustained-rate
figure (goal at least 99%) is measured in them. Bypass does not fit. A bypass
pulse of R = 256 takes 27.2 ns on its link against 22.7 ns (32 core cycles)
in the partition, so bypass runs at 113/136 = 83% of the full rate, and at
113/144 = 79% for R = 128. No assignment of links helps, because the four
links together carry 454 bits per core cycle against the 544 that four
partitions would take. At LANES = 4 every figure in the table halves and
bypass fits the link, at half the throughput.

The link stays the bound only while the core side takes a packet in fewer
cycles than the link needs to deliver the next one. A packet of B beats
arrives every B x 800 ps, which is 20.3 core cycles for an 18-beat bypass
pulse of R = 128 and 38.4 for R = 256. The core side spends B + 1 cycles on
it, or B + 2 for a partition in the other strip. The FIFO reads one beat a cycle and looks up the next packet's length
while the last beat of the current one is read, so packets leave it back to
back. The parser takes the header and then one payload beat a cycle, because
a payload register of its own takes the first payload beat in the decode
cycle. The link switch's arbiter keeps a link of its own strip granted after
a packet while no other link asks, so the link's next packet goes through
without a cycle for the pick. A packet for a partition of the other strip
goes through the link's hop. The link's slice works out the request of each
word as the word comes in, so the first word of such a packet is sent to the
hop on the next edge, and the far arbiter spends one cycle on the pick. The
one cycle left is the tile control's decision on a packet's first transfer.
A bypass packet of R = 128 therefore takes 19 core cycles in its own strip
and 20 in the other, against the link's 20.3, and one of R = 256 takes 35
and 36 against 38.4, so the link is the bound for every map.

Tile handoffs cost a little rate. Let h1 be the idle cycles between the last
write of a tile and its first read, and h2 those between the last read of a
half and the first write of the next tile into it. Each half cycles through
write, h1, read and h2 while the other half runs the same cycle offset by one
tile, so a tile takes T + (h1 + h2)/2 cycles, where T is the tile's write
time. For the 8 by 128 tile (T = 128), two idle cycles in the two handoffs
together give 99.2% and three give 98.8%, which misses the goal. The handoffs
of a half may therefore cost at most two idle cycles together. A 16 by 256
tile stays above 99.7% even with three.

Corner-turn memory
------------------

The sixteen 256x64 macros of a partition form two halves of eight banks. A
half holds one tile of up to 16 pulses by 256 range samples, two samples of
one pulse in each 64-bit word with the even bin in the low 32 bits, which
is 2,048 words. A tile is written into one half while the other half is read.

Word w of pulse p (w from 0 to R/2-1) goes to bank (w + p) mod 8 of the
tile's half, at address p x R/16 + (w >> 3). Because the bank moves with the
pulse, a write of four consecutive words of one pulse and a read of one word
column across eight pulses each touch every bank at most once.

As an example take R = 256, pulse 5 and range bins 42 and 43, which share
word w = 21. The word lies in bank (21 + 5) mod 8 = 2 at address
5 x 16 + 2 = 82. At 8 lanes it is written in one cycle together with words
20, 22 and 23, which go to banks 1, 3 and 4 at the same address. The read of
column 21 for pulses 0 to 7 (read A) uses banks 5, 6, 7, 0, 1, 2, 3 and 4 at
addresses 2, 18, 34 and so on up to 114, and bank k holds pulse
(k - 5) mod 8. The read rotator turns the eight words by w mod 8 = 5 into
pulse order. Read B, for pulses 8 to 15, uses the same banks at addresses
130 to 242. Bins 42 and 43 belong to block 0 (bins 0 to 63), which goes to
port 0 as these four beats:

====  =========  ========  ============================================
Beat  Range bin  Pulses    Taken from
====  =========  ========  ============================================
1     42         0 to 7    low halves of read A
2     42         8 to 15   low halves of read B
3     43         0 to 7    high halves of read A, held by the transposer
4     43         8 to 15   high halves of read B
====  =========  ========  ============================================

Read B overwrites the 512-bit rotator register one cycle after read A, so the
transposer keeps A's high halves (256 bits) for the two cycles until beat 3
leaves. With P = 8 there is no read B and only beats 1 and 3 are sent. At
full rate the banks are read two cycles out of four. From a read request to
the first beat of that read at the partition's output register takes at most
five cycles: request and skewed addresses registered at the macros, macro
access with half select and rotation into the 512-bit register, transposer
select and output register.

Each bank has a state (free, filling, full, draining) and a tile number. A
tile is read once all its pulses are received or filled. The reader releases
each bank in the cycle of its last read of the tile, and the writer of the
next tile may write the bank from the following cycle. A writer that reaches
a bank not yet released stalls, and the stall reaches the link as
backpressure. Because every read touches all eight banks, the eight releases
of a tile fall within two cycles at its end, so per-bank release saves the
handoff cycles rather than a drain.

Partition i reads the blocks of a tile in the order i, i+1, i+2, i+3
(mod 4), so in lockstep the four partitions want four different ports. A port
arbiter grants one partition for a whole block, and only for the tile that
the port is serving. The partition with the oldest tile in flight can
therefore always get its port.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk_core``
     - 709 ps (1.41 GHz)
     - the partitions, the core side of the FIFOs, the crossbar and the
       ``out*`` ports
   * - ``clk_ingest``
     - 800 ps (1.25 GHz), asynchronous to ``clk_core``
     - the ingest side of the FIFOs and the ``ingest*`` ports

Both clocks run at 10 ns from their own ports in the ``shift`` mode, and at
the periods above in ``func``. Setup is timed at SS (0.63 V, 100 C) with 5%
OCV and 21 ps of uncertainty, and hold at SS and FF (0.77 V, 0 C) with 5 ps
(10 ps in the flight revision). The two domains meet only in the ingest FIFOs
and the reset logic. In the partition's own constraints the clock on port
``clk_core`` is named ``core_clk``, the name that the partition's limits use.

``clk_core`` enters on the south edge, runs up the middle channel to the
centre of the top and splits there into a north and a south branch. Each
branch turns along its strip to the clock pins of two partitions. The tree of
each partition starts at its root clock gate beside its clock pin.

=====================================================  ==========
Insertion                                              Planned
=====================================================  ==========
Top, from ``clk_core`` to the partition clock pins     250 ps
Partition, from its clock pin to its registers         300 ps
Total                                                  550 ps
Limit                                                  650 ps
=====================================================  ==========

The trunk from the south pin to the farthest partition clock pin is about
460 um: 196 um to the centre, 156 um on to the strip and 110 um along it. On
M6 and M7 a buffered wire costs about 45 ps per 100 um at SS (estimate, see
Port budgets), which gives about 210 ps, and the root buffer and the split
bring it to the 250 ps planned. For the partition we estimate about 300 ps
for a tree over 207 x 148 um with BUFx12 buffers and clock wire on M5,
including the root gate. The 100 ps left under the limit covers the derate
and growth of the trees.

Skew within a partition must stay within 60 ps, and between any register of
the top and any register of a partition within 120 ps. We plan both levels
around one arrival of 550 ps at the registers, each within 60 ps of it, so
that registers of different levels are at most 120 ps apart. The top's own
registers lie near the trunk, so the top tree adds delay to them to reach
550 ps. The macros may be clocked up to 40 ps ahead of the partition's
registers. This is deliberate, because it shortens the read path and eases
the macros' 50 ps hold. It is not part of the 60 ps, which is measured at the
registers.

Clock nets are held to 90 ps of slew in both revisions, and the tree is built
to meet that at the slow corner. Because the constraints limit slew on clock
paths, our own script reads the slew at every pin of the clock tree (buffers,
gates and clock pins) on the final layout at each corner and mode, and
``make signoff`` must fail where one is over.

The trees as built
~~~~~~~~~~~~~~~~~~

In the partition the tree builder starts at the root clock gate and aims at
70 ps of slew at the registers and 40 ps of skew. Left to itself it gave the
16 macros a short tree of their own, about 200 ps ahead of the registers,
which would have cost the write path that much setup. The macros' clock pins
are therefore taken off before the tree is built, and each macro then gets a
leaf buffer of its own beside its clock pin, fed from the net that feeds the
nearest register leaf. The macros are clocked with the registers around them,
not early.

At the top the trunk is placed by the flow script. SLVT BUFx24 buffers stand
at most 100 um apart from the south pin up the middle channel to the centre and
on to the north and south strips, where a BUFx16f beside each partition's clock
pin drives it. The trunk's wires are held to M6 and M7. They ask for twice the
width and spacing of a signal wire, but the router draws them at the least
width, because 0.064 um is not in M6's and M7's table of widths and a wider
wire would need cuts as wide as the metal. So the buffer spacing alone bounds
the slew. At 150 um apart the slew at the next buffer reached 180 ps at global
route, and the two 98 um segments up the middle channel reached 97 ps once
routed. The root therefore stands 15 um up the channel from the pin, and the
run above it takes two segments of about 90 um.

The top's own registers hang on one tree for each region (the two strips, the
two columns and the channels), rooted at the centre of its loads and fed from
the nearest point of the trunk. The top's eight clock gates each drive
registers spread over a strip or more. Behind a single gate, those registers
sat on a second tree below a gate that was clocked near the root, and arrived
up to 200 ps after the rest. Each gate is therefore copied once for every
cluster of at most 24 of its registers (the registers in one 20 um square of a
grid), and each copy stands beside its cluster as a leaf of its region's tree.
A gated register is then one cell deeper than a free one. The eight gates
became 378 copies. Each copy's clock pin runs while the block idles, so the
clusters were later made 30 um squares of up to 48 registers, which gives
about 200 copies. A gated regfile clock pin takes a copy of its own beside the
pin: in a cluster of 48 registers it sat two tree levels below its copy and
its read clock came 669 ps after the port. The copies of a gate share one
enable buffer that timing repair leaves alone, so that they keep one enable
source. The region trees use SLVT buffers. With LVT ones the tree builder used
785 buffers instead of 628, and the idle power rose.

Two groups of registers sit off the balanced tree on purpose. The input slices
of the arbiters of partitions 0 and 1 take words from the south strip's hops,
300 to 420 um away, while their own outputs have 90 ps or more to spare, so
they are clocked one LVT buffer (about 25 ps) later. The link switch's reset
register, whose loads span both strips, is clocked one level earlier. The
core port registers (those that take data from an ``out*`` or ``scan_in``
port or drive an ``out*`` or ``scan_out`` port) must arrive within 35.45 ps
of the mean over all registers. The tree builder balances scan chain ends like
any other register, and on two layouts 11 of them sat on early leaves about
41 ps ahead of the mean. In the last stage each core port register more than
30 ps ahead of the mean, as the flow reads it, gets a BUFx2 on its clock pin.
``clk_ingest`` has a trunk of its own up the west column to
the height of the middle channel, where it splits toward the FIFOs at the west
ends of both strips, so that both sets of FIFOs are the same distance from the
port. Each side starts from a buffer of its own at the split, since one buffer
driving both sides' 181 um of wire gave 97 ps of slew at the far branch.

The budget is set by the partition. Its tree takes 278 to 292 ps behind its
clock pin (mean 292 ps over its registers), so with the trunk at about 210 ps
to the partition pins every partition register arrives near 500 ps. The top's
region trees bring their registers to about 430 ps, and a chain of two delay
buffers in front of each region root moves them to the partitions' mean.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Budget
     - After the clock tree (estimate)
     - Routed (``make clock-targets``)
   * - ``clk_core`` at the partition clock pins
     - 250 ps
     - 210 ps
     - 282 to 287 ps
   * - ``clk_core`` at any register or macro
     - 650 ps
     - 494 to 545 ps
     - 467.9 to 633.8 ps
   * - Skew across levels
     - 120 ps
     - about 50 ps
     - 102.2 ps
   * - Skew within a partition
     - 60 ps
     - -
     - 31.9 ps
   * - Clock slew
     - 90 ps
     - -
     - 72.9 ps (core), 64.1 ps (ingest)
   * - ``clk_ingest`` at any register or regfile
     - 650 ps
     - 327 to 340 ps
     - 367.4 to 485.5 ps

The routed figures are those of the layout of commit 117f85a. Its latest
registers are the arbiters' input slices, which are clocked one LVT buffer
late on purpose for the hops' setup, and its earliest are entries of the hops'
far ends, so the two set the skew across levels. The layout of 5e38060, with
LVT region trees, took 465 to 663 ps with 133 ps across levels. The layout of
0f33794 took 488 to 669 ps, its latest being a regfile's
read clock two levels below a gate copy of 48 registers; the layout before,
with clusters of 24, took 457 to 594 ps.
The first routed top, with one tree behind each gate and delay chains to match
the builder's padding, took 694 to 1,006 ps, with 209 ps of skew across levels
(see the run records).

Port budgets
------------

The specification's budgets at the block's ports are 440 ps outside the block
for ``ingest*`` (the aggregator is across the die) and 285 ps for ``out*``
(the slices adjoin), for inputs and outputs alike, with a BUFx4 driver and a
4 fF load. The ingest inputs are registered before any logic, and the outputs
come straight from registers.

Every partition port is registered on both sides, so each path across the
partition boundary runs from a register on one level to a register on the
other. The longest runs from the output pins of ``u_part0`` to the crossbar
in the east column, about 450 um of buffered wire in the north strip and the
column. Almost all of that wire is outside the partition, while inside the
port registers sit next to the pins. The partition's constraints therefore
give 400 ps of the 709 ps cycle to the outside, for inputs and outputs, and
leave 309 ps inside.

To size these paths we estimate a buffered wire from the slow-corner Liberty
tables and the platform's layer RC with an Elmore model. A BUFx12f every
150 um drives about 29 fF (the wire and the next buffer's input) in about
50 ps at SS. The wire adds about 35 ps on M4 and M5 (20 ohm and 0.18 fF per
um) and about 19 ps on M6 and M7 (12 ohm and 0.16 fF per um).

=============  ===================  ===========================
Layers         Per 150 um segment   Per 100 um, rounded
=============  ===================  ===========================
M4, M5         about 85 ps          60 ps (estimate)
M6, M7         about 68 ps          45 ps (estimate)
=============  ===================  ===========================

An SDFHx1 register at SS (RVT) has about 105 ps from clock to output and
43 ps of setup, from the library tables. With these figures the worst
partition ports come out as follows.

.. list-table::
   :header-rows: 1

   * - Path at SS (estimate)
     - Into the partition
     - Out of the partition
   * - Outside, 450 um on M4 and M5
     - 105 + 270 = 375 ps
     - 270 + 43 = 313 ps
   * - Outside, 450 um on M6 and M7
     - 105 + 205 = 310 ps
     - 205 + 43 = 248 ps
   * - Outside budget
     - 400 ps
     - 400 ps
   * - Inside, after 21 ps of uncertainty
     - 245 ps for the input buffer and wire, after 43 ps of setup
     - 288 ps for clock to output, wire and output buffer

The input direction is the tight one. On M4 and M5 with RVT buffers it comes
to about 395 ps once the 5% derate is added, so the long strip nets should be
routed on M6 and M7, or buffered with LVT cells, which brings them to about
330 ps.

Pipelining at the top
---------------------

A hop between the strips is 300 to 450 um of buffered wire, and at about
100 ps per 100 um it takes most of a cycle by itself. Every such hop therefore
runs from a flop to a flop, with no mux or gate at either end beyond the
capturing flop's own hold mux and reset, which local flops drive. The
crossbar's arbiters decide on registered terms, and the ``out*`` pins come
straight from flops.

Each parser hands its packets over from an output register with a skid
register behind it (``ctm_link_slice``). The output register feeds the two
arbiters in its own strip and also drives the wire to the other strip. There
each link has a hop (``ctm_link_hop``) of four entries beside the far
arbiters, and the sender keeps a credit for each entry. The slice decides one
cycle ahead to send a word, when a credit is free, so the word, its two
requests and one valid bit per entry all leave flops. The entries load
whenever they are free and take the word only when their valid bit comes.
Each 64 bits of the word have their own copy of the entry flags and of the
read pointer, which pop together, so each slice of the word is loaded and
selected by flops beside it. With one set of flags for the whole word, the
pop from the read pointer to the far copies of the select took 0.62 ns and
missed setup by 18.7 ps. When
an arbiter takes an entry, its credit goes back through a flop at each end.
From a send to the next send on the same credit takes four cycles, so four
entries keep a packet at one word a cycle. A far arbiter then picks among its
two links' slices and two hops' heads, all local flops. A parser's restart
announcement goes to the arbiters of its own strip straight from its flops,
and to those of the other strip through one register beside them, so it
crosses the die from flop to flop as well. Each arbiter keeps the latest
announcement in flops of its own, from which it enters the slice behind the
arbiter.

The order on a link stays as in the frozen RTL. A far packet leaves the link
only when its first word may enter the partition (its tile is in the window),
exactly as it would have been granted there. A packet for the link's own strip
is offered only once every far word has been taken and every credit is back,
so it never reaches its partition ahead of a far packet sent before it on the
same link. For example, if link 0 sends a packet to ``u_part2`` and then one to
``u_part0``, the second waits at the slice until ``u_part2``'s arbiter has
taken the last word of the first from the hop, and two cycles more for the
credit to come back.

The crossbar puts a next register between each partition's landing slice and
its head register. With each of them it registers, for every port, whether
its beat may start a block there, formed against the port's tile and sent
polarizations as registered one cycle earlier. A port picks between a
partition's next and head terms by the head's own load, so it still takes a
block in the cycle after the previous one ends, even from a partition that is
just ending a block on another port. The port's state passes two registers
(the port's own, then the partition's terms), so the terms see it two cycles
late. That matters only in the first two cycles of a block, when no decision is
taken, because every data block is 32 beats or more and a status response adds
no polarization. Each output stage is an output register with a skid
register, so the ``out*`` pins come straight from flops. The ``out*_valid``
flop is also the core hold register: it takes the hold's input, the two core
synchronizer outputs ANDed, so valid falls on the first ``clk_core`` edge
after a reset pin falls. That path, from the synchronizers through one AND
gate to the four valid flops in the east column, is the one exception to the
flop-to-flop rule above. Each ingest port has its own copy of the ingest hold
register, placed beside its ready pin, because one register driving all four
ready pins from the middle of the west column missed the output budget by
12.6 ps. The copies take the same value on the same edge.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles added
   * - Ingest to a partition in the link's own strip
     - 0
   * - Ingest to a partition in the other strip
     - 2 for a packet's first word when it goes straight into the output
       register, 1 when it comes from the skid register, and the packet's
       other words follow one a cycle
   * - Packet after a far packet on the same link
     - waits until the far packet's last word has been taken, and 2 more
       cycles for its credit
   * - Partition output to the ``out*`` pins
     - 1 (the next register)
   * - Status response to ``out0``
     - 0

The change added 3,804 flops at synthesis, all in the core domain.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops added
   * - ``ctm_link_hop`` (x4)
     - 2,676
   * - ``ctm_crossbar``, next registers and terms
     - 1,144
   * - ``ctm_crossbar``, registered port state
     - 48
   * - ``ctm_link_slice`` (x4), no output select copies
     - -32
   * - ``ctm_out_stage`` (x4) and the top's hold copies
     - -32

Read path
---------

The macro output, the half select, the rotation and their wiring share one
cycle, which is the partition's critical path. The macro has only a typical
view, so its 218 ps from clock to output is derated by 10%.

===========================================================  ===============
Step at SS (RVT cells, estimate)                             Delay
===========================================================  ===============
Macro clock to read data, 218 ps plus 10%                    240 ps
Half select in the channel, one AO22 level                   55 ps
Wire from the channel to the rotator, about 100 um           60 ps
Rotation by w mod 8, three AO22 levels                       165 ps
5% derate on the logic and wire                              14 ps
Setup of the 512-bit register (SDFHx1)                       43 ps
Clock uncertainty                                            21 ps
Total                                                        598 ps
Left of 709 ps                                               111 ps
===========================================================  ===============

The 111 ps left covers skew between the macro clock pins and the register.
Clocking the macros early adds up to 40 ps to it, and LVT cells on this path
would save about 60 ps more.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a landscape rectangle of 207 x 148 um (1.40:1), routed on M1
to M6, sized for a starting utilization of 63% (cells and macros over the
core, after synthesis).

==================================================  =====================
Item                                                Area
==================================================  =====================
Outline, 207 x 148 um                               30,640 um2
Macros, 16 x 16.72 x 42 um                          11,236 um2
Cells and macros at 63%                             19,300 um2
Cells left for synthesis                            8,070 um2
==================================================  =====================

The 8,070 um2 is about 0.13 um2 a cell at the planned 62,000 cells, which is
what we estimate for this mix of logic with about a sixth of the cells flops.
First synthesis gives the real figure.

The sixteen macros stand along the south edge in two rows of four facing
pairs. A pair holds bank b of both halves, half 0 on the west placed MY and
half 1 on the east placed R0. The macros' signal pins are all on their west
edge at M4, so this turns both sets of pins toward a common channel of 14 um,
with bit k of both halves at the same height. The half select sits in the
channel. A pair is 16.72 + 14 + 16.72 = 47.44 um wide, and four pairs with
2 um between them take 195.8 um of the 207 um width. Two rows of 42 um with
2 um between them make the macro block 86 um tall.

Rows under 14 um beside a macro get no tap cells. The 11 um left over at the
ends of the macro rows and the 2 um gaps between pairs are therefore covered
by hard placement blockages, and the floorplan check requires a tap in every
remaining row segment. The channel must keep its whole 14 um as rows. A 2 um
halo on the pin side would leave 10 um rows without taps.

The logic lies north of the macros, 207 x 60 um above a 2 um halo, with the
data flowing west to east: input pins and the BAQ path on the west, the
scheduler and read rotator over the middle of the macro block, and the
transposer and output pins on the east. With the four channels this gives
about 17,200 um2 of rows, so the 8,070 um2 of cells start at less than half
of the row area. That leaves room for what the flow adds (buffers, hold cells
and the tree) and for about 5% of whitespace for the flight ECO.

Every signal pin is on the north edge, 523 in all. At four M5 tracks
(0.192 um) they take 100 um of the 207 um edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Position
     - Ports
     - Pins
   * - Stream input
     - west end
     - ``in_*`` (159), ``tile_base`` (8)
     - 167
   * - Control, status and scan
     - middle
     - ``clk_core``, ``rst_n``, ``part_id``, ``stat_*`` (48), ``scan_en``,
       ``scan_in`` (12), ``scan_out`` (12)
     - 77
   * - Stream output
     - east end
     - ``out_*``
     - 279

The configuration fields of a packet (``in_p16``, ``in_r256``, ``in_mode``)
travel with its payload, and a restart announcement (``in_restart``,
``in_first``) comes on the same port, so they stand with the stream input.

Top
~~~

The top is a 1.2:1 rectangle of 470 x 392 um (0.184 mm2), routed to M7, with
M8 and M9 carrying only power. The four partitions form a 2x2 block with
12 um channels, ``u_part0`` and ``u_part1`` in the north row placed R0 and
``u_part2`` and ``u_part3`` in the south row placed MX, the lower index on
the west. All partition pins then face a strip of 40 um, north or south,
which holds the top's logic and carries the streams. A column of 30 um on the
east holds the crossbar, where the north and south halves exchange their
streams.

=====================================================  =======
Dimension                                              um
=====================================================  =======
Width: 2 x 207 + 12 channel + 30 column                456
Height: 2 x 148 + 12 channel + 2 x 40 strips           388
Outline, with 14 um and 4 um of edge clearance         470 x 392
=====================================================  =======

The ingest FIFOs and parsers sit at the west ends of the strips beside their
pins, links 0 and 1 in the north strip and links 2 and 3 in the south one.
No buffer may stand over a partition, so every long top net runs in a strip,
a channel or the column. This puts the path from ``u_part0`` to the crossbar
at about 450 um, the figure used for the port budgets above.

The partitions came out at 197.7 x 142.6 um, narrower than planned, and the
first global routes of the top overflowed in the middle of a 30 um east
column, where the crossbar, the four output stages and the 1,109 output pins
meet (30,091 overflowed edges). The flow therefore places the partition block
against a 46 um east column, which leaves about 20 um on the west for the
FIFOs' end of the strips. That cut the overflow to 9,600 edges at the same
timing (the run records, top placement).

The top's own logic is small for its area. At 30,000 cells (about 3,900 um2,
estimate) and eight regfiles of 8.36 x 33.6 um (2,250 um2) in about
55,000 um2 outside the partitions, it fills about a tenth of that area. The
top is bound by its wires and pins. Between the two north partitions about
500 signal wires pass along the strip (279 outputs and 48 status bits of
``u_part0`` and 167 inputs of ``u_part1``). The strip's 40 um gives 833 M4
and 625 M6 tracks, so these use about a third of its horizontal tracks.

========  ==========================================================  =====
Edge      Ports                                                       Pins
========  ==========================================================  =====
West      ``ingest0`` to ``ingest3`` (131 each)                       524
East      ``out0`` to ``out3`` (277 each) and ``out0_status``         1,109
South     clocks, resets, ``scan_en``, ``scan_in``, ``scan_out``      141
North     none                                                        0
Total                                                                 1,774
========  ==========================================================  =====

At 0.192 um a link's 131 pins take 25 um, which fits beside its FIFO within
the strip, and the 1,109 output pins take 213 um, centred on the east edge.

Power grid and IR drop
----------------------

In the partition, M1 and M2 carry the rails. M5 straps run over the whole
core, crossing the rails over the cells and reaching the macros' M4 supply
pins, and M6 straps form the partition's supply pins. At the top, M7 straps
join the partitions' M6 pins and the top's own rows, and a mesh on M8 and M9
carries the current from the bumps. M8 and M9 carry power alone, so each rail
has a 2 um strap (the widest those layers take) every 6 um on both layers, 1 um
from the other rail's. Each rail's bumps stand on a 40 um grid, and each bump
is a 16 um pad. The two rails share the rows (y = 16, 56, ... 376 um) and
alternate along each row 20 um apart, the columns starting 5 um east of the
die's centre line (VDD at x = 20, 60, ... 460 um, VSS at x = 40, 80, ... 440
um), each moved to the nearest crossing of its rail's straps. Sign-off's power
sources are the crossings of the rail's M9 and M8 straps under each pad, nine
to a bump.

Sign-off draws each partition supply pin's current at the middle of the pin,
and the middles of all of a partition's pins lie on its centre line (x = 114.9
and 325.0 um). Over each partition the M7 straps of the two rails therefore
run in pairs, one pair every 10.8 um and three pairs side by side over the
middle, and the bump columns stand so that each partition's centre line is
within 15 um of a VDD column and 5 um of a VSS column. The regfiles at the top
and bottom edges of the west column were 18 um from the nearest VSS bump while
the rails' grids were half a pitch apart on the diagonal, which the shared
rows remove. Outside the partitions each rail has an M7 strap every 5.4 um.
With one every 10.8 um no VSS strap crossed the corner regfiles (each is
8.4 um wide), their current ran sideways through the M6 straps to the M7
straps beside them, and the VSS drop there was 2.38%. Denser M6 straps cut the
drop as well but took tracks from the strips' long hops. The steps from a
10.5% drop with one strap of each rail every 40 um to the present grid are in
the run records.

The static drop limit of 3% per rail is split between the levels, because
the partition's grid hangs from the top's and their drops add.

=================  ==============  ========================
Level              Share of 3%     At 0.70 V (TT)
=================  ==============  ========================
``ctm_partition``  1.0%            7 mV
``oilbird_ctm``    2.0%            14 mV
=================  ==============  ========================

The top gets the larger share because its current comes from the bumps
through M9, M8 and M7 for all four partitions and its own logic, while a
partition spreads its current over M5 straps across its whole core to pins
on every M6 strap. For the drop we assume 3 mW for each 256x64 macro and
2 mW for each 128x64 regfile, so the macros alone draw 48 mW in a partition
and 208 mW in the whole block, about 1.1 W/mm2 before any logic.

Resets
------

Each reset pin is synchronized into both clock domains, asserted
asynchronously and released synchronously, and then registered. The
registered signal enters the clock-gate enables and holds the ports. On the
ingest side a hold register beside each ready pin holds ``ingest*_ready``
low. On the core side each output stage's valid flop takes the hold's input
itself, so ``out*_valid`` falls on the first ``clk_core`` edge after a pin
falls, just as ready falls on the first ``clk_ingest`` edge. Either way a
handshake closes on a clock edge at both ends in the same cycle. A
three-stage registered pipeline carries the core reset into
each partition's ``rst_n``, which the partition registers once more and uses
as a synchronous reset. What each reset clears is given in the interface
specification, section Clocks and resets.

The minimum reset length must let the reset pass every stage and reach every
register at a clock edge. We count each stage as a full cycle, the
synchronizer included, although assertion passes it at once.

===============================================  ===========  =============
Stage                                            Core cycles  Ingest cycles
===============================================  ===========  =============
Two-stage synchronizer                           2            2
Registered reset                                 1            1
Pipeline into the partitions                     3
Partition's own reset register                   1
Clock gate latch opened by the reset             1
First edge at the reset registers                1            1
Total                                            9 (6.4 ns)   4 (3.2 ns)
===============================================  ===========  =============

The longer path is 9 core cycles, 6.4 ns or 8 ingest cycles at the rated
periods. The specification asks for 16 cycles of the slower clock (12.8 ns at
the rated periods), which is at least 16 cycles of each clock, so a reset
clears everything with margin for any periods down to 10 ns and any phase of
the two clocks. Release
may fall anywhere in a cycle, because each domain sees it through its own
synchronizer.

The ingest FIFOs keep their packet framing (whether a packet is open, and
whether the rest of it is being discarded) through a core reset alone, so
that the rest of a packet that the reset cut is discarded. The framing reset
follows the ingest reset's synchronizer in the ingest domain through one
register, so the framing is held clear for as long as ``rst_ingest_n`` is
seen low and is clear on the edge at which ready rises. A power-up looks to
the flops exactly like both resets in mid-traffic, and leaves the framing
at any value. Clearing it in every reset in which the ingest pin takes part
is the one rule that holds from any start state, in every order of
assertion and release. The sender therefore never sends the rest of a cut
packet after such a reset.

Clock gating and idle power
---------------------------

Each partition has one clock gate at its clock root, beside its clock pin.
It is enabled while the partition has input, a tile in memory or being
written, or a beat in flight, and whenever its reset is active. The top gates
the core side of each link and each output stage in the same way. In the
crossbar, the next and head words behind each partition's landing slice have a
gate of their own, open while a beat is in the landing slice or in either
register. With all three empty those words would only load data that no flag
marks valid. This gate covers 2,216 of the 13,463 registers that ran in idle on
the layout of the third closure pass, whose idle power was 15.2% of full
load. The reset
registers, the pointer synchronizers and the registers that compute the
enables stay on the ungated clock, so that a reset always reaches gated
registers. The gates are ICG cells behind the ``ctm_clock_gate`` wrapper, and
their test enable is ``scan_en``.

Every enable is decoded from registers of its unit and of the unit's input,
and the ICG samples it while the clock is low, so a gate stops on the first
edge after its unit runs out of work. Seen from the ports, every
gate must have stopped its clock within 16 core cycles once the block is idle.
We count from the later of the last transfer at any port and the release of
the reset pins, with every output that the inputs call for taken and the
configuration held. The longest case is a last packet that gives no output,
such as a configuration or a malformed packet. The FIFO publishes it two
ingest cycles after its last beat, the synchronizer and the count register
bring it to the core side in three core cycles, and the link's reader and
parser take about five more, which comes to 11 core cycles at most. The rest
of the 16 is margin. After a reset the partitions' reset pipeline keeps their
gates open for about seven cycles. ``make gate-close`` holds the block idle
after a reset, after a tile with a status request, after a stalled tile
followed by a configuration, and after a malformed packet, and reads the last
edge of every gate found in the hierarchy. It also fails a gated clock that
rises anywhere but on a rising edge of ``clk_core``. On the RTL of f32ae49 it measured
6, 0, 9 and 10 cycles (run of 2026-12-27).

With ingest quiet and the configuration held, every partition and output
stage is gated off. What still runs is the clock trunk up to the gates, the
ungated registers and the ingest side of the FIFOs, together with leakage.
The design review estimated this at about 11% of full-load cell power,
against the limit of 15%. It will be measured with the workload run's
activity. The root gate of a partition costs about one cell delay of
insertion, which is inside the partition's 300 ps.

Scan
----

Full scan uses ASAP7's SDFH flop. It has no asynchronous reset, so all logic
other than the reset synchronizers uses synchronous reset, and the flops with
an asynchronous reset stay off the chains. Chains are stitched by location
after placement, stay within one clock domain, hold at most 1,000 flops each
and never end on a synchronizer's first stage.

===================  ======  ======================  ==========  ============
Level                Chains  Top ``scan_in`` bits    Domain      Flops at most
===================  ======  ======================  ==========  ============
``ctm_partition`` i  12      12i to 12i+11           core        12,000
``oilbird_ctm``      19      48 to 66                core        19,000
``oilbird_ctm``      2       67 and 68               ingest      2,000
===================  ======  ======================  ==========  ============

The first plan had eight chains a partition and six core chains at the top.
First synthesis gave 8,405 flops in a partition and about 9,500 core flops at
the top, which did not fit, so the chains were widened to 14 core chains. The
pipelining of the top's long hops (see Pipelining at the top) brought the
top's core flops from 13,840 to 17,644, and the payload registers that the
parsers gained for the bypass rate (see Rates) to 18,183, so the top now has
19 core chains of at most 957 flops and the scan ports are 69 bits wide.

Each partition's chains are brought straight to top pins, so no chain crosses
a level or a domain and none needs a lockup latch. At first synthesis we
check the flop count of each level and domain against the capacities above.
The SDFH flop has only an inverted output, so a chain inverts its data at every
flop, which the scan shift simulation allows for. ``scan_en`` also enables
every clock gate. At 10 ns a full chain of 1,000 flops shifts in 10 us.

Cells and capacity
------------------

=====================  ===============  ====================  =================
Level                  Planned cells    Specification's       Capacity bound
                                        ceiling
=====================  ===============  ====================  =================
``ctm_partition``      62,000 each      124,000               about 100,000
``oilbird_ctm`` (own)  30,000           60,000                about 100,000
All levels             278,000
=====================  ===============  ====================  =================

The macros are 64 ``fakeram_256x64`` (16 in each partition) and eight
``fakeregfile_128x64`` at the top.

On the 48 GB machine that runs sign-off, an ASAP7 level fits up to about
110,000 synthesized cells, so we hold each level to about 100,000. The
specification's ceilings are twice the estimates, because synthesis settings
alone can move the count by half, so the capacity bound is the one that
binds. It is checked at the first synthesis of each level. If the partition
comes out above it, LANES goes from 8 to 4 (it must be a power of two), which
halves the decode lanes and the rate.

Hold buffers must stay under 7% of the cell area of each level. Most of them
go to the macro inputs, which need 50 ps of hold at every corner, and to the
scan shift paths. Clocking the macros early removes most of the need at the
macros, and the design review estimated 3 to 6% in all. SLVT cells are held
to at most 32% of the cells of each level.

Margins for the flight ECO
--------------------------

The flight revision keeps the RTL, floorplan, pins, macros, clock tree and
flop placement. Its ECO may add or resize 4% of the instances of a level and
move 2%, which is about 2,500 and 1,240 in a partition at 62,000 cells and
1,200 and 600 at the top. Setup stays met, and each level's ECO is a script
on its routed database that is proved equivalent to the frozen RTL and signed
off with the flight limits.

=====================  ============  ======================  ============
Figure                 Base limit    Base flow repairs to    Flight limit
=====================  ============  ======================  ============
Data slew at SS        120 ps        about 85 ps             90 ps
Clock slew             90 ps         90 ps                   90 ps
Hold uncertainty       5 ps          10 ps                   10 ps
=====================  ============  ======================  ============

Two things would use up the allowance if left to the ECO. An SDFHx1 driving a
5 fF macro input through 0.5 to 0.8 fF of wire gives 94 to 98 ps of slew at
SS, within the base limit but over the flight one. A partition has 1,184
macro inputs (16 macros with 74 each) and the top 640, about 2% of the cells
at each level. Every macro input is therefore driven by a BUFx2 or stronger
cell from the start, and the base flow repairs data slew to about 85 ps. That
leaves 5 ps, about 6%, for the flight derating before a net needs the ECO.
The base constraints still state 120 ps.

Hold is the other one. The macros' 50 ps of hold comes from a typical-only
view and applies at FF too, so every macro input is a hold path, and one more
buffer on each in the ECO would take half of a partition's allowance. The base
flow therefore repairs hold against the flight's 10 ps of uncertainty from
the start. We also keep about 5% of whitespace spread through the placement
after routing, for the cells that the ECO adds.

At the top the flow repairs hold with a 6 ps margin, and the output ports with
5 ps more, so that the flight revision finds them met. With the same margin
everywhere the top's flight ECO added 6.2% of the cells (limit 4%), over half
of them in chains before the 1,109 output pins; with 11 ps everywhere the base
lost 21 ps of setup to hold buffers on late paths. Repair before routing times
an input's hold from a reference register picked on estimated wires, so the
last stage takes out hold buffers on late paths that keep 30 ps of hold slack
without them.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Base
     - Flight
     - Measured by
   * - Setup at SS, 5% OCV
     - met at 709 ps and 800 ps, 21 ps uncertainty
     - same
     - sign-off
   * - Hold at SS and FF
     - 5 ps uncertainty
     - 10 ps
     - sign-off
   * - Data slew
     - 120 ps
     - 90 ps
     - sign-off
   * - Clock slew
     - 90 ps
     - 90 ps
     - own script, every clock pin, corner and mode
   * - Port budgets outside
     - ``ingest*`` 440 ps, ``out*`` 285 ps, partition 400 ps
     - same
     - sign-off
   * - Clock insertion
     - at most 650 ps
     - same
     - own script, flat timing
   * - Skew
     - 60 ps in a partition, 120 ps across levels
     - same
     - sign-off, and flat timing across levels
   * - Static IR drop
     - partition 1.0%, top 2.0%
     - same
     - sign-off
   * - Hold buffers
     - under 7% of cell area per level
     - same
     - own script
   * - SLVT cells
     - at most 32% per level
     - same
     - own script
   * - Idle cell power
     - at most 15% of full load
     - same
     - own script, workload activity
   * - Sustained rate
     - at least 99%
     - same
     - workload run

Status
------

No stage of the flow had been run when this plan was written, so every figure
above is planned or estimated. The figures of the runs, against these
targets, are kept in the run records (``runs/``) and in the README.

The first runs changed three of the estimates. A partition synthesizes to
39,507 cells at LANES = 8, well under the planned 62,000, and LANES = 4 would
give about 32,000, so LANES stays at 8. The top synthesizes to 60,577 cells,
twice its plan, because every hop between the strips needs register slices
at both ends. Buffered wire in the strips cost about 100 ps per 100 um in the
placed top, not the 60 ps assumed above, so a hop between the strips takes a
whole cycle.

The routed runs changed two more. The clock insertion is about 770 ps at SS
at both levels' registers, against the 550 ps planned: the trunk takes about
300 ps to the partition pins and the top's trees 400 to 450 ps behind it,
because the top's registers spread over the whole die. The partition alone
meets every target and signs off. The top missed setup by about 270 ps, most
of it on the hops from a parser in one strip to the link switch's arbiter of a
partition in the other strip, which the frozen RTL closed in one cycle. The
RTL now pipelines those hops and the crossbar's decisions (see Pipelining at
the top). The top has not been laid out again since.

RTL freeze
----------

The RTL was first frozen at commit c44a928. A later change needs a reason
from a report, a review or a failing test, and its own record, and the routed
runs, sign-off runs and coverage figures are made again on the changed RTL. The first such change came from the top's
timing report. It pipelines the hops between the strips, the crossbar's grant
decisions and the output stages, and widens the top's scan ports for four
more core chains (section Pipelining at the top, and the run record of the
top's pipelining). The second came from faults found at the top level's ports
(design review, PR-1 to PR-7): the reset hold of the output stages, the cut of
an overlong packet, the out-of-range pulse, the framing through both resets,
the bypass rate and the restart closure. It adds the restart announcement to
the link switch and the partitions, and one more core scan chain. The third came
from two faults found after that change (design review, PR-8 and PR-9): the
framing of the links after both resets from a random start state, and the
bypass rate across the strips.

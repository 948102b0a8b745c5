Oilbird-CTM interface specification
===================================

Oilbird-CTM receives BAQ-compressed echo data of four polarizations on four
ingest links, decodes each sample to 16-bit I and Q, turns each tile from
pulse order into range-bin order, and sends each range block of the four
polarizations to one output port. This document gives everything that is
seen at the ports: the packet formats, the decode arithmetic, the output beat
order, the configuration and status registers, and the behaviour wherever two
requests meet on one resource. The testbench and the reference model are
written from it alone.

The top level is ``oilbird_ctm``. It holds four copies of the hardened
partition ``ctm_partition`` (``u_part0`` to ``u_part3``), whose own ports are
given at the end for the partition's sign-off.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 709 ps (1.41 GHz). All ``out*`` ports are on this clock.
   * - ``clk_ingest``
     - in
     - Ingest clock, 800 ps (1.25 GHz), asynchronous to ``clk_core``. All
       ``ingest*`` ports are on this clock.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``rst_ingest_n``
     - in
     - Ingest reset, active low, asynchronous assertion.

Both clocks run at 10 ns in scan shift mode. In functional mode either clock
may run slower than its rated period, down to 10 ns. Each reset pin is
synchronized into both clock domains. A reset pin must be held low for at
least **16 cycles of the slower clock** (12.8 ns at the rated periods) with
both clocks running. This covers
the two-stage synchronizer and its output register in each domain, the
three-stage reset pipeline from the top into the partitions, and the clock
gates' latches, with margin. The release of a reset pin is seen in each
domain through the same synchronizers, so release may fall anywhere in a
clock cycle.

At power-up both pins are low and every register holds an unknown value.
Power-up is a reset of both pins, so the pins may be released in either
order or together.

Reset effects:

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_core_n`` alone
     - Clears all core-domain state: the read sides of the ingest FIFOs, the
       parsers and their configuration, the link switch, all four partitions
       (their tiles are lost), the crossbar and the output stages, and all
       status counters. The ingest side empties its FIFO, and a packet that
       was being received when the reset arrived is discarded through its
       ``_last`` beat once ready rises again. The sender must resume with a
       configuration packet on every link and then tile 0.
   * - ``rst_ingest_n`` alone
     - Clears the write sides of the ingest FIFOs and empties their read
       sides, so every packet already accepted but not yet forwarded is lost.
       A packet being forwarded to a partition when the reset is seen in the
       core domain is cut and its pulse is filled (see Fill). Configuration,
       partitions, crossbar and counters keep their state. The sender must
       resume on every link with a restart configuration packet that names a
       tile after every tile that it had started. The restart configuration
       must keep the p16, r256 and map that were in force before the reset,
       unless every tile started before the reset has been read out.
   * - both
     - Whenever the two pins are low at the same time, in any order of
       assertion and release: the core state is cleared as by ``rst_core_n``,
       and the links end as after ``rst_ingest_n`` alone. The rest of a cut
       packet must not be sent, and the sender resumes with a configuration
       packet on every link and then tile 0.

While either reset is asserted in a domain, or has not yet been released in
both domains, ``ingest*_ready`` is held low and ``out*_valid`` is held low.
The signal that holds them is a register in each domain, so a handshake
closes on a clock edge, at both ends in the same cycle, and never completes in
a cycle in which a reset is partly applied. ``ingest*_ready`` is low from
the first ``clk_ingest`` edge after either pin falls, and ``out*_valid`` from
the first ``clk_core`` edge, so a transfer may still complete on that edge
but on none after it. Release passes the synchronizers, so once both pins are
high no ingest transfer completes on the first four ``clk_ingest`` edges and
no output transfer on the first three ``clk_core`` edges. Once both resets
have been released, ``ingest*_ready`` rises within 8 ``clk_ingest`` cycles and
``out*_valid`` may rise within 8 ``clk_core`` cycles. A transfer offered in the
first cycle after release simply waits for ready. After power-up, the holds
act from the third edge of each clock after a reset pin is first asserted.

The hold is the one exception to the rule that a valid beat stays offered
until it is taken. During an ingest reset alone, ``out*_valid`` falls even
when a beat is pending, and the same beat, unchanged, is offered again when
the hold ends. During a core reset the pending beat is lost with the rest of
the core state.

Ingest links
------------

There are four links, ``ingest0`` to ``ingest3``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ingestK_valid``
     - 1
     - in
     - Beat valid.
   * - ``ingestK_ready``
     - 1
     - out
     - Beat accepted when valid and ready are both high at a rising edge of
       ``clk_ingest``.
   * - ``ingestK_data``
     - 128
     - in
     - Beat data.
   * - ``ingestK_last``
     - 1
     - in
     - Last beat of a packet.

``ingestK_ready`` is high while fewer than 124 beats and fewer than 30 packets
wait in the link's buffer of 128 beats, and low from the third ``clk_ingest``
edge after the edge that takes the beat that reaches either bound (outside
resets and the discard of a cut packet), so at most two more beats are taken
after that beat. A beat waits from the edge that takes
it, and a packet from the edge that takes its last beat, until the core side
has read it out of the buffer, and a read counts from the fifth ``clk_ingest``
edge after the next ``clk_core`` edge, or the sixth when a synchronizer
settles late.

A beat is held beyond the buffer from the read that takes it out of the
buffer until a partition takes it at its input (``in_valid`` and ``in_ready``
high). A data packet's stripped header is held until the packet's first
transfer is taken, and a dropped packet's header until its fill transfer is
taken. Beats that the parser consumes are not held: configuration and status
request packets, malformed packets, data packets dropped for their pulse
number, and the beats of a dropped packet after its header. The core side of
a link holds at most 25 beats: three in the buffer's read stage and output
queue, the header and one payload beat in the parser, 18 transfers in the
register slices and the hop between the parser and the partitions' inputs,
and the stripped headers of at most two data packets held whole there. This
is the same for every link, because each link reaches all four partitions
through its map and each strip has one partition with a second slice. With
``in_ready`` of every partition held low, a link therefore takes at most 151
beats before ready stays low (124, two more and 25 held), not counting the
beats that the parser consumes. For example, link 0 reaches 151 when it is
sent, back to back, a configuration of 16 pulses, R = 128, two-bit mode and
map 0xE4, one-beat data packets of tile 0 (four of polarization 1, two of
polarization 0 and two of polarization 2, each dropped and filled), and then
six-beat data packets of polarization 3. A partition that stalls with its
``in_ready`` still high, as behind held output ports, first takes beats into
its input register and write datapath, so the link then takes more.

A packet is cut when its 34th beat comes without ``_last``. From then on it
waits as its header alone, as if the 34th beat had been its last. Ready is
high whatever the buffer holds from the edge after the one that takes the
34th beat, through the edge after the one that takes the packet's ``_last``
beat. For example, when the 32nd beat of a 50-beat packet reaches 124 beats
waiting, ready is high for beats 33 to 50, and follows the bounds again from
the second edge after beat 50 has been taken.

The timing budget at these ports is 440 ps outside the block for inputs and
outputs. Every packet starts with a header beat. Bits of the header that are
not listed for the packet's type are reserved, must be sent as zero, and are
ignored.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - type
     - 1 data, 2 configuration, 3 status request. Any other value is malformed.
   * - [5:4]
     - pol
     - Polarization of a data packet.
   * - [15:8]
     - tile
     - Tile number (data), or first tile (configuration). Counts modulo 256.
   * - [19:16]
     - pulse
     - Pulse number within the tile (data).
   * - [20]
     - p16
     - Configuration: 1 for 16 pulses a tile, 0 for 8.
   * - [21]
     - r256
     - Configuration: 1 for 256 range samples a pulse, 0 for 128.
   * - [23:22]
     - mode
     - Configuration: 0 two-bit, 1 three-bit, 2 four-bit, 3 bypass (8 bits).
   * - [31:24]
     - map
     - Configuration: partition for polarization k in bits [2k+1:2k]. Must be
       a permutation.
   * - [32]
     - restart
     - Configuration: first configuration after an ingest reset, and set in
       no other configuration.

A configuration or status request packet is exactly one beat. A data packet
is the header beat followed by the payload beats given below.

Data payload
~~~~~~~~~~~~

A data packet carries one pulse of R range samples as R/128 BAQ blocks, packed
without gaps into a bit stream. Bit 0 of the stream is bit 0 of the first
payload beat, and bit 128 is bit 0 of the second. A block is an 8-bit scale
code S followed by 128 samples in range order. Each sample is its I code then
its Q code, each n bits, least significant bit first, with n = 2, 3 or 4 for
the BAQ modes and n = 8 in bypass. The stream is padded with zeros to a whole
beat.

.. list-table:: Beats per data packet, header included
   :header-rows: 1

   * - mode
     - bits per block
     - R = 128
     - R = 256
   * - two-bit
     - 520
     - 6
     - 10
   * - three-bit
     - 776
     - 8
     - 14
   * - four-bit
     - 1032
     - 10
     - 18
   * - bypass
     - 2056
     - 18
     - 34

The longest legal packet is 34 beats.

Decode
~~~~~~

For the BAQ modes the top bit of an n-bit code c is the sign and the low n-1
bits are the magnitude index m. The reconstruction level L(m) is taken from
the table below, and the decoded value is

    v = sign ? -min((L(m) * S) >> 2, 32767) : min((L(m) * S) >> 2, 32767)

.. list-table:: Reconstruction levels L(m)
   :header-rows: 1

   * - n
     - m = 0 .. 2^(n-1)-1
   * - 2
     - 116, 387
   * - 3
     - 63, 194, 344, 551
   * - 4
     - 33, 99, 168, 241, 322, 414, 530, 700

These are the Lloyd-Max levels for a unit Gaussian, times 256 and rounded.
In bypass the 8-bit code is a two's complement value x and v = x * S, which
always fits in 16 bits. Every decoded sample is 32 bits, I in [31:16] and Q in
[15:0], both two's complement.

Packet checks
~~~~~~~~~~~~~

Checks are applied in this order, and each dropped packet increments its
link's drop counter once.

1. A packet longer than 34 beats is cut at the ingest side: only its header
   is kept, the rest is discarded with ready high through ``_last`` (see
   Ingest links), and the packet is treated as having the wrong length.
2. A header with an unknown type, a configuration or status request packet
   longer than one beat, or a configuration whose map is not a permutation is
   malformed and dropped whole.
3. A data packet whose pulse number is not below P of its link's
   configuration is dropped at its link, whatever its length and tile. No
   pulse is filled, because the tile has no such pulse, and no partition
   sees the packet.
4. A data packet whose length does not match its link's configuration, or
   whose tile comes before the first tile of its link's configuration, is
   dropped and its pulse is filled.

Tile numbers are compared modulo 256: tile a comes before tile b when
(b - a) mod 256 lies between 1 and 127.

Configuration
-------------

Each link has its own configuration register, set only by configuration
packets on that link. A configuration packet applies to every data packet
that follows it on the same link. The sender must send each configuration on
all four links, in tile order, ahead of the first data packet of the named
first tile on that link, and must not change the configuration within a tile.
A data packet on a link whose configuration names a first tile after the
packet's tile is dropped, counted and filled. This check applies only until
the first data packet of the first tile or a later tile has passed on the
link, so that it does not fire again once the tile numbers wrap. A data
packet has passed once it is parsed with a pulse number below P, whether it is
forwarded or dropped by check 4. A configuration with restart set is also
announced to the partitions (see Fill), and the link keeps no restart flag.

.. list-table:: Configuration register of each link, and its value after a core reset
   :header-rows: 1

   * - Field
     - Reset value
   * - p16
     - 1 (16 pulses)
   * - r256
     - 1 (256 range samples)
   * - mode
     - 2 (four-bit)
   * - map
     - 0xE4 (polarization k to partition k)
   * - first tile
     - 0

A partition takes the geometry and mode of a tile from the first packet of
that tile that reaches it. A later packet of the same tile with another
configuration is dropped and its pulse is filled.

Corner turn and tiles
---------------------

A tile is P pulses by R range samples, P of 8 or 16 and R of 128 or 256.
Tiles of one polarization are numbered in order and each is written into one
half of the partition's corner-turn memory. The sender's tile-order rule is:
tiles are sent in order on every link, and no packet of tile n+2 is sent on
any link before the last packet of tile n has been sent on every link.

The sender must also keep at least one link open for the oldest tile that it
has not finished: once every link has carried a packet of tile n+1, no link
may carry tile n any more, so a tile left incomplete at that point can never
complete. The protocol models found this case (see the protocol model
notes).

A partition accepts packets of its two oldest unfinished tiles, numbered from
its tile base (the oldest tile not yet fully written). A packet for a later
tile waits at its link, and packets behind it on that link wait too. A packet
for a tile before the base is stale: it is dropped and counted by the
partition.

Fill
~~~~

A pulse is filled when its packet is dropped with a readable header and a
pulse number within the tile (wrong length, a tile before its link's first
tile, configuration mismatch), or cut by an ingest reset. A filled pulse counts as received. When the tile is read out, every
sample of a filled pulse is zero and its bit in ``outK_fill`` is set. A second
packet for a pulse already received or filled is dropped and counted as
stale.

A restart configuration (restart set) with first tile F closes every tile
before F in every partition. The parser that takes it announces it to all
four partitions at once, and each partition records the announcement as soon
as it arrives and closes its tiles from its base up to F, one at a time: each
missing pulse of a started tile is filled, and a tile that the partition never
started is read out with every pulse filled. No data packet is needed for
this, so once the restart configurations have been sent, every port reads out
every tile before F without further input. A closed tile is read out like any
other and frees its half only then. For example, with every partition idle at
base n and F = n + 3, each partition closes tiles n and n + 1 within a few
cycles, since both halves are free, and tile n + 2 once tile n has been read
out on every port.

A tile that a partition never started takes the geometry (p16 and r256) of
the restart configuration and the polarization that the restart
configuration's map sends to that partition. A restart configuration must
therefore keep the geometry and the map of every tile started before the
reset. Packets of F and later tiles wait at their links until F is within the
partition's two oldest unfinished tiles, and are then accepted as usual.

Each link announces its own restart configuration, so a partition gets up to
four announcements of one restart. Each announcement replaces the one before,
and one whose F is not after the partition's base closes nothing.

An announcement can overtake packets from other links that were on their way
to the partition when the ingest reset came: a whole packet that was already
in the link switch, or the fill transfer that ends a packet cut by the reset.
If such a packet arrives after its tile has been closed, it is dropped as
stale and its pulse stays filled, and if it arrives earlier it is taken as
usual. Which of the two comes first is free, so after an ingest reset the fill
and stale counters depend on where each packet was when the reset came.

Output ports
------------

There are four output ports, ``out0`` to ``out3``. Port b carries range block
b of every tile and polarization.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``outK_valid``
     - 1
     - out
     - Beat valid.
   * - ``outK_ready``
     - 1
     - in
     - Beat taken when valid and ready are both high at a rising edge of
       ``clk_core``.
   * - ``outK_data``
     - 256
     - out
     - Eight samples, sample j in bits [32j+31:32j].
   * - ``outK_last``
     - 1
     - out
     - Last beat of a block, or a status response.
   * - ``outK_pol``
     - 2
     - out
     - Polarization of the block.
   * - ``outK_tile``
     - 8
     - out
     - Tile number of the block.
   * - ``outK_fill``
     - 8
     - out
     - Bit j set when sample j belongs to a filled pulse (sample is zero).
   * - ``out0_status``
     - 1
     - out
     - Port 0 only: the beat is a status response.

The budget at these ports is 285 ps outside the block for inputs and outputs.
Data, tags and valid stay stable while valid is high and ready low.

Block and beat order
~~~~~~~~~~~~~~~~~~~~

A range block is R/4 consecutive range bins of all P pulses: block b holds
bins b*R/4 to (b+1)*R/4 - 1. Within a block the beats go by bin pairs. For
each even bin 2w of the block the beats are, with P = 16:

1. bin 2w, pulses 0 to 7
2. bin 2w, pulses 8 to 15
3. bin 2w+1, pulses 0 to 7
4. bin 2w+1, pulses 8 to 15

With P = 8 only beats 1 and 3 are sent. Sample j of a beat belongs to pulse j
(or 8 + j). A block is R*P/32 beats: 128 beats for 16 by 256, 32 for 8 by
128. Each beat carries the block's polarization and tile, and ``_last`` marks
its final beat.

Each port sends the tiles in order (the port's tile number starts at 0 after
a core reset and counts modulo 256). For each tile it sends the block of
every polarization, each block whole and unbroken. The order of the four
polarizations within a tile is free. A port moves to the next tile only when
all four blocks of the current tile have been sent.

Partition i reads its tile's blocks in the order i, i+1, i+2, i+3 (modulo 4).
When every partition runs in lockstep, the four partitions want four different
ports. A port that is held not ready for longer than one block stops every
partition after it has started at most three more blocks, because each
partition needs every port once a tile. No beat is lost or repeated under any
pattern of ready.

From the cycle in which a partition requests the first read of a block to the
first beat of that block at the partition's output register takes at most
five ``clk_core`` cycles.

Status
------

A status request packet is answered by one beat on port 0 with
``out0_status`` and ``out0_last`` set, ``out0_pol`` and ``out0_tile`` zero
and ``out0_fill`` zero. The response goes out between blocks: one that is
ready while a block is in progress on port 0 waits for that block's last
beat, and is then sent before the next block. Requests are answered in the
order in which they are parsed. Up to 15 requests can wait; further requests
are dropped and counted on their link. A request waits from its parse until
its response is taken on port 0.

.. list-table:: Status response
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0] + 16k
     - Drop counter of link k (k = 0 to 3): dropped and malformed packets.
       A packet that a partition drops for a configuration mismatch counts
       only as a filled pulse.
   * - [79:64] + 16i
     - Tiles completed by partition i (read out whole), i = 0 to 3.
   * - [143:128] + 16i
     - Pulses filled by partition i.
   * - [207:192] + 16i
     - Stale packets dropped by partition i, i = 0 to 2. Partition 3's stale
       counter has no room in the beat and is not reported.
   * - [241:240]
     - Link on which the request arrived.
   * - [242]
     - p16 of that link's configuration when the request was parsed.
   * - [243]
     - r256 of that link's configuration when the request was parsed.
   * - [245:244]
     - mode of that link's configuration when the request was parsed.
   * - [247:246]
     - Zero.
   * - [255:248]
     - first tile of that link's configuration when the request was parsed.

Counters are 16 bits, wrap, and are cleared by a core reset only. They are
sampled in one cycle between the request's parse and the first offer of its
response.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two links with a packet for the same partition
     - Round-robin between the eligible links, a whole packet at a time. The
       order is free.
   * - A packet for a tile two ahead of the partition's base
     - Waits at its link until the partition has written the whole base tile.
       A restart does not change this for packets of its first tile.
   * - A restart announcement and packets on their way to a partition
     - The announcement goes in between two packets and can overtake packets
       from other links, including the fill of a cut packet. A packet whose
       tile is closed by then is dropped as stale (see Fill).
   * - Bank release and a write to that bank
     - The reader releases a bank in the cycle of its last read of a tile; a
       writer of the next tile may write it from the next cycle. A writer
       that reaches a bank not yet released stalls, and the stall reaches the
       link as backpressure.
   * - Two partitions ready with a block for one port
     - Only blocks of the port's current tile are granted; among those the
       order is free. A block of a later tile waits.
   * - Status response and a block on port 0
     - The block finishes first, then the response goes before the next block.
   * - Configuration and data in flight
     - A configuration packet affects only the packets after it on its own
       link. Pulses already forwarded keep the configuration of their tile.
   * - A reset and a transfer
     - No port completes a transfer in the cycle after a reset is seen in its
       domain. A packet cut by a reset is dropped as described under resets.

Test mode
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in``
     - 69
     - Chain inputs. Bits 12i to 12i+11 feed partition i, bits 48 to 66 the
       top's core chains and bits 67 and 68 the top's ingest chains.
   * - ``scan_out``
     - 69
     - Chain outputs, numbered as ``scan_in``. ``scan_out`` is free while
       ``scan_en`` is low.

Chains are stitched after synthesis. Each stays within one clock domain, with
at most 1,000 flops. ``scan_en`` also enables every clock gate.

Partition ports
---------------

The partition ``ctm_partition`` sits in the top with all its ports registered
on both sides. Its ports are on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk_core``
     - 1
     - in
     - Core clock. The partition's own constraints name it ``core_clk``.
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset from the top's reset pipeline, active low.
   * - ``part_id``
     - 2
     - in
     - Static partition index (sets the block order).
   * - ``in_valid``, ``in_ready``
     - 1, 1
     - in, out
     - Payload handshake.
   * - ``in_data``
     - 128
     - in
     - Payload beat (header stripped).
   * - ``in_last``
     - 1
     - in
     - Last beat of the pulse.
   * - ``in_fill``
     - 1
     - in
     - The transfer carries no data: fill this pulse. Comes with ``in_last``.
       It can also end a packet cut in mid-payload.
   * - ``in_tile``, ``in_pulse``, ``in_pol``
     - 8, 4, 2
     - in
     - Tile, pulse and polarization of the packet, steady through it.
   * - ``in_p16``, ``in_r256``, ``in_mode``
     - 1, 1, 2
     - in
     - Configuration of the packet's link.
   * - ``in_restart``, ``in_first``
     - 1, 8
     - in
     - Set on a restart announcement, with its first tile. ``in_restart`` is
       clear on every other transfer.
   * - ``tile_base``
     - 8
     - out
     - Oldest tile not yet fully written.
   * - ``out_valid``, ``out_ready``
     - 1, 1
     - out, in
     - Output handshake.
   * - ``out_data``
     - 256
     - out
     - Output beat.
   * - ``out_last``, ``out_block``, ``out_tile``, ``out_pol``, ``out_fill``
     - 1, 2, 8, 2, 8
     - out
     - Beat tags. ``out_block`` is the destination port. ``out_pol`` is the
       polarization latched from the tile's first packet.
   * - ``stat_tiles``, ``stat_fills``, ``stat_stale``
     - 16 each
     - out
     - Partition counters for the status response.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 12, 12
     - in, in, out
     - Scan.

The link switch offers a packet with tile t to a partition only when, with
b the partition's ``tile_base``, ``(t - b) mod 256`` is 0 or 1, or is 128 or
more (stale).

A restart announcement is one transfer of its own on the input port. It
carries no data, and its fields are as follows.

.. list-table:: Restart announcement
   :header-rows: 1

   * - Port
     - Value
   * - ``in_restart``
     - 1
   * - ``in_first``
     - First tile F of the restart configuration
   * - ``in_pol``
     - Polarization that the restart configuration's map sends to this
       partition
   * - ``in_p16``, ``in_r256``
     - Geometry of the restart configuration
   * - ``in_data``, ``in_last``, ``in_fill``, ``in_tile``, ``in_pulse``,
       ``in_mode``
     - 0

The link switch puts an announcement into the partition's input between two
packets: after the packet that the partition's arbiter is forwarding, if any,
and ahead of every packet that it grants later, since it grants none while an
announcement waits. Packets that are still in a link's slice or hop, or still
in a parser, can therefore come after it, even from the link whose parser
took the restart configuration first. The partition takes an announcement
within a few cycles of its reaching the head of the input, whatever its halves
and read slots hold. It then closes one tile at a time between two packets,
and a packet at the head of its input waits two cycles for each.

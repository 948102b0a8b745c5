Protocol models
===============

Two rules carry the block's memory and ordering protocol. Inside a
partition, a bank of the corner-turn memory belongs either to the writer of
one tile or to the reader of one tile, and it passes from the reader to the
next writer by a per-bank release and grant. Across the block, the sender's
tile-order rule, the partition's tile window, the link switch and the port
arbiters must together deliver every tile to every port in order, and never
wedge. We check both in Murphi before the scheduler and crossbar RTL is
written. The models are in ``model/murphi`` and are run by
``model/murphi/run.sh``, which ``make model`` calls outside CI.

Both models are checked with rumur, which turns a model into a C checker
that is then compiled and run with four threads. The checker explores every
reachable state. A failed assertion or invariant, a deadlock (a state from
which every rule leads back to itself or nowhere), a cover that is never
reached, and a run that is cut by the five-minute limit all fail
``run.sh``.

Message model
-------------

``ctm_messages.m`` follows tiles as packets and messages, with no clock.
Each step is one event, and the checker tries every order of events.

.. list-table::
   :header-rows: 1

   * - Agent
     - Behaviour in the model
   * - Sender
     - Sends each pulse of a tile as one packet on a link of its choice. Keeps
       tiles in order on every link and sends no packet of tile n+2 before
       every packet of tile n has been sent.
   * - Link
     - A queue of packets. Every link carries packets of both
       polarizations, and only the packet at its head can move.
   * - Link switch
     - Grants the head packet of a link to its partition when the
       partition is not taking another packet and the tile is its base or
       base+1. The packet stays at the head of its link until its last word
       is written, so a packet that waits, or a writer that stalls, blocks
       its link.
   * - Writer
     - Writes word w of pulse p into bank (w + p) mod 2 of half (tile mod 2),
       one word per step, and stalls on a bank that has not been granted.
       A tile is full once all its pulses are written, and the base moves
       on.
   * - Bank scheduler
     - Turns each release from the reader into a grant to the writer.
   * - Reader
     - Reads full tiles in order, block i first in partition i, one beat per
       step, and only while it holds the port of that block. The last block
       holds the last read of every bank, which releases the bank.
   * - Port arbiter
     - Grants a port for a whole block, only to a partition whose block
       belongs to the port's current tile, and each polarization once per
       tile. The port moves to the next tile after both polarizations.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Links, polarizations, partitions, ports
     - 2 each
     - 4 each
   * - Pulses a tile, words a pulse
     - 2, 2
     - 8 or 16, 64 or 128
   * - Banks a half
     - 2
     - 8
   * - Packets queued a link
     - 1
     - up to 21
   * - Tile numbers
     - modulo 8
     - modulo 256

The properties are checked as assertions in the rules and as invariants.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A write goes only to a bank that is free or filling with the same
       tile. A read goes only to a bank that is full or draining with the
       reader's tile. A release or grant arrives only for a bank in the
       state that expects it.
   * - Data
     - Every word read was written, and holds the tile being read. No word
       and no pulse is written twice.
   * - Order
     - Every beat at a port belongs to the port's current tile and to the
       partition that holds the grant. Each port takes each polarization's
       block once per tile.
   * - Window
     - A packet is only written for the base tile or base+1. No packet in a
       link is half the tile range or more ahead of its partition's base,
       where it would be taken for a stale tile.
   * - Deadlock
     - Every state has a rule that changes it.

Four covers make sure that the colliding cases are reached: a writer
stalled in mid-packet on a bank that is not yet released, a packet two
tiles ahead waiting at the head of its link, both links offering a packet
to one partition, and a port still waiting for one partition while the
other partition reads its next tile.

Scheduler model
---------------

``ctm_scheduler.m`` is one partition's bank scheduler, cycle by cycle. One
rule fires per cycle, and its parameters are that cycle's inputs: whether a
payload word is offered, whether the output takes a beat, and for a new
packet its tile (base or base+1), its pulse and its kind (data, a fill, or
a packet cut after its first word and then filled). Every combination is
tried in every cycle.

In a cycle the reader and the writer both decide from the registered table.

* The reader starts a column when the table shows its tile full and no
  beats are waiting, and does the A read and the B read of the column in
  two consecutive cycles. Each read puts two beats into the output, which
  sends one beat in each cycle that it is ready. The B read of the last
  column is the last read of every bank of the half, and it releases them
  in that cycle.
* The writer writes one word a cycle to bank (w + p) mod 2 when the bank is
  free or filling with its tile, and otherwise stalls, holding the input.
  A fill writes zero words with the fill flag through the same grants. A
  fill after a cut packet rewrites the word that the packet had written.
* At the end of the cycle the table takes the release (the bank becomes
  free, so the writer can use it from the next cycle), the writes, and the
  full state of a tile whose last word was written.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Banks a half
     - 2
     - 8
   * - Pulses a tile, reads a column
     - 4, 2 (A and B)
     - 16, 2 (A and B)
   * - Words a pulse, words written a cycle
     - 2, 1
     - 128, 4
   * - Write and read time of a tile
     - 8 cycles each
     - 512 cycles each
   * - Tile numbers
     - modulo 4
     - modulo 256

As in the design, a write cycle covers half the banks and every read
touches every bank of its half once.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - No bank is read and written in one cycle. A write goes only to a bank
       that is free or filling with the writer's tile, and a read only to a
       bank full or draining with the reader's tile.
   * - Data
     - Every word read was written, and holds the tile being read. All
       words of a pulse carry the same fill flag, so a filled pulse keeps no
       word of its cut packet.
   * - No lost or doubled write
     - A data word is written once. A complete tile has written every bank.
       A pulse is received once and only inside the window.
   * - Handoffs
     - The two handoffs of a half (last write to first read, last read to
       first write) cost at most three idle cycles together. An idle cycle
       is counted only while the other side waits for that very half, so
       that a gap in the input or a stalled output is not counted.
   * - Deadlock
     - Every state has a cycle that changes it.

Its covers are a writer stalled on a bank not yet released, a release in a
cycle in which the next tile's writer waits for that half, a cut packet,
and tile base+1 complete before the base tile.

Results
-------

These are the figures of one run of ``run.sh`` on the project machine
(15 cores, of which the checkers use four threads).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``ctm_scheduler.m``
     - 2,285,778
     - 16,879,668
     - 25 s
     - no error, all covers reached
   * - ``ctm_messages.m``
     - 15,674,696
     - 77,243,984
     - 145 s
     - no error, all covers reached

The whole ``run.sh`` took 3 minutes 5 seconds, including the C
compilation of the two checkers, and needed at most 0.93 GB. With another
four-thread checker beside it, the message model took 174 s, so the margin
to the five-minute limit is not large on a loaded machine.

Running the scheduler model with the handoff limit set to zero also
passes, so in the model both handoffs of a half cost no idle cycle at all.
The budget of three cycles is therefore left to whatever pipeline registers
the RTL puts between the table and the macros.

Seeded faults
~~~~~~~~~~~~~

``run.sh seeded`` sets a fault constant in a copy of each model and passes
only if the checker reports the expected error. We ran it, and each fault
was caught within 6 s (the scheduler's fill fault after about a million
states, the others within 150,000).

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Error found
   * - Scheduler
     - Grant in the cycle of the release
     - The B read of tile n's last column and the first write of tile n+2
       hit the same bank in one cycle.
   * - Scheduler
     - The fill of a cut packet starts at its second word
     - The pulse reads out with its first word as data and the rest as
       fill.
   * - Messages
     - Link switch without the tile window
     - Tile 0 of partition 1 still lacks a pulse, which waits on link 1.
       The sender, having sent all of tile 0, sends tile 2 on link 0, the
       switch passes it, and the writer writes tile 2 into the half that
       tile 0 is filling.

We also tried a port arbiter that ignores the tile number. The message
model found no error with it, because a partition reads its tiles in order
and gets each port once per tile, so the per-polarization done bits alone
keep the port in tile order. The tile comparison stays in the arbiter as
the specification requires, and this fault is not one of the seeded runs.

Decisions
---------

Writing the models forced a few choices that the plan and the
specification leave open. The specification should state those that touch
the design.

* A fill goes through the writer as an ordinary pulse of zero words with
  the fill flag, and waits for the same bank grants. A per-half fill flag
  would be cheaper, but the fill of tile n+2 could then show in the read
  of tile n, which is still draining the same half.
* The fill after a cut packet rewrites every word of the pulse, including
  those the packet had already written.
* The release is taken from the cycle of the read request and the grant
  from the cycle of the write request. This is safe only if reads and
  writes reach the macros through pipelines of equal depth. If the write
  path to the macros is shorter than the read path, the grant must come
  later by the difference.
* Since every A and B read touches every bank of the half, all banks of a
  half are released in the same cycle, by the B read of the last column.
* A sender that follows the tile-order rule must still keep one link open
  for the oldest tile. Once tile n+1 has gone out on every link, no link
  can take the rest of tile n (see the first counterexample below).
* The link switch and the port arbiters are modelled as free choice among
  the eligible requests. This covers round-robin and every other fair or
  unfair order.
* Tile numbers are modulo 8 in the message model, not 4, because the
  stale rule takes half the range. Modulo 4 leaves no room between a tile
  two ahead (which must wait) and a stale one.

Counterexamples and their tests
-------------------------------

Every error that the checker reported during the work is listed here,
including those that led to a change of the model rather than of the
design.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Meaning for the design
     - Bench run
   * - Messages, first run, deadlock: the sender put pulses of tile 1 on
       both links before it had sent all of tile 0. Tiles in order on every
       link then forbid the rest of tile 0 on either link, and tile 0 can
       never be completed.
     - The design cannot prevent this. It is a rule for the sender, and
       the testbench's traffic generator must keep it.
     - ``link_pause``: while one link is paused the generator runs the
       other links ahead, up to the n+2 limit and never past it.
   * - Scheduler, first run, handoff limit: tile 3 was completed before
       tile 2 (pulses of the two tiles of the window interleave), and its
       half stayed full for several cycles while the reader waited for
       tile 2. The count took these cycles as handoff cost.
     - A half can stay full for as long as the older tile waits for input.
       This is correct, and the handoff cost counts only cycles in which
       the reader waits for that half's own tile.
     - ``workload`` measures the handoff idle cycles that way at 8 by 128
       tiles. ``link_pause`` stalls the last pulse of tile n while tile n+1
       completes and checks that tile n still comes out first.
   * - Messages with two packets a link: after 7.6 million states a packet
       of tile 4 for partition 0 was queued while partition 0's base was
       still 0, which modulo 8 reads as a stale tile.
     - The lead of a queued packet over its partition's base is bounded by
       the link buffering, not by the sender's rule. The four ingest
       FIFOs hold at most 4 x 128 / 6 = 85 packets, about ten tiles of one
       polarization at 8 pulses, so the lead stays near a dozen tiles,
       far inside the 128 of the stale rule.
     - ``link_pause``: one link paused for several tiles while the others
       fill their FIFOs, with no packet of the paused partition counted as
       stale.
   * - Seeded: grant in the cycle of the release.
     - The grant register is what keeps the last read and the first write
       of a bank apart.
     - ``workload``: back-to-back tiles at full input and output rate, where
       every release meets a waiting writer. ``port_stall`` does the same
       with the output held, so the release is late.
   * - Seeded: fill of a cut packet from its second word.
     - The fill must cover the whole pulse.
     - ``malformed``: packets one beat short and one beat long, and
       ``reset_ingest`` in mid-packet, each followed by a check that the
       whole pulse reads as zero with its fill bits set.
   * - Seeded: link switch without the tile window.
     - The window is what keeps tile n+2 out of the half that tile n is
       filling.
     - ``link_pause``, as above.

What the models leave out
-------------------------

The message model runs with one packet queued a link. With two, the run
had not finished after five minutes and 33.9 million states. Once the
stale-lead invariant was added, it stopped there after 7.6 million states,
because eight tile numbers are too few for that depth. Neither model
covers:

* resets of either domain, restart configurations, stale packets and the
  stale counter,
* configuration packets, changes of geometry or mode between tiles, and
  tiles of 8 pulses or 128 range samples,
* status responses on port 0,
* sample values, the BAQ decode, and the ``outK_fill`` bits at the ports
  (the scheduler model checks the fill flag in memory only),
* the clock crossing in the ingest FIFOs, the transposer, the output
  skid buffers and the five-cycle read latency,
* the full size of four links, partitions and ports.

A fill is an ordinary pulse in the message model. The deadlock check finds
a state from which no rule leads anywhere new. A livelock in which some
rules fire forever while a tile never moves is not checked as such. Rumur's
liveness check was tried on the message model and would have taken about
twenty minutes on one thread, so it is not run. Because every buffer is
finite and every port needs every partition once a tile, we expect any
partial wedge to spread to a whole deadlock, but that is an argument, not
a check.

Running
-------

rumur is installed from Debian's packages:

.. code-block:: sh

   apt-get update && apt-get install -y rumur

The installed version is 2025.02.02. Then:

.. code-block:: sh

   model/murphi/run.sh          # both models, must pass
   model/murphi/run.sh seeded   # each seeded fault must be caught

The checkers, their C source and their logs go to ``build/murphi``. The
thread count is fixed at generation time (``rumur --threads 4``), since the
generated checker takes no options.

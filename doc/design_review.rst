Oilbird-CTM design review
=========================

The block plan was reviewed before any design work, against the requirements,
in a review kept apart from its writing. The review worked concrete cases
through the plan step by step, recomputed its budgets, and reported only faults
that it could show with a failing case. The first round gave thirteen findings (DR-1
to DR-13). A second round on the revised plan gave six more (R2-1 to R2-6),
whose fixes are in the interface specification. The plan was changed for
every finding, and no requirement was eased.

Where a later fix replaced an earlier one, the row says so. Names such as
workload or malformed are runs of the top-level testbench, and the rest are
checks of the layout flow and the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A bypass pulse of R = 256 is 34 beats, 27.2 ns on its link, but 8
       lanes write it in 32 core cycles (22.7 ns). Four links carry 454 bits
       per core cycle against the 544 that the partitions take, so no
       routing of links helps.
     - high
     - Bypass is specified as link-bound (83% at R = 256, 79% at R = 128).
       The sustained rate is measured in the BAQ modes, and no beat may be
       lost in bypass.
     - bypass, workload
   * - DR-2
     - A configuration packet waits on link 0 behind a stalled partition
       while pulse 0 of the next tile reaches partition 1 on link 1.
       Partition 1 starts the tile with the old geometry and never completes
       it.
     - high
     - Data headers carry the tile number and a configuration names its
       first tile. The common active and pending sets of the first fix were
       later replaced by per-link registers (R2-4).
     - config_change
   * - DR-3
     - A core reset falls after beat 7 of an 18-beat packet. The ingest side
       accepts beats 8 to 10 and loses them, and the sender resumes with
       beat 11, which the new parser reads as a header. An ingest reset alone
       left the link switch holding a partition, so one pulse got 25 beats.
     - high
     - A packet cut by a reset is dropped whole (after a core reset the
       ingest side discards the rest through ``_last``), the sender starts a
       new packet after an ingest reset, and the parser drops a data packet
       of the wrong length. The reset holds and the FIFO crossing were
       revised by R2-2 and R2-3.
     - reset_core, reset_ingest, reset_min
   * - DR-4
     - Link 0's core side is gated at pointers 77/77 when a core reset
       comes. The ingest side restarts at 0 while the gated read pointer
       stays at 77, so the gate opens on 179 stale words. A partition gated
       with a partial tile ignores its reset.
     - high
     - Every gate enable includes its domain's reset. The reset registers,
       pointer synchronizers and enable logic stay on the ungated clock, and
       the minimum reset length counts the gate latch.
     - gated_reset, reset_min
   * - DR-5
     - Link 3 pauses for 1 us and partition 3 falls a tile behind. Port 0
       then receives block 0 of tile n+1 from partition 0 ahead of tile n
       from partition 3, with no tile in the tag, and the slice deadlocks or
       pairs blocks of two tiles. The plan also said that a stalled port
       holds only its own partition, while all four stop within three
       blocks.
     - high
     - Beats carry the tile number. Each port arbiter grants only blocks of
       the tile it serves and moves on after all four polarizations. The
       stall behaviour is specified as it is.
     - link_pause, port_stall, protocol models (make model)
   * - DR-6
     - ASAP7's M1 rails, M2 followpins and M6 straps all run horizontally,
       and M5 covered only the macros. In the logic area most rails met no
       strap, so check_power_grid fails and IR cannot be measured.
     - high
     - M5 straps over the whole core, connected to M2 and M6.
     - check_power_grid in the flow gate (CI); grid and IR checks of the
       partition's sign-off run (0.35% drop against 1.0%, commit 225f5b5)
   * - DR-7
     - An SDFHx1 driving a 5 fF macro input gives 94 to 98 ps of slew at SS,
       over the flight limit of 90 ps. With placement frozen, 640 nets at
       the top (2.1% of instances) and up to 1,184 in a partition would need
       a buffer in the ECO.
     - high
     - Every macro input is driven by a BUFx2 or stronger cell. The base
       flow repairs data slew to about 85 ps at SS and hold with margin,
       while the base constraints keep 120 ps.
     - slew histogram at placement and after routing at SS: 6 nets over
       85 ps and 4 over 90 ps in the partition, 52 and 15 at the top, where
       the count takes in some clock-tree nets (runs of commit 225f5b5)
   * - DR-8
     - Read A reaches the 512-bit rotator register at the end of cycle 1 and
       read B overwrites it at the end of cycle 2, but the beat of A's odd
       bins leaves in cycle 4.
     - medium
     - The transposer keeps A's odd half (256 bits) for two cycles. The
       five-cycle bound runs from a read request to the first beat of that
       read.
     - modes, workload
   * - DR-9
     - Rows under 14 um beside a macro get no taps. With 2 um halos an 8 um
       channel leaves 4 um rows, and 1,244 of about 2,100 row segments had
       no tap.
     - medium
     - Channels of 14 um (the pairs take about 196 of the 207 um). Gaps too
       narrow for taps are blocked, and every row segment must have a tap.
     - partition floorplan check (CI) and the placement check of the
       partition's sign-off run (commit 225f5b5)
   * - DR-10
     - Both macros of a pair have their signal pins on the west edge at M4,
       so two R0 macros cannot face one channel.
     - medium
     - The west macro of each pair is placed MY and the east one R0.
     - partition floorplan check (CI) and the placement check of the
       partition's sign-off run (commit 225f5b5)
   * - DR-11
     - Every read touches all eight banks, so each bank's last read of a 16
       by 256 tile falls in cycle 508 or 509 of 512, while the next writer
       needs all eight banks in its first two cycles. Per-bank release frees
       nothing early.
     - low
     - None to the mechanism, because the requirements ask for per-bank
       release. The specification states that it saves the handoff cycles
       rather than a drain, and the handoffs are counted at 8 by 128 tiles.
     - workload, protocol models (make model)
   * - DR-12
     - The specification's ceiling of 124,000 cells lets a partition grow
       past what sign-off can handle on the build machine (113,000 cells
       fitted, 150,000 ran out of memory).
     - low
     - The ceiling stays at twice the estimate, since synthesis settings
       alone move the count by half. A bound of about 100,000 synthesized
       cells per level is checked at first synthesis, and LANES goes to 4
       if it is exceeded.
     - cell count at synthesis
   * - DR-13
     - The platform's model of ``fakeregfile_128x64`` has one clock although
       its views have ``rclk`` and ``wclk``, and the model of
       ``fakeram_256x64`` merges each write into the old word.
     - low
     - Each SRAM wrapper brings its own behavioural model, used in RTL and
       netlist simulation alike.
     - workload, modes (RTL and netlist)
   * - R2-1
     - One dropped or lost data packet stopped the whole block. A tile with
       a missing pulse is never read, and every port waits for it.
     - high
     - Fill. A pulse dropped with a readable header, or cut by an ingest
       reset, counts as received and is read out as zeros with its fill bit
       set. After an ingest reset, the restart configuration closes every
       tile before its first tile.
     - malformed, reset_ingest, gated_reset
   * - R2-2
     - Publishing the FIFO write pointer only at ``_last`` made it jump by
       several Gray codes at once, so the core side could sample a wrong
       value.
     - high
     - A Gray-coded count of completed packets steps by one per packet, and
       the packet lengths sit in a small two-clock array that the core side
       reads only after the count has moved.
     - reset_min (transfers at every phase), workload, and the crossing
       check of sign-off
   * - R2-3
     - Resets asserted asynchronously gated the handshakes combinationally,
       so the two ends of a port could disagree on whether a transfer took
       place.
     - high
     - Each reset is synchronized into each domain and registered, and the
       handshakes and clock-gate enables use the registered signal.
     - reset_core, reset_ingest, reset_min
   * - R2-4
     - Configuration packets had no order against data on other links, and a
       second configuration could deadlock waiting for data queued behind
       it.
     - high
     - Each link has its own configuration register. The sender sends each
       configuration on every link ahead of the named tile, and a
       configuration applies to the packets after it on its own link.
     - config_change
   * - R2-5
     - With plain round-robin the link switch could hand a partition a packet
       of tile n+2 while tile n still lacked its last pulse. The packet takes
       the partition's input, and the missing pulse waits behind it forever.
     - high
     - The tile window. A partition is offered only packets of its base tile
       and the next, and later ones wait at their link.
     - link_pause, protocol models (make model)
   * - R2-6
     - A packet longer than the FIFO never completes in it, so its link
       hangs.
     - medium
     - The ingest side cuts a packet after 34 beats, discards the rest with
       ready high through ``_last`` and counts the packet as dropped.
     - malformed

The review also checked and found sound the bank mapping (a unique bank
and address for every word, with conflict-free writes and reads), the
512-cycle write and read of a full tile, the BAQ input rates, the staggered
block order, the FIFO depth, LANES = 4, scan shift with synchronous resets,
the outlines, the pin and track counts, the read path, the port budgets, the
clock insertion (tight between the levels), the hold-buffer area, the idle
power and the planned cell counts.

The clock insertion against the 650 ps budget is measured on the routed
design by ``make clock-targets``. The partition's own tree takes 285 ps at SS
behind its clock pin, but across both levels the latest register sees
1,006 ps at SS and 763 ps at TT (runs of commit 225f5b5), so the budget is
missed at the top; see the run record of the clock trees.

Review of the first full pass
-----------------------------

Verification reviewed the testbench, the scan checks, the equivalence jobs and
the mutants that survived sign-off against the interface specification. The
runs are recorded in the verification findings under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FP-1
     - A scan flop whose scan enable stays high in functional mode takes
       ``scan_in`` on every edge, and the two-cycle multicycle paths from
       ``scan_in`` then hide a real one-cycle path. Flush and pattern still
       pass: a partition netlist with the first flop of chain 3 tied so
       shifted all 701 flops correctly.
     - medium
     - The scan shift simulation adds a functional hold. Three copies from one
       state run with ``scan_en`` low for 1 and 64 cycles, one of them with
       every ``scan_in`` bit toggling, and every chain and the outputs are
       compared. The paths to ``scan_out`` end at the ports, which nothing
       inside reads, so the specification must say that ``scan_out`` carries
       data only in shift mode.
     - ``make scan-shift-part``, ``make scan-shift-top`` (hold column); the
       broken copy fails
   * - FP-2
     - The top's equivalence job let an x of the RTL take any value, so a
       netlist that differs wherever the RTL gives x would still be proved
       equal.
     - low
     - The setting is removed, since the ingest FIFO no longer reads past its
       queue. The 64-bit top is proved equal without it.
     - ``make top-equiv``, which CI runs on every landing. On the routed
       68-bit top of the current flow (the layout of the fresh ``make
       signoff`` of d3bae0c) it proves EQUIVALENT in 22 s without the
       setting, since each clock gate's copies are joined before the check.
       The partition's job keeps an x of the RTL free, which is the strict
       reading.
   * - FP-3
     - With the first stage of the core domain's synchronizer of
       ``rst_ingest_n`` stuck at 1 (top mutant 15), the hold ends one core
       cycle early, and every run passed.
     - medium
     - The testbench fails a port that leaves the hold on one of the first
       four edges of its clock after both reset pins are high: two
       synchronizer stages, the output register and the hold register.
     - reset_ingest (catches mutant 15), and every release in every run
   * - FP-4
     - With bit 0 of ``u_fifo2``'s decoded count of consumed packets stuck at
       0 (top mutant 12), ``ingest2_ready`` falls one packet early whenever
       the count read back is odd. The specification gives no FIFO depth, so
       no test can tell.
     - low
     - The interface specification now states when ``ingestK_ready`` falls
       (Ingest links: 124 beats or 30 packets waiting, with the lag of the
       ready register and the synchronizers). A unit testbench of the FIFO
       holds the read side, fills with short and long packets after odd and
       even counts of packets read, with both pointers wrapping, and checks
       the edge on which ready falls. The testbench also reaches the packet
       bound from the ports: with every output port held, the core side
       stops behind two pulses of a blocked tile, and one-beat packets fill
       each buffer to 30 waiting, after an odd and after an even count of
       packets read.
     - ``make fifo-depth``; ``make fifo-depth-fault`` catches the mutant in
       a patched copy (ready low with 29 packets waiting); port_stall
   * - FP-5
     - A busy signal stuck high (top mutant 95, partition mutant 21) or the
       test enable inverted at the partition's clock gate (partition mutant
       10) keeps a gate open. Only power changes, except that with busy stuck
       high the partition takes the first beat of a packet one cycle sooner.
     - low
     - The plan bounds closing (Clock gating and idle power: every gate stops
       within 16 core cycles of the block going idle). An own harness at the
       top ports finds every ``ctm_clock_gate`` of both levels by hierarchy
       and checks that bound after four idle stretches. The sign-off
       testbench still cannot see these mutants. The harness runs on the
       RTL only, not on the netlists, and not with ``scan_en`` high.
     - ``make gate-close``; ``make gate-close-fault`` catches all three in
       patched copies (the test-enable patch opens every gate, not only the
       partition's)
   * - FP-6
     - The clock inverted at partition 3's clock gate (top mutant 23) runs the
       partition on the falling edge. Its ports are registered on both sides,
       so in simulation the partition only answers half a cycle sooner.
     - low
     - The gate-closing harness also fails every rise of a gated clock that
       does not fall on a rising edge of ``clk_core``. On a netlist, the
       half-cycle paths at the partition's ports would also show in static
       timing, which was not run on such a netlist.
     - ``make gate-close``; ``make gate-close-fault`` catches it in a patched
       copy (partition 3's gate fed the inverted clock)
   * - FP-7
     - The unpacker reloads a pulse's mode, length and tag on every group
       instead of its first (partition mutant 91), and the write packer sets
       ``advance`` in reset instead of clearing it (partition mutant 6). No
       run noticed either.
     - low
     - None, because both are equivalent. The tile control pads a cut pulse
       to its full length, so every beat that a group reads belongs to the
       current pulse and carries the same fields. ``advance`` is 1 after the
       first edge out of reset either way, and in reset it enables only
       registers that are reset or hold data that no valid flag marks.
     - record of the verification findings
   * - FP-8
     - The scan checks and both benches declared 64 scan bits, and the shift
       harness refused more than 64 chains, so the 68-bit top would not have
       been checked.
     - medium
     - The wrappers take the chain count from the netlist, up to 128 chains.
       The testbench ties the scan ports off at any width, and the reset bench
       takes the width from the RTL.
     - ``make scan-shift-top`` on the 64-bit netlist and on the 68-bit
       netlist of 07:44

Review of the top level's ports
-------------------------------

A second check of the block at its top-level ports, against the interface
specification and the plan, found seven faults in the RTL. Three of them hung
the block or corrupted a tile with traffic that the specification allows
(PR-4, PR-5 and PR-7). Each was mended at its cause, and each has a phase in a
testbench run that failed before the mend. Two more faults were found in the
mended RTL (PR-8 and PR-9): the mend of PR-5 did not hold from a random start
state, and the mend of PR-6 met the bypass rate only for polarizations that
stay on their own strip.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - With a beat waiting on every output port, a reset pin pulled low
       300 ps after a ``clk_core`` edge E0 left ``out*_valid`` high after E1,
       so a receiver that raised ready after E0 took a beat at E2. The valid
       flop took the current cycle's hold from the hold register.
     - medium
     - The output stages take the value that the hold register takes on the
       same edge (the two synchronizer outputs ANDed). The testbench allows
       one edge for a reset's assertion, not two.
     - reset_core (its last phase, both pins, every port held)
   * - PR-2
     - A packet of an unknown type, cut after 34 beats, whose 34th beat
       brought the buffer to its bound, held ``ingestK_ready`` low for as
       long as the buffer stayed full (3,000 core cycles in the case), and
       for one edge when the bound came two beats earlier.
     - medium
     - The cut is made while the 34th beat is still in the port register,
       and ready rises from the edge after a 34th beat without ``_last`` is
       taken, so it is high from beat 35 through ``_last``.
     - port_stall (four rounds, each proved at its bound by a probe)
   * - PR-3
     - A data packet whose pulse is not below P was sent on as a fill, so the
       partition counted it stale when its tile lay before the base.
     - low
     - Check 3 is a plain drop, before check 4: no fill transfer.
     - malformed (lengths 1 to 40 beats)
   * - PR-4
     - After an ingest reset, a restart configuration closed nothing until a
       data packet of its first tile arrived, so a sender that waited for the
       older tiles waited for ever, and the held tile kept its partition's
       clock gate open.
     - high
     - A parser that takes a restart configuration announces it to every
       partition; the arbiter puts the announcement in between two packets,
       and the tile control closes its tiles from that record.
     - gated_reset (restart, then nothing)
   * - PR-5
     - With both resets in mid-packet, the ingest reset cleared the framing
       that the core reset had armed, so the rest of the cut packet was read
       as a new packet (a drop counted, or a false header that took the
       wrong geometry for tile 0 and hung every port).
     - high
     - Replaced by PR-8, under which the rest of a packet cut by both
       resets is not sent.
     - reset_min (both resets in five orders)
   * - PR-6
     - Bypass at R = 128 ran at 72.7% of the full rate against the plan's
       79%: each packet cost five core cycles beyond its payload.
     - medium
     - The FIFO reads the next packet's length while the last beat issues,
       the parser takes the first payload beat during its decode cycle, and
       an arbiter keeps an own-strip link selected between its packets. The
       core side then takes a packet of B beats in B + 1 cycles, and the link
       is the bound (79.4% over the 28 tiles of the bypass run). The
       parsers' payload registers took the top past 18 scan chains of 1,000
       flops, so the top has 19 core chains. A link mapped to the other
       strip's partitions took 21 cycles a packet until PR-9.
     - bypass (28 tiles of 8 by 128, at least 77%)
   * - PR-7
     - After an ingest reset, a restart three tiles ahead hung the block: a
       partition closed one tile at a time while the packet that carried the
       restart waited at its input and held its link, and the third tile
       needed the oldest one read out by every partition.
     - high
     - The closure comes from the announcement of PR-4, not from a data
       packet, and a packet for a tile beyond a partition's two-tile window
       waits at its link.
     - reset_ingest (restart three tiles ahead, idle and with every port
       held)
   * - PR-8
     - Both pins pulled low together for 12.8 ns from a random start state
       and released at the same instant: on about half of the start states
       a link discarded its configuration as the rest of a packet, so its
       two-bit packets were dropped for their length and tile 0 never
       completed. The framing was cleared only when an ingest reset ended
       with the core reset released for 8 cycles, and the block cannot tell
       a power-up from both resets in mid-traffic.
     - high
     - Every reset in which ``rst_ingest_n`` takes part clears the framing
       for as long as it lasts, so the links end as after an ingest reset
       alone and the sender does not send the rest of a cut packet. Power-up
       needs no order of the pins.
     - every run (power-up releases both pins together); reset_min (both
       resets in mid-packet, released together and in four other orders)
   * - PR-9
     - Bypass at R = 128 with map 0x4E, every packet crossing between the
       strips, ran at 76.2% of the full rate: a far packet's first word
       waited a cycle in the link's slice, and the far arbiter spent a cycle
       on the pick, so a packet cost B + 3 core cycles against the link's
       20.3.
     - medium
     - The slice sends a far packet's first word on the request worked out
       as the word comes in, so a far packet takes B + 2 cycles, within the
       link's 20.3.
     - bypass (identity map) and config_change (map 0x4E), 28 tiles of 8 by
       128 each, at least 77%

Testbench after the restart closure
===================================

With the restart closure merged, one testbench run failed and the top's
mutant check fell under its bar. ``reset_ingest`` stopped on a status
response in its last phase, where four packets of tile 9 for partition 1 are
on their way when the ingest reset comes, with every port held:

.. code-block:: text

   reset_ingest: port 0: status response 1 of link 1 is 0c390000000200000030003000300030...,
   expected 0c3900000000000000300030002c0030... under mask ffffffffffffffff0000000000000000ffff...

The restart closure's own record gave the mutant check at 25 of 30 (83.3%,
85% needed), with three survivors in the new logic.

Cause
-----

A probe at partition 1's input showed the order of arrival after the reset:
the fill that ends link 0's cut packet, the first announcement, which closes
tile 9, and then the fills of the packets cut on links 2 and 3, each dropped
as stale because tile 9 was closed by then. The fourth pulse was lost in link
0's buffer. So partition 1 counted 2 stale packets and filled all eight
pulses of tile 9, where the model had taken the four pulses as written. The
interface specification (Fill, and Where requests meet) leaves this order
free, so after an ingest reset the fill and stale counts of a partition with
packets on their way are free, and those of a partition with nothing on its
way are fixed. The old mask left every fill count out and compared every
stale count.

The three survivors had no run that needed them: every run sends its restart
configuration on every link, no run held a packet beyond its partition's
window while that partition still needed another link, and no run closed a
started even tile with known data.

Fix
---

The model keeps a stale flag beside the fill flag of each partition. An
ingest reset with packets in flight clears both for the partitions concerned
until the next core reset, and ``restart_ahead_phase`` clears them for
partition 1 alone. The failing response now compares the fill counts of
partitions 0, 2 and 3 (48 each) and leaves out partition 1's fill and stale
counts. The first phase of ``reset_ingest`` had packets on their way to every
partition, so its two later responses no longer compare stale counts.

New later phases, each generated from the reference model:

.. list-table::
   :header-rows: 1

   * - Run
     - Phase
     - Catches
   * - ``reset_ingest``
     - Each link in turn sends its restart configuration alone, and the others
       send theirs only after the closed tiles are read out.
     - a parser's announcement stuck at 0
   * - ``link_pause``
     - In four rounds a partition's own link starts a tile late, and another
       link carries two pulses two tiles past that partition's base.
     - a link slice's window stuck open for a held word
   * - ``gated_reset``
     - Tile 2 (half 0) partly written, ingest reset, restart naming tile 4.
     - a tile control's open flag of half 0 stuck at 0 when closing
   * - ``port_stall``
     - Every port held, the core side stopped behind two bypass pulses, and
       one-beat packets up to 30 waiting, after an odd and an even count of
       packets read. The 32nd must wait.
     - bit 0 of a FIFO's decoded count of consumed packets stuck at 0

Each fault was put by hand into a copy of the RTL, in one instance at a time,
for each of the four instances in turn, and the run of its phase failed every
time. The lines for the instances that sign-off drew:

.. code-block:: text

   parser 2:    reset_ingest: watchdog: no transfer for 8000 core cycles, blocks done 112
                reset_ingest: port 0 still waits for tile 7, blocks of pols 0000 taken
   slice 3:     link_pause: watchdog: no transfer for 8000 core cycles, blocks done 44
                link_pause: port 0 still waits for tile 2, blocks of pols 1101 taken
   partition 0: gated_reset: port 0: tile 2 pol 0 beat 0 sample 0 (pulse 0) is 00000000 filled,
                expected b226e8aa
   FIFO 2:      port_stall: link 2: beat 34 from the mark waits, so the buffer reached its
                bound before beat 34 was taken

With the three restart faults in the drawn instances, the other eleven runs
pass, except that the open flag fault also fails the new phase of
``reset_ingest``, which closes a started even tile in its second round.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Testbench in Verilator
     - 11 of 12 pass
     - 12 of 12 pass
   * - Testbench in the four-state simulator
     - 11 of 12 pass
     - 12 of 12 pass
   * - Top mutants
     - 25 of 30 (83.3%)
     - 29 of 30 (96.7%)
   * - ``reset_ingest``, core cycles and Verilator time
     - 45,780, 1.5 s
     - 55,653, 1.8 s
   * - ``port_stall``
     - 11,773, 0.4 s
     - 16,957, 0.6 s
   * - ``link_pause``
     - 2,267, 0.1 s
     - 8,954, 0.4 s
   * - ``gated_reset``
     - 10,073, 0.3 s
     - 12,917, 0.5 s

The top's control mutants read 18 of 20 (90%, 70% needed) and the
partition's mutants 27 of 30 and 18 of 20. Coverage of lines and branches is
99.3% and 98.1% at the top and 98.9% and 97.0% in the partition. These
figures come from the sign-off command's lock, design, bench, mutants and
coverage checks of both levels with eight jobs, all passing. The top's
mutants took 513 s and the partition's 194 s. The before figure of the top's
mutants is the restart closure's run.

Survivors
---------

None of the remaining survivors could be caught at the ports.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason
   * - Top 25, partition 3's clock gate fed the inverted clock
     - Design review FP-6. The partition's ports are registered on both
       sides, so only timing changes. ``make gate-close-fault`` catches it.
   * - Top 95 (control), partition 0's bank scheduler busy stuck at 1;
       partition 10, the gate's test enable inverted; partition 20, the tile
       control's busy stuck at 1
     - Design review FP-5. A clock gate stays open, so only power changes.
       ``make gate-close-fault`` catches each.
   * - Top 109 (control), partition 2's arbiter valid stuck at 1 while it
       holds a grant
     - It needs the granted link to go without a word in the middle of a
       packet. A probe counted no such cycle at any arbiter in the twelve
       runs, nor in 120 of the random restart runs written for the restart
       closure (any map, geometry and mode, ports ready 50 to 100%, resets in
       mid-traffic), and the fault passed all 600 of them. A cut packet leaves
       no gap either, because the parser sees the cut in the same cycle as
       the FIFO's read side and sends the fill next.
   * - Partition 6 and 93 (control), the write packer's reset value and the
       unpacker's reload on every group
     - Design review FP-7, equivalent.
   * - Partition 109 (control), ``close_want`` stuck at 1 in the tile
       control's closing step
     - The extra step falls in the cycle after the wish to close drops, where
       the base tile is already closed with nothing missing, so it adds
       nothing. It would close a tile only if an announcement naming the new
       base reached the tile control in the one cycle after a hand-over
       during a closure. Such an announcement belongs to a second restart,
       after another ingest reset, and we found no traffic that places it in
       that cycle. The fault passed the twelve runs and all 800 random
       restart runs.

Not run: the netlist simulations, equivalence and every check after
synthesis, and the own unit checks (``make ci-unit``). The random restart runs
were not run on the RTL itself beyond the 120 above.

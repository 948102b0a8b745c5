The finish stage's last block and the flight ECO on it
======================================================

On the top of b20dc47 (the port repairs' layout) three items stayed open
after sign-off and the project's own checks: flat timing missed setup by
4.3 ps at SS on nine ``out3_data`` outputs and hold by 4.2 ps at FF on
fourteen ``out2_ready`` paths; sign-off's clocks check read
``u_reset.ingest_write_rst_n`` CLK at 66.4 ps of slew at TT (limit 60); and
its electrical check found ``scan_in[35]`` and ``scan_in[47]`` running to
their partitions' pins with no port buffer. Each was mended by a scripted
block at the end of the finish stage (``flow/top/finish.tcl``, procedures in
``flow/top/eco_steps.tcl``), so that every step before it repeats exactly
from the routed database. All runs used 4 threads a stage in the working
tree's build.

Causes read
-----------

Port budgets. The constraints measure every core port from the register
that the mean-arrival procedure picks when they are read, and each session
picks its own. On the layout of b20dc47, ``out3_data[152]`` read -3.3 ps in
a session of the layout tool with both corners loaded after the routed
database, -5.9 ps in the finish stage's own session, -4.3 ps in flat timing
and +1.4 ps in sign-off's slack check; ``out2_ready`` to
``u_out2.main_word[65]`` read -7.7 ps, -4.2 ps and +8.0 ps at FF. The output
paths held four hold buffers each (``hold49956``, ``hold51870``,
``hold53589``, ``hold51871`` on ``out3_data[152]``) with 108 ps of hold
slack at FF; the ``out2_ready`` paths had 145 ps of setup slack.

Clock pin. ``u_reset.ingest_write_rst_n`` stood 80 um from its leaf buffer
(``clkbuf_leaf_14_clk_logic_ingest_south_net`` at (200.7, 26.3) um, the
register at (216.7, 106.8) um); its pin read 75.4 ps at SS against 46.6 ps
at the buffer's output, and the other four sinks of that net about 50 ps.

Scan inputs. The partitions' scan inputs are joined to the top's ports
after the port buffers are made; the timing repair later buffered all but
two of them.

The block
---------

- The outputs' setup budgets and the ``out*_ready`` hold budgets are
  tightened by 10 ps (``TOP_OUTPUT_SETUP_MARGIN``, ``TOP_READY_HOLD_MARGIN``);
  hold buffers on late paths whose hold slack stays over 30 ps are removed,
  setup and hold are repaired once more.
- Clock wires that leave a register's, gate's or block's clock pin over
  68 ps at SS get a buffer halfway (``TOP_CLOCK_PIN_SLEW``; 0.88 times 68 is
  59.8 ps, the TT to SS ratio of the pin above).
- Input ports whose net reaches logic, a regfile or a partition without a
  buffer get a BUFx2 beside the port.
- The changed cells are legalized with the rest locked and their nets routed
  anew.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Finish stage with the block, clock bound 65 ps at SS
     - stopped by hand after the split step: it took in five leaf nets of 41
       to 64 registers (``clknet_leaf_18_clk_logic_south_net`` and four
       more) whose pins sign-off passes at TT; the bound was raised to 68 ps
   * - Finish stage with the block, 68 ps (4de69f7)
     - one clock wire split (``clk_sink_split58195`` on
       ``u_reset.ingest_write_rst_n``), port buffers on ``scan_in[35]`` and
       ``scan_in[47]``, 56 surplus hold buffers removed, after which the
       tightened setup had no violation; hold repair of 61 endpoints
       (``out*_ready`` paths) inserted 651 hold buffers and resized 70
       cells; 1,207 nets routed anew, 0 router violations. In the stage's
       view: tightened setup -15.9 ps before and +0.1 ps after
   * - make flat-timing on it
     - PASS: setup +1.0 ps at SS (a hop from ``g_hop[2]`` into partition 1's
       middle slice), hold +10.4 ps at FF (inside the partitions; the top's
       own +10.9 ps)
   * - sign-off, slack, clocks and electrical only
     - all three PASS: setup +1.4 ps at SS, hold +10.85 ps at FF; clocks 16
       of 16 items; electrical 13 of 13, port buffers included
   * - make top-gate
     - one finding, setup -8.2 ps at SS on five hops into the south strip's
       middle slices (``u_link_switch.g_part[3].u_middle.entry_data[1][132]``
       worst); the gate's in-session extraction reads that path 21.6 ps
       slower than the extraction of the routed DEF that the finish stage and
       flat timing read (+13.4 ps there). Listed in ``signoff/pending``; the
       four hold rows of the port paths no longer fail and were removed
   * - make top-equiv
     - EQUIVALENT in 12 s
   * - Hold buffers and SLVT share (make top-hold-area top-slvt)
     - hold buffers 5.18% of cell area (limit under 7%), SLVT 9.67% (limit
       32%)
   * - Flight ECO on it, first (eco_flight.tcl of 4de69f7)
     - ECO's own view -0.1 ps after three sizing rounds; flat timing of the
       flight revision FAIL, setup -0.1 ps at SS on the same hop as above,
       whose path carries three hold buffers; ``out1_ready`` to
       ``u_out1.main_word[258]`` +1.4 ps, against 37.5 ps of setup on the
       ``out*_ready`` paths in the base, taken by the flight's hold repair
   * - Flight ECO, hold repair keeping 10 ps of setup and surplus hold
       buffers removed in each sizing round (c122e47)
     - 3 hold buffers removed in the first round; ECO's view +1.8 ps; 1.40%
       of cells added, 0.57% resized, 0.03% moved; flat timing PASS, setup
       +1.8 ps at SS, hold +7.9 ps at FF with 10 ps
   * - Whole sign-off of the top, ``signoff run signoff/oilbird_ctm.toml -j 8
       --record`` on the build of 4de69f7
     - SIGNOFF PASS, 29 checks: setup +1.4 ps at SS (the same hop), hold
       +10.85 ps at FF, output setup +73.6 ps, clock pins 56.8 ps at TT
       (limit 60), core port registers within 25.1 ps of the mean at SS and
       31.3 ps at FF (limit 35.45), no port without a buffer, IR VDD 1.92%
       and VSS 1.64%, power 538.0 mW, mutants 96.7% and 90%, coverage 99.3%
       and 98.1%, DRC, LVS and levels pass (excerpt signoff_oilbird_ctm.txt)
   * - make own-checks on the same build
     - all pass: scan shift 12 and 69 chains, reset, FIFO depth, gate closing
       (16 gates within 16 cycles), flat timing as above, clock targets
       (insertion up to 643.0 ps, limit 650; clock slew 89.8 ps at
       clk_part_u_part2/A, limit 90; skew across levels 95.6 ps, limit 120),
       utilization 62.8% at the start, hold buffers 2.24% and 5.18%, SLVT
       15.24% and 9.67%, idle power 0.6% and 13.0% (32.80 of 252.69 mW)
   * - make own-checks-flight on the flight build of c122e47
     - all pass: scan shift 12 and 69 chains, flat timing setup +1.8 ps at
       SS and hold +7.9 ps at FF, clock targets (insertion up to 643.2 ps,
       clock slew 89.5 ps), hold buffers 2.94% and 5.65%, SLVT 15.05% and
       9.73%, idle power 12.9% at the top
   * - ``.ci/run`` of 247a748 in a fresh clone beside the working tree, empty
       HOME and empty build
     - exit 0 in 2,627 s (43.8 min); the top's flow gate lists its one
       finding at its row; the routed DEF and GDS of the top and the routed
       DEF of the partition are byte-identical with the working tree's build
       on which the whole sign-offs ran (SHA-256 compared)

Both resets, the bypass rate across the strips, and the top laid out again
==========================================================================

Two faults were found in the RTL after its port repairs (design review,
PR-8 and PR-9): a power-up that releases both reset pins together could lose
the first packet on a link, and bypass at R = 128 ran at 76.2% when every
packet crosses between the strips. Both are mended in top-level modules only
(``ctm_reset_ctrl``, ``ctm_ingest_fifo``, ``ctm_link_slice``), so the
partition's layout and its flight ECO are unchanged and the top and its
flight ECO were laid out again. All layout runs used 4 threads a stage.

RTL and testbench
-----------------

The mends are in d4af5b8 and cea84fc, the tests in b60b9a9 (their commit
messages give the runs):

- PR-8: the ingest FIFOs' framing reset follows the ingest reset's
  synchronizer for as long as ``rst_ingest_n`` is low, so every reset in
  which that pin takes part ends for the links as an ingest reset alone.
- PR-9: the link's slice sends a far packet's first word on the request
  worked out as the word comes in, so a packet for the other strip takes
  B + 2 core cycles (20 for a bypass pulse of R = 128, against the link's
  20.3). A second change, holding a hop's grant between packets, put the
  hop's head request into the far ready; the top's placement then read
  -4.2 ps at SS and global routing failed with 1,239 nets for 1,158 tracks
  across the middle channel between the south partitions, so it was taken
  out (cea84fc). Without it the rate is the same (79.38% with maps 0x4E and
  0xE4, 79.34% with 0xD8 in a scratch run).
- Tests: every run of the top's testbench, the four-state reset check and
  the clock-gate bench power up with both pins released at the same
  instant. On the RTL before the mends (87b83d8) reset_min failed on
  Verilator seeds 1 to 10, the power-up alone stalled 18 of 40 seeds, and
  config_change (last phase: 28 bypass tiles of 8 by 128 with map 0x4E,
  at least 77%) read 76.84%. On the mended RTL all twelve runs pass on seeds
  1 to 10 (reset_min on 1 to 40), config_change at 79.38% and bypass at
  79.38%.

Top finish, first passes
------------------------

On the first layout of the mended RTL, sign-off's slack check failed setup
by 30.8 ps at SS on 378 paths from ``out3_ready``: the finish stage, which
holds both corners, counted the port budgets from another register than
sign-off's session of the slow corner (570.5 against 602.6 ps of late
arrival). The finish stage's last block now takes the register nearest the
mean at SS for setup and at FF for hold (076cf6f). The flow gate of both
top revisions now times the SPEF that the finish stage and the flight ECO
extract; the layout tool's in-session extraction had read the hops into the
middle slices 21.5 ps slower than sign-off. Sign-off's clocks check then read
three port registers over the 35.45 ps port skew bound (a hop's scan chain
end at 610.1 ps against a mean of 565.1 ps); port registers later than the
port registers' mean by more than 30 ps now take their clock ahead of their
leaf buffer (8d80466). The last block's buffering of bare input ports found
no port on these layouts and moved to ``flow/top/retired/``; it ran at
967396d.

make signoff of 8d80466
-----------------------

``make signoff`` (``SIGNOFF_JOBS`` 8, ``SIGNOFF_LANES`` 4) in a fresh clone
of 8d80466 beside the working tree, empty HOME and empty build folder,
2026-12-28 22:29 to 2026-12-29 00:47 UTC: exit status 2.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - signoff-part, signoff-part-flight
     - SIGNOFF PASS, 28 and 29 checks (setup +2.1 ps, hold +10.3 ps;
       flight +2.1 ps, +7.9 ps with 10 ps)
   * - signoff-top
     - SIGNOFF PASS, 29 checks (setup +0.9 ps at SS, hold +10.2 ps at FF,
       power 538.8 mW)
   * - signoff-top-flight
     - SIGNOFF FAIL on goals alone: 5.54% of cells added or resized
       (limit 4%)
   * - own-checks, own-checks-flight
     - FAIL on clock targets alone: ``clk_core`` insertion 652.2 ps at SS
       (flight 654.8 ps), limit 650, at
       ``u_link_switch.g_part[0].u_middle.entry_data[0][42]``
   * - handoff
     - PASS

Causes read
-----------

Flight ECO. It added 5,668 cells, 3,618 of them hold buffers in chains to
1,211 output ports (four each on 518 ``out*_data`` ports). It read
``out3_data[107]`` 7.2 ps short of hold at FF against the register that the
constraints' mean-arrival procedure picked in its session
(``u_status.stale_near[4]``). The base's finish stage had repaired the
outputs' hold 5 ps beyond the budget, but from its own session's pick, while
sign-off's hold check read that port +38.0 ps on the base and every output
+61.7 ps or more after the ECO. A scratch session of the layout tool on the
base, with the flight constraints, read it -5.3 ps from the register nearest
the mean at FF (``u_link_switch.g_hop[3]``), against -7.2 ps from the
procedure's pick. Both the base's last block and the flight ECO
now repair the outputs' hold from the register nearest the mean at FF, the
base 5 ps beyond the budget.

Insertion delay. A scratch session of the layout tool on 8d80466's top read
137 registers over 650 ps at SS (late arrival): 71 middle-slice registers of
partition 0 (up to 652.2 ps, 35 to 80 ps of setup slack) and 66 hop registers
(up to 651.7 ps, 170 to 220 ps of setup slack). The clock tree's balance had
brought the channels' registers, the hops among them, from 500.5 ps (3.5 ps
from the partitions' mean) to 533.8 ps with one more delay stage, since its
second round rounded an 18.7 ps lag against the mean of the top's regions
to the nearest stage. The second round now adds a stage only for a whole
stage of lag. On the tree that followed, the hops stayed under 640 ps, but
the middle slices of partition 0, on a deeper branch of the north tree, read
up to 664.6 ps and 70 other north registers behind link and crossbar clock
gates up to 651.4 ps. The middle slices hang one delay buffer below a leaf
for their setup from the hops (useful skew), and their worst groups held 5
to 13 ps of setup slack on paths whose launching hop register took 109.5 ps
from clock to output.

Steps tried on that tree, in the finish stage (the clock tree and routing
before it unchanged; insertion and setup as the finish stage's last report
reads them at SS):

.. list-table::
   :header-rows: 1

   * - Finish stage
     - Latest register (ps)
     - Setup (ps)
   * - tree balance change alone
     - 664.6 (middle slice, partition 0)
     - +0.9
   * - every register over 640 ps moved ahead of its leaf buffer, one at a
       time
     - stopped: each move loaded the net above, and one clock gate's
       registers rose from 649 to 682 ps as the moves went on
     - -
   * - delay buffers taken out where the slack allowed it
     - stopped: none qualified before the setup rounds; in the last block
       three went and two neighbouring groups rose from 663 to 676 and
       679 ps
     - -
   * - clock gates over 640 ps in SLVT; delay buffers swapped in the last
       block where the slack allowed it
     - 666.0 (the worst groups kept their buffers, 5 to 13 ps of slack)
     - -1.2
   * - delay buffers swapped to SLVT (BUFx6f where needed) before the setup
       rounds, whatever their slack
     - 656.0 (124 middle-slice registers over 650, none other over 645)
     - -1.7
   * - and BUFx6f branch buffers over 30 ps of slew above late registers
       made BUFx12f
     - 649.6
     - +2.5
   * - and every BUFx6f branch buffer above late registers made BUFx12f in
       the last block
     - 652.9
     - -1.9
   * - as two rows up, and the north region's last delay stage in SLVT
     - (below)
     - (below)

The setup rounds that follow the early swaps brought the middle slices'
worst groups back to 25 to 45 ps of setup slack, so the early swaps stand.
Upsizing branch buffers whatever their slew made the tree later, and was
dropped. The flight ECO on the layout with the outputs' hold repaired from
the FF reference changed 1.94% of the cells (1.56% added, 0.38% resized,
0.01% moved), against 5.54% before.
make signoff of 5c41b97
-----------------------

``make signoff`` in a fresh clone of 5c41b97 (empty HOME and build folder),
2026-12-29 05:37 to 07:28 UTC: exit status 2.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - signoff-part, signoff-part-flight
     - SIGNOFF PASS, 28 and 29 checks
   * - signoff-top
     - killed (exit status 137) while a partial sign-off of the same top ran
       beside it; not judged in this run
   * - signoff-top-flight
     - SIGNOFF FAIL on clocks alone: one clock pin,
       ``u_fifo2.u_consumed_sync.stage1[5]`` CLK, at 60.7 ps of slew at TT
       (limit 60), 1 of 19,982 pins
   * - own-checks, own-checks-flight
     - PASS, clock targets included (the finish stage's last report reads the
       latest register at 640.8 ps at SS)
   * - handoff
     - PASS

The partial sign-off of the base top beside it (``--only clocks,electrical``)
read the same pin at 60.7 ps at TT and passed electrical (the two scan
inputs are buffered). The finish stage's clock pin split reads that pin
under its 66 ps bound at SS, so the bound's TT to SS ratio does not hold for
it; not yet mended. The flow gate of this build's top passes with its two
listed rows (output ports' hold -11.5 ps at FF, read before the parasitics).
The routed picture in runs/ is still that of 4de69f7.

Clock pins read at TT (1274833)
-------------------------------

Sign-off reads clock-pin slew at TT alone (limit 60 ps). The finish stage's
last block had split clock wires whose pins read over a bound at SS, on the
assumption of a fixed ratio between the corners. The stage now reads every
clock pin of a register, clock gate or partition at TT in an OpenROAD
session of that corner alone (``flow/top/clock_pin_slew.tcl``), on the
stage's own extraction, splits each leaf net with a pin over 57 ps, reads
again after the block's other changes, and writes the final reading of both
top revisions to ``reports/final_clock_pin_slew_TT.txt``.

Working build of 1274833's tree on a machine set up anew (every stage from
an empty build folder, 4 threads a stage; 2026-12-29):

- before the last block: 20,291 pins, worst 60.7 ps at
  ``u_fifo2.u_consumed_sync.stage1[5]`` (the pin and figure of sign-off's
  clocks check on 5c41b97's layouts). That register is the latest of
  ``clk_ingest`` (485.9 ps at SS in the clock targets of the run below),
  at the end of its leaf net; one leaf net
  (``clknet_leaf_29_clk_logic_ingest_south_net``) was split;
- after the block and in the final layouts of both revisions: worst
  48.1 ps (``u_out1.skid_word[218]``); sign-off's clocks check of the run
  below read 48.08 ps;
- finish stage's last report: setup +0.4 ps at SS, hold +10.3 ps at FF;
  the top's flow gate: 2 findings, both listed (output ports' hold
  -11.5 ps at FF, as before);
- the reading alone, on the flight top's final DEF and SPEF, took 50 s to
  1 min 36 s; with a clock definition of ``clk_core`` alone it read the same
  20,291 pins and the same worst pin, since slews do not depend on the clocks'
  definitions.

The working build's final DEF of the base top is byte-identical with that of
the fresh clone below (SHA-256), and so the picture runs/oilbird_ctm_routed.png
(``make top-picture`` on the working build, reduced to 64 colours) is that
layout's.

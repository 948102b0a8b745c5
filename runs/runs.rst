Runs
====

Each row is one run that decided something; the records beside this file give
the paths and the reasoning. Slack is at SS with 5% derates and 21 ps of setup
uncertainty; clocks are ideal until a clock tree is built. Cell area is that of
the standard cells after the stage, macros left out. Runs before the clock
tree have no hold, overflow or DRC figure (-). Overflow counts the global
route's edges over the capacity left after the layer adjustment.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - RTL of 19:10, 8 scan chains
     - ctm_partition
     - placement
     - +10.9
     - 0
     - -
     - -
     - -
     - (not kept)
     - partition_placement
   * - 12 scan chains, supplies mended (RTL of 20:30)
     - ctm_partition
     - placement
     - +0.3
     - 0
     - -
     - -
     - -
     - 7,304
     - partition_placement
   * - First integration (RTL of 20:00)
     - oilbird_ctm
     - placement
     - -467.9
     - -501.8
     - -
     - -
     - -
     - 10,420
     - top_placement
   * - Register slices (427d2e4)
     - oilbird_ctm
     - placement
     - -347.1
     - -92.2
     - -
     - -
     - -
     - 13,536
     - top_placement
   * - Register slices, global route of that placement
     - oilbird_ctm
     - global route
     - -377.7
     - -224.6
     - -
     - 33,809 edges
     - -
     - 13,536
     - top_placement
   * - Register slices, placed with an M6 and M7 wire estimate
     - oilbird_ctm
     - placement
     - -92.1
     - -1.1
     - -
     - -
     - -
     - 12,850
     - top_placement
   * - M6 and M7 wire estimate, global route
     - oilbird_ctm
     - global route
     - -273.7
     - -87.6
     - -
     - 30,091 edges
     - -
     - 12,850
     - top_placement
   * - M6 and M7 estimate, output pins spread over 280 um, global route
     - oilbird_ctm
     - global route
     - -286.6
     - -56.9
     - -
     - 31,218 edges
     - -
     - -
     - top_placement
   * - 46 um east column, placement
     - oilbird_ctm
     - placement
     - -108.9
     - -6.2
     - -
     - -
     - -
     - 12,908
     - top_placement
   * - 46 um east column, global route
     - oilbird_ctm
     - global route
     - -259.0
     - -83.4
     - -
     - 9,600 edges
     - -
     - 12,908
     - top_placement
   * - CI build of 89e7eda, placement
     - oilbird_ctm
     - placement
     - -79.2
     - -6.0
     - -
     - -
     - -
     - 12,883
     - top_placement
   * - CI build of 89e7eda, global route
     - oilbird_ctm
     - global route
     - -236.2
     - -79.5
     - -
     - 14,254 edges
     - -
     - 12,883
     - top_placement
   * - CI build of 89e7eda, placement
     - ctm_partition
     - placement
     - +0.3
     - 0
     - -
     - -
     - -
     - 7,304
     - partition_placement
   * - Routed, macros on their own tree (56a9e4d)
     - ctm_partition
     - GDS
     - +2.9
     - 0
     - +9.9 FF
     - 21 edges
     - 13
     - 7,495
     - clock_tree_and_routing
   * - Macro rows apart, port buffers, scan_en tree (262afe9)
     - ctm_partition
     - GDS, SIGNOFF PASS
     - +1.1
     - 0
     - +11.3 FF
     - 27 edges
     - 0
     - 7,522
     - clock_tree_and_routing
   * - Trunk and region trees, layer adjustment 0.25
     - oilbird_ctm
     - global route (stopped on overflow)
     - -
     - -
     - -
     - 1,447 edges
     - -
     - -
     - clock_tree_and_routing
   * - Channels kept free of logic
     - oilbird_ctm
     - global route
     - -471.1
     - -903.9
     - -
     - 2,787 edges
     - -
     - -
     - clock_tree_and_routing
   * - Layer adjustment 0.15, first regfile alignment
     - oilbird_ctm
     - detailed route
     - -303.2
     - -140.9
     - met
     - 9 edges
     - 817
     - -
     - clock_tree_and_routing
   * - Regfile pairs on the 0.432 um pitch (165bd17)
     - oilbird_ctm
     - GDS
     - -273.6
     - -218.6
     - met
     - 68 edges
     - 0
     - -
     - clock_tree_and_routing
   * - Clock trees rebuilt: gate copies at the leaves, SLVT trunk, ingest trunk (frozen RTL)
     - oilbird_ctm
     - GDS, sign-off slack
     - -108.9
     - -27.5
     - -5.6 FF
     - 134 edges
     - 0
     - -
     - top_closure
   * - Pipelined RTL (7b0c1ec), rebuilt trees, denser bump mesh (2493c8a)
     - oilbird_ctm
     - GDS, sign-off slack
     - -22.5
     - -0.59
     - met
     - 9 edges
     - 0
     - 15,682
     - top_closure
   * - Placement guide for the hops' far entries
     - oilbird_ctm
     - global route (stopped on overflow)
     - -131.4 at placement
     - -3.6
     - -
     - failed
     - -
     - -
     - top_closure
   * - Paired M7 over the partitions, ingest inputs tightened (eb69b71)
     - oilbird_ctm
     - GDS, sign-off slack, electrical, IR
     - -21.9
     - -0.32
     - -1.7 FF
     - 2 edges
     - 0
     - 15,825
     - top_closure
   * - Flight ECO on the routed base, 10 ps hold uncertainty and 90 ps data slew
     - ctm_partition
     - GDS, flight sign-off checks pass (partial run)
     - +1.1
     - 0
     - +6.3 FF
     - 3 edges
     - 0
     - 7,521
     - eco_flight_partition
   * - Top, hold copies, RVT delay on partitions 0/1 slices, enable drivers kept (run 1)
     - oilbird_ctm
     - GDS, sign-off slack and electrical
     - -21.7
     - -0.58
     - +9.6 FF
     - 143
     - 0
     - -
     - top_setup_rounds
   * - Top, 0.544 um M6 straps (run 2)
     - oilbird_ctm
     - global route stopped on congestion
     - -
     - -
     - -
     - 632 tracks over 115%
     - -
     - -
     - top_setup_rounds
   * - Top, 48-register clusters, setup rounds on OpenROAD's extraction (run 3)
     - oilbird_ctm
     - GDS, sign-off slack and electrical, clock targets
     - -1.5
     - -0.002
     - +11.9 FF
     - -
     - 0
     - -
     - top_setup_rounds
   * - Top, no delay buffers, kept enable buffers, slew repair in rounds (run 4)
     - oilbird_ctm
     - GDS (flow)
     - -53.1
     - -4.6
     - -
     - -
     - 0
     - -
     - top_setup_rounds
   * - Top, LVT delay on all four arbiters' slices (run 5)
     - oilbird_ctm
     - GDS (flow)
     - -54.2
     - -2.9
     - -
     - 295
     - 0
     - -
     - top_setup_rounds
   * - Top of 0f33794: LVT delay on partitions 0/1 slices, three M7 pairs, rounds size up only (run 6)
     - oilbird_ctm
     - GDS, sign-off slack, electrical, power, ir, clocks
     - -15.7
     - -0.21
     - +6.8 FF
     - 6
     - 0
     - -
     - top_setup_rounds
   * - Flight ECO on a copy of the routed top of 07:44, flight partition's views
     - oilbird_ctm
     - GDS, flight sign-off checks (partial run): setup fails as in the base
     - -16.2
     - -0.57
     - +7.6 FF
     - -
     - 0
     - 16,076
     - eco_flight_top
   * - Flight ECO on the routed top of 0f33794, flight partition's views
     - oilbird_ctm
     - GDS, equivalence and frozen places; flight sign-off not run
     - -20.5 (flow)
     - -0.24
     - +9.2 FF
     - -
     - 0
     - -
     - eco_flight_top
   * - Top, trunk root, regfile gate copies, M6 every 5.4 um, parser slices delayed (run 10)
     - oilbird_ctm
     - GDS, sign-off slack and electrical, clock targets
     - -35.2
     - -
     - -
     - 40
     - 0
     - -
     - top_closure_third
   * - Top, grid trials: M6 every 7.2 um; M7 every 5.4 um
     - oilbird_ctm
     - global route
     - -34.1; -12.2
     - -0.72; -0.02
     - -
     - 7; 8
     - -
     - -
     - top_closure_third
   * - Top, M7 every 5.4 um, LVT region trees, surplus hold buffers out (run 11)
     - oilbird_ctm
     - GDS, sign-off (stopped after slack, electrical and equivalence), clock targets
     - -14.3
     - -0.37
     - -2.5 FF
     - 14
     - 0
     - -
     - top_closure_third
   * - Flight ECO on run 11
     - oilbird_ctm
     - GDS (flow): 6.2% added, 0.5% resized
     - -42.3 (flow)
     - -2.42
     - met
     - -
     - 0
     - -
     - top_closure_third
   * - Top, scan inputs' hold margin, slew split (run 12); hold margin 11 ps (run 13, stopped)
     - oilbird_ctm
     - GDS (flow); last stage
     - -16.9; -35.6 (flow)
     - -0.28; -0.46
     - -
     - -
     - 0
     - -
     - top_closure_third
   * - Top of 5e38060: hold margin 6 ps, 5 ps more on the outputs (run 14)
     - oilbird_ctm
     - GDS, whole sign-off, clock targets, checks
     - -18.7
     - -0.43
     - met
     - 9
     - 0
     - 15,774 (std cells)
     - top_closure_third, signoff_oilbird_ctm.txt
   * - Flight ECO on the top of 5e38060
     - oilbird_ctm
     - GDS, equivalence, frozen places, flight sign-off (lock, placement, frozen, goals, slack, electrical)
     - -18.7
     - -0.51
     - +5.8 (10 ps unc.)
     - -
     - 0
     - 15,919
     - top_closure_third
   * - Port repairs, partition (RTL of b20dc47)
     - ctm_partition
     - GDS, flow gate
     - +0.5 (gate, both corners)
     - 0
     - +10.4 at FF (gate)
     - -
     - 0
     - (not read)
     - port_repairs_layout
   * - Port repairs, top with 18 core chains
     - oilbird_ctm
     - placement stopped (18,235 core flops)
     - -
     - -
     - -
     - -
     - -
     - -
     - port_repairs_layout
   * - Port repairs, top with 19 core chains (repairs 1, 2, 3, 5, 6); layer adjustment 0.12
     - oilbird_ctm
     - global route stopped
     - +8.3 (clock tree)
     - 0
     - -
     - 437; 41
     - -
     - -
     - port_repairs_layout
   * - Port repairs, top, all repairs
     - oilbird_ctm
     - global route stopped
     - +1.1 (clock tree)
     - 0
     - -
     - 15,505
     - -
     - -
     - port_repairs_layout
   * - Port repairs, top with the announcement register (b20dc47)
     - oilbird_ctm
     - GDS, flow gate, sign-off slack
     - -15.0 (gate); +1.4 (sign-off)
     - -0.21 (gate); 0 (sign-off)
     - -9.7 at FF (gate); +8.0 (sign-off)
     - 57, then 0
     - 0
     - (not read)
     - port_repairs_layout
   * - Port repairs, top with a write reset copy for each FIFO (3f00126, taken out)
     - oilbird_ctm
     - GDS, flow gate, sign-off slack
     - -18.8 (gate); -23.0 (sign-off)
     - -0.08 (gate); -2.05 (sign-off)
     - +10.7 at FF (gate); +10.7 (sign-off)
     - -
     - 0
     - (not read)
     - port_repairs_layout
   * - Finish stage's last block on the top of b20dc47 (4de69f7)
     - oilbird_ctm
     - GDS, flow gate, sign-off slack, clocks, electrical, flat timing
     - -8.2 (gate); +1.4 (sign-off); +1.0 (flat)
     - -0.02 (gate); 0 (sign-off)
     - +11.1 at FF (gate); +10.85 (sign-off); +10.4 (flat)
     - -
     - 0
     - (not read)
     - top_last_block
   * - Flight ECO on that top, first (4de69f7)
     - oilbird_ctm
     - GDS, flat timing
     - -0.1 (ECO); -0.1 (flat)
     - 0
     - +7.9 at FF (flat, 10 ps unc.)
     - -
     - 0
     - (not read)
     - top_last_block
   * - Flight ECO with hold repair keeping setup (c122e47)
     - oilbird_ctm
     - GDS, flow gate, flat timing
     - +1.8 (ECO, flat); -9.4 (gate)
     - 0
     - +7.9 at FF (flat, 10 ps unc.)
     - -
     - 0
     - (not read)
     - top_last_block
   * - Top on the RTL of PR-8 and PR-9 with the hop grant held (d4af5b8)
     - oilbird_ctm
     - global route (failed)
     - -4.2 (placement)
     - (not read)
     - -
     - 1,239 nets for 1,158 tracks across the middle channel
     - -
     - (not read)
     - reset_bypass_layout
   * - The same with the released arbiter (cea84fc)
     - oilbird_ctm
     - GDS, sign-off slack, clocks
     - +44.2 (placement); -30.8 (sign-off, out3_ready)
     - (not read)
     - (not read)
     - 288
     - 0
     - (not read)
     - reset_bypass_layout
   * - Top of 8d80466 (port budgets from each corner's reference, late port registers advanced), make signoff
     - oilbird_ctm
     - GDS, whole sign-off, own checks
     - +0.9 (sign-off)
     - 0
     - +10.2 at FF (sign-off)
     - -
     - 0
     - 16,101
     - reset_bypass_layout
   * - Top with the insertion steps of b95a29b, working tree
     - oilbird_ctm
     - GDS, flat timing, clock targets, sign-off slack and clocks
     - +0.4 (flow, flat); +0.9 (sign-off)
     - 0
     - +9.9 at FF (flat); +10.3 (sign-off)
     - -
     - 0
     - (not read)
     - reset_bypass_layout

Function runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Record
   * - Testbench, 12 runs, first integration
     - 0 of 12 pass
     - first_integration
   * - Testbench after the bench's drive fix
     - 11 of 12, sustained rate 98.52%
     - first_integration
   * - Testbench after the crossbar and parser fixes
     - 12 of 12, sustained rate 99.93%
     - first_integration
   * - Mutants at the top, first draw
     - 23 of 30 and 19 of 20 caught
     - first_integration
   * - Mutants after the added tests
     - top 26 of 30 and 19 of 20; partition 27 of 30 and 19 of 20
     - first_integration
   * - Sign-off of ctm_partition, routed (262afe9 flow)
     - SIGNOFF PASS, 27 checks passed
     - (output since replaced by the later run of the same layout)
   * - Sign-off of the flight partition, whole run
     - SIGNOFF PASS, 29 checks passed
     - signoff_ctm_partition_flight.txt
   * - Sign-off of ctm_partition again, on the RTL of 4633929 that its bench reads
     - SIGNOFF PASS, 28 checks passed
     - (output since replaced by the run on the RTL of ac91ac1)
   * - Sign-off of oilbird_ctm on the layout of 5e38060, whole run
     - 25 passed; open slack (-18.7 ps) and clocks (port skew 43.9 ps); ir and levels failed on a stale pending row and an old partition report, then passed alone
     - top_closure_third (output since replaced by the run on 117f85a)
   * - Sign-off of ctm_partition again, on the RTL of ac91ac1 that its bench reads
     - SIGNOFF PASS, 28 checks passed
     - signoff_ctm_partition.txt
   * - Sign-off of the top of 0d0711f, slack, clocks and electrical only
     - slack met (its pending row stale); one data pin at 139.1 ps; port skew 41.2 ps at a scan chain end
     - top_closure_fourth
   * - Sign-off of oilbird_ctm on the layout of 117f85a, whole run
     - SIGNOFF PASS, 29 checks passed (setup +12.0 ps, hold +3.2 ps, port skew 26.5 ps, drop 1.93% and 1.62%)
     - signoff_oilbird_ctm.txt
   * - Sign-off of the flight top of 5e38060, six checks
     - lock, placement, frozen and electrical pass; goals within bounds but one left unmeasured; slack open (-18.7 ps)
     - eco_flight_top (output since replaced by the runs below)
   * - Sign-off of the flight top of 117f85a, whole run
     - 22 checks pass; slack fails by 0.6 ps (hold at scan_in[66], FF, 10 ps); killed for want of memory during DRC
     - signoff_oilbird_ctm_flight.txt, eco_flight_top
   * - Sign-off of the flight top of 3bc7f46 with the ECO of da4d75d, six checks
     - placement, frozen, electrical pass; slack items all pass (setup +3.6 ps, hold +9.1 ps), the check failing only on a stale row; goals 1.85% changed, bench figure unmeasured
     - signoff_oilbird_ctm_flight.txt, eco_flight_top
   * - make signoff in a fresh checkout of d3bae0c: four whole sign-offs, own checks of both revisions, hand-off
     - SIGNOFF PASS on all four (partition 27 checks, flight partition 28, top 28, flight top 29); own checks of the base pass; of the flight, flat timing fails (setup -2.5 ps at ingest1_ready), the rest pass; target exit 2
     - make_signoff, signoff_*.txt
   * - make signoff in a fresh checkout of 27e23b6 beside the working tree: four whole sign-offs, own checks of both revisions, hand-off
     - SIGNOFF PASS on all four with the lock compared (partition 28 checks, flight partition 29, top 29, flight top 30); every own check of both revisions passes; target exit 0
     - make_signoff, signoff_*.txt
   * - make signoff in a fresh checkout of 967396d beside the working tree (repaired RTL): four whole sign-offs, own checks of both revisions, hand-off
     - SIGNOFF PASS on all four with the lock compared (partition 28 checks, flight partition 29, top 29, flight top 30), figures equal to the whole runs below; every own check of both revisions passes; target exit 0 in 2 h 32 min; .ci/run of the same commit passes and builds the same layouts
     - make_signoff, signoff_*.txt
   * - Release runs of the four configurations on the make signoff build of 967396d
     - SIGNOFF PASS on all four (partition 29 checks, flight partition 30, top 30, flight top 31), lock and record included; release 1.0
     - make_signoff, release_*.txt
   * - Testbench on the RTL before PR-8 and PR-9 (87b83d8) and after (cea84fc), power-up with both pins released together
     - before: reset_min fails on seeds 1 to 10, the power-up alone stalls 18 of 40 seeds, config_change 76.84% with map 0x4E; after: all 12 runs pass on seeds 1 to 10 (reset_min on 1 to 40), config_change and bypass 79.38%
     - reset_bypass_layout
   * - make signoff in a fresh checkout of 8d80466 (PR-8 and PR-9, top laid out again)
     - SIGNOFF PASS on partition (28), flight partition (29) and top (29); flight top fails goals (5.54% of cells changed); own checks fail clock targets (insertion 652.2 ps, flight 654.8 ps); target exit 2
     - reset_bypass_layout
   * - make signoff in a fresh checkout of 5c41b97 (insertion steps in the finish stage)
     - SIGNOFF PASS on partition (28) and flight partition (29); flight top fails clocks (one clock pin at 60.7 ps at TT, limit 60); top killed by a partial run beside it; own checks and hand-off pass; target exit 2
     - reset_bypass_layout
   * - Working build of 1274833 (clock pins read at TT in the finish stage), machine set up anew
     - before the last block 20,291 clock pins, worst 60.7 ps at TT; one leaf net split; final worst 48.1 ps at both revisions; flow setup +0.4 ps, hold +10.3 ps; top flow gate 2 findings, both listed
     - reset_bypass_layout
   * - make signoff in a fresh checkout of 1274833
     - SIGNOFF PASS on all four (partition 28 checks, flight partition 29, top 29, flight top 30); own checks of both revisions and hand-off pass; target exit 0 in 2 h 31 min
     - make_signoff, signoff_*.txt
   * - Release runs on the make signoff build of 1274833
     - all four SIGNOFF PASS (partition 29 checks, flight partition 30, top 30, flight top 31), lock and record included
     - make_signoff, release_*.txt
   * - Whole sign-offs with --record on the repaired RTL, one at a time on the working tree's build (partition of b20dc47, top of 4de69f7, flight ECOs of 221a47a and c122e47)
     - SIGNOFF PASS on all four with the lock compared (partition 28 checks, flight partition 29, top 29, flight top 30); own checks of both revisions pass
     - signoff_*.txt, top_last_block
   * - Release runs of ctm_partition and ctm_partition_flight on the build of 27e23b6
     - SIGNOFF PASS, 29 and 30 checks (lock and record included)
     - release_ctm_partition.txt, release_ctm_partition_flight.txt
   * - Release run of ctm_partition on the build of d3bae0c
     - SIGNOFF PASS, 29 checks (lock and record included)
     - make_signoff
   * - Flight top with the ECO of 35bc366, second build folder, sign-off of slack, frozen, goals, electrical, placement
     - slack passes (setup +0.3 ps at ingest0_data[67], hold +9.6 ps), frozen, electrical, placement pass; goals 2.61% changed, bench figure unmeasured; flat timing setup +0.2 ps, hold +6.4 ps
     - eco_flight_top
   * - Own checks of the FIFO depth and gate closing, with their fault targets (RTL of f32ae49)
     - both pass (gates stop 6, 0, 9 and 10 cycles after idle, bound 16); all five faults caught in patched copies
     - unit_checks
   * - Top DRC with a second draw (--seed 2), layout of the current flow
     - PASS, 376 windows, 0 markers in judged rules; with the default draw, 527 of 1,880 grid cells read
     - drc_second_draw
   * - Sign-off of oilbird_ctm, routed (165bd17 flow, crossings listed)
     - fails slack, electrical and clocks; power and IR cannot run (locked macro power at the top); the rest passes
     - (output since replaced by the run above)
   * - Scan shift, every chain
     - partition 12 chains, top 64 chains, flush and pattern pass
     - scan_and_reset_checks
   * - Four-state reset
     - no control output unknown after reset
     - scan_and_reset_checks
   * - Protocol models
     - messages 15.7 million states in 145 s, scheduler 2.3 million in 25 s, no error; each seeded fault caught
     - the protocol model notes in doc/

Layout of the port repairs
==========================

The seven repairs at the top level's ports (design review, PR-1 to PR-7)
change RTL at both levels: the partition's tile control takes the restart
announcement, and the top gains the announcement path, the parsers' payload
registers, the FIFOs' next-packet start, the held own-strip grant and the
framing kept through both resets. Each level was laid out again with the
flow unchanged but for what these runs found. All runs used 4 threads a
stage, in clones of the integration branch with their own build folders.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - partition
     - repairs 1 to 7
     - routed; flow gate setup +0.5 ps at SS (``u_part_out.queue[0][75]``),
       hold +10.4 ps at FF and +20.8 ps at SS, no finding
   * - top, first
     - repairs 1, 2, 3, 5 and 6
     - stopped at placement: ``18235 flops on clk_core do not fit 18 chains
       of 1000``
   * - top, 19 core chains
     - the same
     - stopped at global route: 437 overflowed edges, ``1166 nets must cross
       the edge of the area from (213.2, 47.3) to (226.3, 189.2) um ... 1146
       tracks`` (the channel between ``u_part2`` and ``u_part3``); with the
       layer adjustment at 0.12 instead of 0.15, 41 edges over and still
       stopped
   * - top, all repairs
     - repairs 1 to 7
     - stopped at global route: 15,505 overflowed edges, 1,274 nets across
       the same channel against 1,158 tracks
   * - top, announcement register
     - all repairs, b20dc47
     - routed with 0 router violations (57 edges over at the first global
       route, none after repair); flow gate below; sign-off's slack check
       passes

Scan chains. The parsers' payload registers (129 flops each) and the other
repairs took the top's core flops past 18 chains of 1,000. A 19th core chain
was added (ports 69 bits wide, the ingest chains on bits 67 and 68), rather
than chains longer than the 1,000 flops that the plan allows. The routed top
has 19 core chains of 957 flops and two ingest chains of 818.

The south channel. The placement of the merged RTL put the configuration
register of parsers 2 and 3 (21 flops each) and the checks that read it into
the channel between the south partitions, with centres near y = 159 and 69 um
against 21 and 4 um before. The restart announcement read its fields from
that register and went to the arbiters in the middle of the die, which
pulled the register along. The announced fields now come from a register of
their own (``announce_config``, 18 flops a parser). That register sits in the
channels, and the configuration registers went back toward the strips
(centres at y = 75 and 52 um).

Timing of the routed top
------------------------

The flow gate (both corners' views, each mode read once a corner):

.. code-block:: text

     func   clk_core            -15.0 ps  out3_data[152]
     func   clk_ingest            1.6 ps  u_fifo3.input_data[71]$_DFF_P_/D
     func   FF clk_core             -9.7 ps  u_out2.main_word[65]$_DFFE_PP_/D
     func   FF clk_ingest           16.3 ps  u_fifo0.u_hi.u_macro/wdata_in[51]
   FAIL    oilbird_ctm_setup_clk_core: WNS -15.0 ps, TNS -214.1 ps, 35 endpoints, worst at out3_data[152]
   FAIL    oilbird_ctm_hold_clk_core_ff: WNS -9.7 ps, TNS -208.9 ps, 59 endpoints, worst at u_out2.main_word[65]$_DFFE_PP_/D

Every failing endpoint is an output port or a register fed from
``out*_ready``, whose budgets the constraints measure from a reference
register that the mean-arrival procedure of the SDC picks. In the layout tool's
session it picks ``u_link_switch.g_hop[0].u_hop.entry_word[0][110]`` on the
west branch of the tree, whose clock arrives about 60 ps (FF) to 90 ps (SS)
before the output stages' registers. The flow's own final report reads setup
+0.4 ps. The sign-off command's slack check on the same layout (``signoff run
signoff/oilbird_ctm.toml --only slack,clocks``):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 336 s

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup
     - Worst hold
   * - func, SS
     - +1.4 ps (``u_link_switch.g_part[1].u_middle.entry_data[0][37]``)
     - +14.0 ps
   * - func, FF
     - +159.7 ps
     - +8.0 ps (``u_out3.status_delivered``)
   * - shift, SS and FF
     - as func
     - +14.0 ps and +8.0 ps

The same run's clock check failed on one pin:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1744 s
           fail slew/func/TT: 66.445 ps (at most 60), u_reset.ingest_write_rst_n$_DFF_P_/CLK; 1 of 19987 pins over
           fail slew/shift/TT: 66.445 ps (at most 60), u_reset.ingest_write_rst_n$_DFF_P_/CLK; 1 of 19987 pins over

The ingest write reset register drives the write sides of all four FIFOs,
two in each strip, and was placed in the south channel at (216.6, 106.7) um,
80 um from its clock leaf buffer at (200.2, 26.2) um. A copy of that register
(and of the framing clear) for each FIFO was tried (3f00126). That layout
routed too, but its placement moved enough that sign-off's slack check
failed:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 305 s
           fail setup/func/SS: -0.02296 ns (at least 0), out1_ready to u_out1.main_word[184]$_DFFE_PP_/D; 246 of 41429 endpoints miss, by 2.047 ns in all

The copies were taken out again, so the layout that the current commits
build is that of b20dc47, with this one clock pin open. The gate's five
findings on that layout are listed in ``signoff/pending`` with these
figures. The flight revision's hold uncertainty of 10 ps leaves the hold at
FF about 3 ps short before its ECO. The partition's whole sign-off on the layout that ``make ci`` of e496024
built passed 28 checks. Its record check failed, since ``runs/signoff.csv``
still holds the figures of 27e23b6's build and the run was made without
``--record`` (excerpt in ``signoff_ctm_partition_repaired.txt``):

.. code-block:: text

   FAIL  record       16 of 19 items passed, 0 s
           fail synth_cells: 38211, recorded as 39491 (within 790)
   SIGNOFF FAIL ctm_partition (not signed off): 28 passed; failed: record

The top's whole sign-off on the same build passed 26 checks, DRC and LVS
among them, and failed four (excerpt in ``signoff_oilbird_ctm_repaired.txt``):
the clock pin above; ``electrical``, where two scan inputs of the partitions'
chains, ``scan_in[35]`` and ``scan_in[47]``, meet the partitions' pins with
no buffer between; ``levels``, because the partition's report says FAIL (its
record check); and ``record``, against the figures of 27e23b6's build.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 666 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[35], scan_in[47]
   SIGNOFF FAIL oilbird_ctm (not signed off): 26 passed; failed: clocks, electrical, levels, record

The project's own checks (``make own-checks``) on the build of ``make ci`` of
02b29ea, which has the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - PASS, partition 12 chains, top 69 chains
   * - four-state reset, FIFO depth, gate closing
     - PASS (gates stop 3, 0, 9 and 10 cycles after idle)
   * - flat timing
     - FAIL: setup -4.3 ps at SS (9 endpoints of the top), hold -4.2 ps at
       FF (14 endpoints of the top, shift mode -4.1 ps); each level alone
       passes (partition +2.2 ps and +10.4 ps, top +1.0 ps and +5.5 ps)
   * - clock targets
     - PASS at SS, FF and TT in both modes
   * - utilization
     - PASS, 62.8% at the partition's floorplan
   * - hold buffers
     - PASS, partition 2.24%, top 4.91%
   * - SLVT share
     - PASS, partition 15.24%, top 9.72%
   * - idle power
     - PASS, partition 0.6%, top 13.0% (32.79 mW of cells idle)

Not run on this layout: the flight ECOs and their sign-offs.

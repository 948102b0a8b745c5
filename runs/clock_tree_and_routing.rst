Clock trees and routing of both levels
======================================

Both levels were taken from placement through the clock tree, global and
detailed routing, repair on extracted wires, fill and GDS, with the flow of
commits 56a9e4d to 165bd17. Slack is at SS with 5% derates, clocks propagated.

Partition
---------

Left to itself, the tree builder put the 16 macros on a short tree of their
own, 150 ps from the clock pin against 350 ps for the registers. That moves
every write into a macro 200 ps closer to its launch, so the macros' clock
pins are now taken off before the tree is built and each gets a BUFx8 leaf
beside its pin, fed from the net that feeds the nearest register leaf.

The first detailed route left 13 faults, all on M4 at y = 44.2 um, where the
two macro rows abutted and the end pins of both rows met. The rows now stand
2.16 um apart (a multiple of both the row height and the M4 pitch), and the
router leaves none.

The first sign-off run of the routed partition passed every check but two:
``record`` (no row yet) and ``electrical``, where four inputs (``in_mode[1:0]``,
``in_valid``, ``out_ready``) met logic with no buffer. The flow now buffers
every switching port. The next run failed ``electrical`` on 191 SE pins
(281 ps of slew at SS): ``scan_en`` is held at 0 by case analysis in the
functional constraints, so repair left its net alone. The flow now frees
``scan_en`` so that repair builds its buffer tree, and cuts every path from it,
since the sign-off modes hold it by case analysis. Without the cut the flow
timed ``scan_en`` into the clock gate at 709 ps and ended at -78.5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold SS / FF (ps)
     - Router faults
     - Register latency (ps)
   * - Macros on their own tree
     - +2.9
     - 21.3 / 9.9
     - 13
     - 313.5
   * - Macro rows apart, port buffers, scan_en tree
     - +0.8
     - 21.2 / 11.4
     - 0
     - 277.9

Top
---

The trunk of ``clk_core`` is placed by the flow script as the plan says. Five
ways of hanging the top's own registers on it were tried, each judged after
the tree at placement:

.. list-table::
   :header-rows: 1

   * - Tree for the top's registers
     - Partition registers (ps)
     - Top registers (ps)
     - WNS after the tree (ps)
   * - One tree from the centre, root net dont_touch
     - 707
     - 7,405 (no tree built)
     - -
   * - One tree from each branch end
     - 682
     - 757
     - -144.2
   * - One tree per region, builder balancing all of ``clk_core``
     - 648
     - 714 to 731
     - -72.8
   * - One tree per region, builder on the region and gated nets only
     - 648
     - 537 to 832
     - -560.0
   * - As the third, with delay chains on the partition pins and regions
     - 771
     - 762 to 791
     - (flow of 165bd17)

The builder pads the top's trees to the partitions' slowest clock edge in
their timing model (376 ps behind the pin on a fall), so the top's registers
arrive about 70 ps after the partitions' unless the partitions are delayed
too. Building only on the region nets left the gated branches unbalanced;
the hold repair then strung up to 30 buffers on paths between regions, and
setup fell to -560 ps. The flow keeps the balanced tree and delays the
partition pins. Insertion is then about 770 ps at SS, over the 650 ps limit:
the trunk takes about 300 ps to the partition pins (against 250 ps planned)
and the region trees 400 to 450 ps (against 300 ps).

The trunk's buffers stood 150 um apart at first, and the slew at the next
buffer reached 180 ps at global route; at 100 um it stays under 90 ps.

Global route first overflowed on 1,447 edges, worst in the middle channel
between ``u_part2`` and ``u_part3`` (994 nets across 1,010 tracks). Soft
blockages that kept logic out of the channels cost 86 ps at placement (-57 to
-143 ps) and 250 ps at global route, so they were dropped. A layer adjustment
of 0.15 in place of 0.25 left 9 overflowed edges, and the detailed route then
left 817 faults, all at the M4 pins of the second regfile pair of each strip.
The first pair sat on the common pitch of the sites and the M3 and M5 tracks
(0.432 um) by chance and the second did not; the pairs now stand 45 x 0.432 um
apart, and the router leaves no fault.

At global route, after repair, 1,874 endpoints fail. By start and end:

.. code-block:: text

    217 u_parser2 -> link_switch partition 0       -246 ps
    211 u_parser2 -> link_switch partition 1       -303 ps
    191 u_parser1 -> u_parser1                     -105 ps
    154 u_parser0 -> link_switch partition 2       -136 ps
    144 u_parser0 -> link_switch partition 3       -215 ps
    106 u_parser3 -> link_switch partition 0       -175 ps
     96 u_parser3 -> link_switch partition 1       -250 ps
     73 u_crossbar -> u_crossbar                   -218 ps
     66 u_out3 -> out3_data                        (port budget)

Most of them cross between the strips in one cycle: a parser slice in one
strip selects its head entry (``select``), and the word goes through the link
switch's arbiter mux into the middle slice of a partition in the other strip,
300 to 450 um away. The readies come back the same way. The next RTL step is
a two-entry slice on each link's copy for the far strip, placed between the
strips, which needs two more core scan chains (about 1,300 flops). The parser's
own request decode (-105 ps), the crossbar grant (-218 ps) and the enables of
the link clock gates (-155 ps) need work of their own.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - TNS (ns)
     - Hold
     - Overflow at global route
     - Router faults
   * - ctm_partition
     - +0.8
     - 0
     - met
     - 27 edges over the adjusted capacity, none over the tracks
     - 0
   * - oilbird_ctm
     - -273.6
     - -218.6
     - met
     - 68 edges over the adjusted capacity, none over the tracks
     - 0

The router's global route reports overflow against the capacity left after
the layer adjustment, which holds back 15% (top) and 25% (partition) of each
layer's tracks. On both levels a few edges exceed that (GRT-9010), but every
one of them still has free tracks, and the detailed route closed without a
fault.

Not done in these runs: the flight ECO.

Closure of the top: clock trees, pipelining, power grid
=======================================================

The first routed top (layouts of commit 225f5b5, sign-off of 56da541) missed
setup by 316 ps at SS over 2,008 endpoints, its clock insertion reached
1,006 ps, skew across levels 209 ps, hold buffers took 10.4% of its cell area,
and its drop could not be measured. These runs took it apart by class. Figures
are at SS with 5% derates unless stated.

Clock trees
-----------

The report of the first routed top put about 150 ps of clock skew into most of
the failing paths: registers behind the top's eight clock gates were clocked
up to 200 ps after the free ones, because each gate was placed near its enable
logic, clocked as a leaf of the region tree near the root, and drove a second
tree of its own over a strip or more. The link gates of links 0 and 2 each
drove 950 registers spread from x = 1 to 465 um. Three changes followed:

- Each gate is copied once for every cluster of at most 24 of its registers
  (those in one 20 um square), the copy placed beside the cluster as a leaf
  of its region's tree (378 copies of 8 gates).
- The trunk uses SLVT BUFx24 buffers on wires of twice the width and spacing,
  held to M6 and M7, and the partition pin buffers are SLVT BUFx16f.
- ``clk_ingest`` gets a trunk up the west column that splits at the height of
  the middle channel, in place of one long branch of the builder's.

The builder then balanced the gated branches with the rest
(``cts.log``: ``Latency 226.5 - 484.8 ps``, path depth 6 to 15 against 6 to 31
before), and the delay chains that match the regions to the partitions went
from the top's registers to two stages each.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - First routed top
     - Clock trees rebuilt (routed, ``make clock-targets``)
   * - Partition clock pins
     - about 480 ps (after delay chains)
     - about 210 ps (no chain)
   * - Latest register or macro
     - 1,006 ps
     - 594 ps
   * - Skew across levels
     - 209 ps
     - 71 ps
   * - ``clk_ingest`` latest
     - 608 ps
     - 430 ps
   * - Clock slew, worst pin
     - 128 ps
     - 90.3 ps (then BUFx4 left out of the trees)
   * - Hold buffers, share of cell area
     - 10.39%
     - 2.97%
   * - Setup in sign-off (old RTL, flow of the first change)
     - -316 ps, 2,008 endpoints
     - -109 ps, 1,014 endpoints

Pipelining
----------

With the clocks balanced, what remained was the hops between the strips (a
parser slice's 2:1 select, 300 to 450 um of wire and the far arbiter's 4:1
select in one cycle), the crossbar's grant decisions and the out-port
registers. The RTL change of 7b0c1ec (record ``top_pipelining``) runs each
hop from flop to flop through a credited four-entry buffer and registers the
crossbar's terms and the out pins. Routed with the rebuilt trees
(2493c8a), the flow read -8.3 ps and sign-off -22.5 ps over 74 endpoints,
hold and electrical met:

::

    OPEN  slack  41 of 42 items passed
      fail setup/func/SS: -0.022515 ns, u_link_switch.g_hop[2].u_hop.word_select[0][1]$_DFFE_PP_/QN
           to u_link_switch.g_part[1].u_middle.entry_data[1][48]$_DFFE_PP_/D; 74 of 40402 endpoints miss
    PASS  electrical  (13 of 14; the 14th asked for the open row to go)

The 74 endpoints are the far arbiters' slices fed from a hop. The placer puts
each hop's four entries near the parser that sends to them, not near the two
arbiters that take from them, so the wire follows the entries' output select.
Three tries in the flow did not close it: a 20 ps setup margin in the repair
at global route and after routing (flow -23.1 ps), repair rounds for any gain
(-21.8 ps), and holding the entries in a box between the two far arbiters,
first as a fence and then as a guide (placement read -131 ps, since the box
kept the partition-to-crossbar buffers out, and the guide overflowed global
route), and seeding them there before timing-driven placement (global route
overflowed on the cluster). The entries' loop is tight both ways (entry to
arbiter and the arbiter's ready back to the entries' select each have under
20 ps), so skewing the clock of either end does not help.

Power grid
----------

With one 1.6 um strap of each rail every 40 um on M8 and M9 and one source
point a bump, the top's drop was 10.55% (VDD) and 9.35% (VSS), mostly in the
straps. Each rail now has a 1.6 um strap every 8 um on M8 and M9 and each
bump is a 16 um pad whose nine strap crossings are the sources:

::

    FAIL  ir  fail drop/VDD: 3.8974 % (at most 2), 27.3 mV at u_part1 (324.972, 272.517)
              fail drop/VSS: 3.816 % (at most 2), 26.7 mV at u_part0 (114.924, 272.133)

Outside the partitions the drop fell to 2 to 4 mV, and to 12 to 22 mV at the
regfiles at the west ends of the strips. The partitions read their drop at
the middle of each M6 supply pin, about 5 um from the nearest M7 strap of the
rail. The M7 straps over each partition now run in pairs, one pair over its
middle. A first try with 0.96 um straps and M6/M7 straps over the regfiles
read 2.56% (VDD) and under 2% (VSS), but M7 only allows widths up to 0.544 um,
and the regfiles' straps put V6 cuts too close to the core grid's (eight faults
in the router's check). With 0.544 um pairs and the regfiles' own straps taken
out again:

::

    FAIL  ir  fail drop/VDD: 2.8244 % (at most 2), 19.8 mV at u_part2 (114.924, 119.523)
              fail drop/VSS: 3.196 % (at most 2), 22.4 mV at u_fifo2.u_lo.u_macro (19.246, 17.664)

The partitions' drop follows the distance to the nearest bump of the rail:
the VSS bumps stand over the west partitions' middle and read 12.7 mV there,
the VDD bumps 20 um away read 17.9 mV. With the rails' bump arrays half a pitch
apart, no shift of the arrays brings both rails within 5 um of all four
partitions' middles.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - M8/M9 every 40 um a rail, one point a bump
     - 10.55%
     - 9.35%
   * - M8/M9 every 8 um a rail, 16 um pads
     - 3.90%
     - 3.82%
   * - as above, 0.96 um M7 pairs, regfile M6/M7 straps (not legal)
     - 2.56%
     - under 2%
   * - 0.544 um M7 pairs over the partitions (eb69b71)
     - 2.82%
     - 3.20%

Hold and the last layout
------------------------

On the layout with the paired grid, sign-off read hold 9 ps short at FF on
242 ingest inputs, which the flow had read met: sign-off measures each input
from the register nearest to the mean clock arrival, and picked another one
than the flow. A hold margin of 15 ps everywhere took the hold buffers to
7.57% of the cell area (limit 7%), so only the ingest inputs are now repaired
as if their data came 15 ps earlier. On the last layout (eb69b71):

::

    PASS  electrical   13 of 13 items passed
    OPEN  slack        38 of 42 items passed
      fail setup/func/SS: -0.021939 ns, u_link_switch.g_hop[2].u_hop.word_select[0][2]$_DFFE_PP_/QN to
           u_link_switch.g_part[1].u_middle.entry_data[0][39]$_DFFE_PP_/D; 48 of 40394 endpoints miss
      fail output_setup/func/SS: -0.012632 ns, u_reset.ingest_hold_n$_DFF_P_/QN to ingest0_ready
      fail hold/func/FF: -0.001654 ns, scan_in[66] to u_fifo2.input_data[0]$_DFF_P_/SI; 1 of 40314

``make clock-targets`` passes (insertion 610 ps, skew across levels 80.7 ps,
clock slew 72.9 ps), hold buffers take 3.86% and SLVT 10.8% of the cells, and
flat timing reads setup -16.5 ps on two top endpoints with hold met. Idle
power, however, went from 10.7% to 15.1% of full load (limit 15%): with the
gates at the leaves, the region trees above the 378 copies now run while the
links and output stages are idle.

::

    idle  cells 37.871 mW (internal 27.888, switching 8.962, leakage 1.021), macros 36.181 mW
    idle / full-load cell power 15.1%, limit 15%

Equivalence
-----------

The routed top with the copies of its clock gates found no answer in
30 minutes (INCONCLUSIVE, with and without ``golden_x``), where its placed
netlist proved in about a minute. The same netlist with each gate's copies
joined into the RTL's instance, after a check that every copy takes its
clock, enable and test enable from the same drivers through buffers, proved
EQUIVALENT in 22 s. The check was seen to fail on a copy given another
enable. On an earlier layout (07:44) the join refused one copy whose enable
repair had given a second driver (``u_gate_link2.u_icg_leaf_37/ENA`` from
``_114463_/Y`` against ``remap38175/Y``), so a later layout may need the join
to follow logically equal drivers, or repair to leave the gates' enables alone.

Not run
-------

The top's whole sign-off (LVS, antennas, gate-level simulation, crossings
and the rest) was not run again on these layouts. Sign-off's DRC ran once on
the layout of b38987e, with the paired M7 over the partitions and the
regfiles' own M6/M7 straps:

::

    FAIL  drc  3 of 4 items passed, 9460 s
      fail rule/V6.S.1-2-3: 4 of 'Min. spacing between V6 : 45nm' at (89.31, 34.88) in oilbird_ctm, ...

These are the four cuts at a regfile's corner that the router's check also
found; the regfiles' straps were taken out in eb69b71, and DRC was not run
again on that layout. ``make scan-shift-top`` passes on the last layout (68 chains, flush,
pattern and holds with ``scan_en`` low).

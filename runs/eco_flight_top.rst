Flight ECO of the top
=====================

The top's flight revision takes the same derating as the partition's: 10 ps of
hold uncertainty on both clocks and 90 ps of slew on data nets, while clock
nets keep their 90 ps. The flight constraints
(``constraints/oilbird_ctm_flight_func.sdc`` and ``_shift.sdc``) source the
base files and change only those two lines. The ECO runs on the routed top with
the flight partition's LEF and timing views, and its GDS is merged with the
flight partition's GDS. At most 4% of the cells may be added or resized and 2%
moved, and registers, macros, partitions and the clock trees stay as they are.

All figures below come from a copy of the routed top of 07:44
(``build/oilbird_ctm/final``, copied to ``build/top_flight_base`` at 07:54),
with the flight partition's views of 07:53. The top was still being closed
and has been rebuilt since, so every figure here will be redone on the closed
top, and ``make top-flight`` then reads ``build/oilbird_ctm/final`` again. The
runs used ``make top-flight TOP_FLIGHT_BASE=build/top_flight_base/oilbird_ctm.odb``,
with the partition's views and GDS marked old (``-o``) so that make did not
rebuild the partition.

Before the ECO
--------------

The first step of ``flow/top/eco_flight.tcl`` times the base under the flight
constraints. Setup already fails in the base, as ``signoff/pending`` lists,
and hold is met at both corners with 6.4 ps left at FF. Data slew breaks the
new limit on 114 nets (161 load pins in sign-off), and no clock net does:

.. code-block:: text

   Pin                                   Limit   Slew  Slack
   rebuffer15868/A                        90.0  114.9  -24.9 (VIOLATED)
   rebuffer16783/A                        90.0  114.4  -24.4 (VIOLATED)
   load_slew33541/A                       90.0  114.4  -24.4 (VIOLATED)
   rebuffer19434/A                        90.0  111.1  -21.1 (VIOLATED)

   u_parser0.u_slice.main_word[23]$_DFFE_PP_/D  421.2  427.5  6.4 (MET)   hold, FF

The ECO
-------

The first script followed the partition's: lock the unchanged cells, repair
slew and hold, legalize, and route the touched nets again. It fixed every slew,
but setup went from -10.7 to -135.9 ps by the flow's extraction. Slew repair
sizes down the driver of a net that it buffers. On the middle channel
``load_slew33572`` went from a BUFx12f to a BUFx2 and ``rebuffer16669`` to a
BUFx3, and the two new buffers between them took 74.4 and 90.5 ps on their
hops, so the arrival at ``u_link_switch.g_part[1].u_middle.ready`` grew from
1,134.2 to 1,287.8 ps. The script now keeps the size of every cell that drives
a path within 100 ps of failing while slew repair runs, and after the ECO route
it sizes cells for setup on the extracted wires, in three rounds, each with a
slew repair first and an ECO route after.

The second problem showed at sign-off. By the flow's own extraction every data
net was at 84.6 ps or less and setup was -5.9 ps, but sign-off failed
``electrical`` on 18 pins (worst ``_096944_/A`` at 96.1 ps, where the flow read
76.5 ps) and read setup at -20.3 ps. Sign-off's parasitics, read into the
flow's timer, gave its slews exactly, so the timer was not at fault. OpenROAD's
extraction gives them too once the vias have the platform's resistances
(``setRC.tcl``), and without those it read 73.2 instead of 90.2 ps on
``_094659_/A1``:

.. code-block:: text

   Pin                  flow   OpenROAD, no via R   OpenROAD, via R   sign-off
   _096944_/A           76.5                92.0              96.1       96.1
   rebuffer15577/A      74.3                89.5              95.5       95.5
   _094659_/A1          82.4                73.2              90.2       90.2
   load_slew33790/A     81.3                71.5              93.4       93.4

The ECO therefore writes a DEF and extracts it with OpenROAD
(``flow/top/extract.tcl``) wherever it times, five times a run, which takes the
run from 2 to 13 minutes. With that, slew repair alone took setup from -22.6 to
-141.2 ps, and keeping the critical drivers' sizes made that -96.7 ps:

.. list-table::
   :header-rows: 1

   * - Variant (sign-off's extraction)
     - Setup after the first route (ps)
     - Setup at the end (ps)
     - TNS at the end (ns)
   * - no sizes kept, two sizing rounds
     - -141.2
     - -21.6
     - -1.54
   * - drivers within 50 ps kept (8,329 cells), two rounds
     - -96.7
     - -17.7
     - -1.21
   * - drivers within 100 ps kept (17,366 cells), two rounds
     - -96.7
     - -16.9
     - -1.14
   * - drivers within 100 ps kept, three rounds (the script)
     - -96.7
     - -16.4
     - -1.09

The three sizing rounds resized 134, 57 and 8 cells. The ECO route never
stopped on a pin without access (DRT-1231, which the sign-off command's closing
notes report for ECOs on routed ASAP7 blocks) in any trial, so the script has
no handling for it. One fallback was tried on a forced stop: routing every data
net again from its guide, with the clock wires kept. We stopped it after 29
minutes with 1,829 to 5,199 violations a pass, so it is not in the script. Two
runs of the script from different build folders gave byte-identical
databases.

Results
-------

.. code-block:: text

   core cells in the base: 101970
   worst hold before repair: 6.4 ps, margin 6 ps
   added      342  0.34%
   resized    292  0.29%
   moved       19  0.02%
   nets rerouted: 1202

The added cells are buffers (290 RVT or LVT, 52 SLVT). Of the resized cells 144
became SLVT, which takes the SLVT share from 10.71% to 10.79%. The moved cells
are resized ones that did not fit their old sites. Every ECO route closed with
no violation and the wiring check found no fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, flight constraints
     - Flight revision
   * - Setup at SS, flow (ps)
     - -22.6 (TNS -1.10 ns)
     - -16.4 (TNS -1.09 ns)
   * - Setup at SS, sign-off (ps)
     - -22.5 (74 of 40,402 endpoints, 0.587 ns in all)
     - -16.2 (108 of 40,402 endpoints, 0.570 ns in all)
   * - Hold at FF, flow / sign-off (ps)
     - +6.4 / +7.6
     - +7.7 / +7.6
   * - Hold at SS, flow / sign-off (ps)
     - +26.6 / +26.6
     - +26.6 / +26.6
   * - Data nets over 90 ps, flow
     - 114, worst 114.9 ps
     - 0, worst 84.6 ps
   * - Slew over 90 ps, sign-off
     - 161 pins, worst ``rebuffer15868/A`` at 114.7 ps
     - none (``electrical`` passes)
   * - Cells added, resized, moved (sign-off ``frozen``)
     - -
     - 342, 292, 19
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Standard cell area without fill (um2)
     - 16,053.5
     - 16,076.4

The flow's figures are timed on OpenROAD's extraction as above. Sign-off's
figures for the base come from ``--only slack,electrical`` with a copy of the
flight configuration that names the copied base DEF, kept outside the
repository. Paths through the regfiles are estimates, since their timing view
is typical only.

Sign-off of the flight configuration
------------------------------------

``signoff run signoff/oilbird_ctm_flight.toml --only lock`` passed. The checks
ran with ``-D base=build/top_flight_base``, so that the ``frozen`` table starts
from the copied base DEF rather than the rebuilt one:

.. code-block:: text

   signoff run signoff/oilbird_ctm_flight.toml -D base=build/top_flight_base -j 4 \
     --only frozen,slack,electrical,goals,sdc --out build/signoff/flight_top_checks

   PASS  frozen       5 of 5 items passed, 358 s
   PASS  electrical   13 of 13 items passed, 855 s
   FAIL  slack        41 of 42 items passed, 859 s
           fail setup/func/SS: -0.01619 ns (at least 0), u_link_switch.g_hop[2].u_hop.word_select[0][2]$_DFFE_PP_/QN
           to u_link_switch.g_part[1].u_middle.entry_data[0][60]$_DFFE_PP_/D; 108 of 40402 endpoints miss, by 0.5697 ns in all
   PASS  sdc          23 of 23 items passed, 2858 s
   ERROR goals        0 of 3 items passed, 0 s
   figures: cells_added=342 cells_removed=0 cells_resized=292 cells_moved=19 nets_rerouted=1302
            setup_slack_ns=-0.01619 hold_slack_ns=0.007572

Setup at SS is the base's open miss on the hops into the link switch. The
worst end is 6.3 ps better and the sum of the misses a little smaller, but 108
ends miss against 74 in the base. The 15 worst that sign-off reports end in
the link switch's middle registers and the ingest FIFOs' input registers. Every
hold item passes, at FF with 7.6 ps as in the base. ``goals`` could not compute
its figures in that run, because ``placed_cells`` comes from the ``placement``
check and the sustained rate from ``bench``, so it ran again with them:

.. code-block:: text

   signoff run signoff/oilbird_ctm_flight.toml -D base=build/top_flight_base -j 4 \
     --only frozen,placement,bench,goals --out build/signoff/flight_top_goals

   PASS  placement    4 of 4 items passed, 111 s
   PASS  bench        16 of 16 items passed, 132 s
   PASS  frozen       5 of 5 items passed, 305 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_sustained_rate_pct=99.93 cell_area_um2=15705 eco_added_or_resized_pct=0.61647 eco_moved_pct=0.018475

The flow gate (``make top-flight-gate``) fails as it does on the base: the
ingest clock misses by 8.9 ps at ``u_fifo2.input_data[98]`` (10.7 ps in the
base), which ``signoff/pending`` does not list, and the core clock's
-19.4 ps is listed. The gate times on the flow's own extraction, which reads
the base's core clock at -8.3 ps where sign-off reads -22.5 ps, so its figures
no longer compare with the ECO's.

``make top-flight-equiv`` did not prove the flight netlist. It now joins the
copies of each clock gate before the check, as ``make top-equiv`` does, and
that step stops:

.. code-block:: text

   Error: equiv_netlist.tcl, 66 u_gate_link2.u_icg_leaf_37/ENA comes from pin _114463_/Y, the first copy's from pin remap38175/Y

The same step run on ``build/top_flight_base/oilbird_ctm.odb`` stops on the
same line, so the top of 07:44 cannot be proved this way either. An earlier
run of the target, on the first version of the ECO and before the join was
added, ended without an answer when its budget of 1,800 s ran out, as the same
job did on the base netlist of 07:44. What ties the flight netlist to the base
is ``frozen``, whose ``logic`` item passes: only sizes and buffers differ. The
proof against the RTL is to be run again on the closed top.

Registers and macros
--------------------

``make top-flight-places`` compares the place, orientation and cell of every
sequential cell and every regfile and partition between the base and flight
DEF files:

.. code-block:: text

   frozen places: 19806 registers and 12 macros of build/top_flight_base/oilbird_ctm.def against build/oilbird_ctm_flight/final/oilbird_ctm.def
   frozen places: PASS, none moved, flipped, resized or removed

It failed as it should on a copy of the flight DEF with
``u_link_switch.g_part[1].u_middle.ready`` moved by one site, and on one with
``u_part2`` flipped from FS to S.

Not run
-------

The whole sign-off of the flight top was not run, so ``drc``, ``lvs``,
``routing``, ``antenna``, ``grid``, ``power``, ``ir``, ``clocks``, ``gatesim``,
``equiv``, ``rtl`` and the rest are open for it. The top's flight
views were written by ``make top-flight-abstract`` (three corners, 55 s) but
not read by anything yet, no picture was drawn, and the project's own checks
(flat timing, clock targets, hold-buffer area, idle power, scan shift) were not
run on the flight top. Note that sign-off of the latest top reads hold at
-1.7 ps at FF on one ``scan_in`` path with the base's 5 ps
(``signoff/pending``), so on the closed top the flight's 10 ps will call the
hold repair, which then pads every end under the 6 ps margin.

On the top of 0f33794
---------------------

The script ran again, unchanged except that its shared steps now live in
``flow/top/eco_steps.tcl``, on the routed top of commit 0f33794 with the flight
partition's views (``make top-flight``, 4 threads). That base met hold with
1.7 ps at FF under the flight's 10 ps, short of the 6 ps margin, so hold repair
ran and added most of the cells:

.. code-block:: text

   core cells in the base: 102901
   worst hold before repair: 1.7 ps, margin 6 ps
   added     1225  1.19%
   resized    207  0.20%
   moved        3  0.00%
   nets rerouted: 2674

.. list-table::
   :header-rows: 1

   * - Figure (flow, OpenROAD's extraction)
     - Base, base constraints
     - Flight revision
   * - Setup at SS (ps)
     - -15.8 (TNS -0.16 ns)
     - -20.5 (TNS -0.24 ns)
   * - Hold at FF with 10 ps (ps)
     - +1.7
     - +9.2
   * - Data nets over 90 ps
     - not counted
     - 2 (``rebuffer14268/A`` 118.8 ps, ``rebuffer12912/A`` 117.2 ps)
   * - Clock pins over 90 ps
     - ``clk_trunk_up_2/A`` 97.3 ps
     - the same, untouched by the ECO

The first sizing round read -67.6 ps after the hold buffers and slew repair,
and the next two took it back to -20.5 ps. Two data nets stay over the flight
limit and the clock trunk's first segment over 90 ps, as in the base. ``make
top-flight-equiv`` proved the flight netlist EQUIVALENT (21 s), now that the
clock gate copies keep one enable buffer, and ``make top-flight-places``
passed on 19,646 registers and 12 macros. The flight sign-off checks were not
run on this revision, so its ``frozen``, ``goals``, ``slack`` and
``electrical`` figures are open.

On the signed-off base of 117f85a
---------------------------------

``make top-flight`` ran the same script on the base layout of 117f85a, which
signs off. Before the ECO, timed with the flight constraints on OpenROAD's
extraction: setup +10.7 ps, worst hold -4.0 ps with 10 ps of uncertainty,
114 data nets over 90 ps (worst ``net13377``, 116.7 ps), no clock pin over
90 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After the ECO
   * - Setup at SS (ps)
     - +10.7
     - +1.1
   * - Hold with 10 ps (ps)
     - -4.0
     - +10.2 at FF
   * - Data nets over 90 ps
     - 114
     - 0 (none over 85 ps)
   * - Cells added, resized, moved
     - -
     - 1,786 (1.69%), 408 (0.39%), 0

The ECO rerouted 3,962 nets. ``make top-flight-equiv``: EQUIVALENT.
``make top-flight-places``: PASS on 19,753 registers and 12 macros, none
moved, flipped, resized or removed.

The whole sign-off of this flight revision (``runs/signoff_oilbird_ctm_flight.txt``)
passed 22 checks, frozen and electrical among them, and failed slack on one
hold path at FF with 10 ps of uncertainty::

   fail hold/func/FF: -0.000615 ns (at least 0), scan_in[66] to u_fifo2.input_last$_DFF_P_/SI; 1 of 40320 endpoints miss

The run was then killed by the kernel for want of memory during its DRC (its
own process held 14 GB while the flight's idle power check and a second ECO
ran beside it), so drc, routing, clocks, sdc, constrained, exceptions, levels
and goals were not reached. The base flow gives the ingest and scan inputs
15 ps of extra hold margin, since sign-off measures them from another
reference register, but the ECO did not. It does since da4d75d.

Project checks of this flight revision (make's check targets with the flight
inputs, one by one, since ``make own-checks-flight`` started to rebuild the
base through its inner makes and was stopped): scan shift passes on all 68
chains, clock targets pass at every corner and mode, hold buffers 4.53% of the cell area, SLVT
share 9.53%, idle power 13.0% (32.74 of 251.19 mW of cells at TT). Flat timing fails: hold -0.6 ps at FF on the same ``scan_in[66]``
path, and -2.6 ps of setup on ``ingest1_ready``, whose path carries three
hold buffers and which sign-off's own slack check met.

The ECO of da4d75d was then run on the base of 3bc7f46 in a second build
folder: worst hold before its repair +7.3 ps (margin 6 ps, so no hold
buffer), 1,527 cells added (1.44%), 483 resized (0.45%), none moved;
``make top-flight-places`` passes on 19,753 registers and 12 macros. Sign-off
``--only lock,slack,frozen,goals,electrical,placement`` on it: placement,
frozen and electrical pass; every slack item passes (setup +3.6 ps at SS,
hold +9.1 ps at FF), and the check failed only on the flight's stale setup
row that that folder's pending file still held; goals 1.85% added or
resized and none moved, with the bench figure unmeasured in that run::

   setup/func/SS | 0.003604 ns (at least 0), u_parser2.u_slice.main_word[87]$_DFFE_PP_/QN to u_link_switch.g_hop[2].u_hop.entry_word[2][87]$_DFF_P_/D
   hold/func/FF | 0.009052 ns (at least 0), u_fifo0.input_data[60]$_DFF_P_/QN to u_fifo0.u_lo.u_macro/wdata_in[60]

That revision has had no whole sign-off run.

Flight ECO on the base of d3bae0c, and the ECO of 35bc366
---------------------------------------------------------

``make signoff`` in a fresh checkout of d3bae0c built the flight top with the
ECO of da4d75d, byte-identical to the run above (worst hold +7.3 ps before
repair, 1.44% added, 0.45% resized, none moved), and its flat timing read the
output ``ingest1_ready`` 2.5 ps short at SS (run record make_signoff). The
path from ``u_fifo1.ready_q`` carries three hold buffers there, two on the
base; the ECO's own last report read the worst setup +0.3 ps, with that output
not among the ten worst paths of ``clk_ingest``.

The ECO read its constraints right after the database, before any parasitics,
and the port budgets count from the register that the constraints choose
nearest the mean clock arrival when they are read. The ECO of 35bc366 reads
the extracted parasitics first, as flat timing does. Run in a second build
folder on the same base (a copy of the fresh checkout's base and flight
partition), its first trial had no setup margin in the sizing rounds:

.. list-table::
   :header-rows: 1

   * - ECO
     - worst hold before repair
     - added
     - resized
     - moved
     - ECO's last setup
     - flat timing, setup at SS
     - flat timing, hold at FF
   * - da4d75d (make signoff of d3bae0c)
     - +7.3 ps
     - 1.44%
     - 0.45%
     - 0
     - +0.3 ps
     - -2.5 ps
     - +6.4 ps
   * - parasitics first, no setup margin
     - -3.3 ps
     - 2.06%
     - 0.60%
     - 1
     - 0.0 ps
     - 0.0 ps
     - +6.4 ps
   * - 35bc366 (parasitics first, 3 ps setup margin)
     - -3.3 ps
     - 2.06%
     - 0.61%
     - 3
     - +0.2 ps
     - +0.2 ps
     - +6.4 ps

With the parasitics first, the ECO's last report and flat timing read the same
worst setup. The worst hold before repair falls from +7.3 to -3.3 ps, since
the ingest inputs' hold budgets now count from another reference register, and
the repair adds hold buffers on them; the worst setup paths are then the
ingest inputs ``ingest0_data[67]`` (+0.2 ps), ``ingest3_data[88]`` (+0.9 ps)
and ``ingest3_data[105]`` (+1.4 ps), whose delay the hold buffers set, so the
3 ps margin is not reached there. The cells moved are logic cells
(``_086033_``, an inverter, in both trials); ``make top-flight-places``
passes on 19,753 registers and 12 macros, ``make top-flight-equiv`` reads
EQUIVALENT. The ECO of 35bc366 was run twice in that folder, the second time
after a change of comments only, with the same counts and flat timing.

Project checks of the flight top of 35bc366 (make own-checks-flight with
the top's checks): scan shift passes on all 68 chains, clock targets pass at
every corner and mode (insertion up to 634.1 ps at SS, skew across levels
102.4 ps, clock slew 72.9 ps), hold buffers 4.97% of the cell area, SLVT share
9.19%, idle power 13.0% (32.74 of 251.346 mW of cells at TT).

Sign-off ``--only slack,frozen,goals,electrical,placement -j 12`` on that
flight top: placement, frozen (ports, pins, outline, logic, clock tree),
electrical (worst data slew 84.6 ps at SS) and every slack item pass; setup
+0.3 ps at SS, on the same ingest input as the flow and flat timing read, and
hold +9.6 ps at FF with 10 ps; the output ``ingest1_ready`` +66.5 ps. Goals
read 2.61% added or resized and 0.003% moved, and fail only on the bench
figure, which that partial run does not measure::

   setup/func/SS | 0.000276 ns (at least 0), ingest0_data[67] to u_fifo0.input_data[67]$_DFF_P_/D
   hold/func/FF | 0.009567 ns (at least 0), u_fifo0.input_data[58]$_DFF_P_/QN to u_fifo0.u_lo.u_macro/wdata_in[58]

The ingest inputs are now held between their hold budget, with the base's
extra 15 ps of hold margin on them, and their setup budget. That margin was
added because the flow read their hold from another reference register than
sign-off; with the parasitics read first, the reason may no longer hold, and
a smaller margin would give their setup room. Not tried yet.

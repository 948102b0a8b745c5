Flat timing and clock-tree checks
=================================

We time the top with its four partition copies linked flat, so that paths
across the partition boundary are timed on both levels' own wires, and we
measure the clock-tree targets that sign-off does not: insertion delay, skew
within each copy and across levels, and the slew at every pin of the clock
tree. ``checks/flat.mk`` holds both targets:

.. code-block:: text

   make flat-timing      # setup and hold, func and shift, SS and FF
   make clock-targets    # insertion, skew and clock slew, func and shift, SS, FF and TT

Every session is one run of the layout tool with four threads, one mode and
one corner, as sign-off runs it. A session that cannot read, link or time its
inputs writes a FAIL line and stops, and a session that ends without figures
fails the target. All sessions run even after one has failed.

How the design is read
----------------------

The partition's netlist and the top's netlist are read together and linked
with the module hierarchy kept, so ``u_part0`` to ``u_part3`` stay instances
and each gets the partition's SPEF under its own path (``read_spef -path``).
The top's SPEF is read for the rest. Nets that cross the boundary then carry
both halves of their wire. On the provisional tree of the demonstrations
below, the net from the top's ``_044130_`` into ``u_part0/rebuffer883`` grew
from 2.4 fF to 2.9 fF once the partition SPEFs were in, and the warning about
loads not joined to their drivers went away.

The top's SDC of the mode is read with clocks propagated. The partition's SDC
derates its SRAMs twice as much as the cells because they have a typical view
only. The top's SDC sees the partition as a block and cannot say so, so in the
flat view we take the ``set_timing_derate`` lines that name library cells from
the partition's SDC of the same mode.

The SDCs count their port budgets from ``at_mean_arrival``. That proc gives
``-clock CLK -reference_pin PIN`` (the register nearest the mean clock
arrival) only when ``clock_tree_built`` is set before the SDC is read, and a
bare ``-clock CLK`` otherwise. With clocks propagated, a bare clock makes every
port path count from the ideal edge at 0 ps, which moves each budget by the
whole insertion delay. On a provisional tree (see the demonstrations below)
this made a difference of about 400 to 600 ps:

.. list-table::
   :header-rows: 1

   * - Path
     - ``clock_tree_built`` not set
     - ``clock_tree_built`` set
   * - Output ``ingest0_ready``, setup
     - -377.8 ps
     - +47.5 ps
   * - Input ``out0_ready`` into ``u_out0.u_skid``, setup
     - +529.4 ps
     - -85.3 ps

The checks therefore set the flag and read the SPEFs before the SDC, and read
the SPEFs again after it, because a ``set_load`` that comes after
``read_spef`` is timed wrongly until the SPEF is read once more.

In the flat view the mean is taken over the registers of both levels, while
the top's own sign-off, with the partitions as blocks, takes it over the top's
registers alone. Port paths in the flat view can therefore differ from the
top's sign-off by the gap between the two means (about 22 ps at FF in the
preview).

Every driver that has no parasitics, or has loads left out of its network, is
counted against the SPEF that should hold it (the copy's own for pins under a
copy). The allowance is ``FLAT_UNANNOTATED_MAX``, 0 by default, for each SPEF.
A driver with no load at all, such as an unused ``CON`` output of a full adder,
has no wire to extract and is not counted. The routed partition has six of
these.

Inputs and limits
-----------------

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_PART_NETLIST``, ``FLAT_PART_SPEF``
     - ``build/ctm_partition/final/ctm_partition.{v,spef}``
   * - ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``
     - ``build/oilbird_ctm/final/oilbird_ctm.{v,spef}``
   * - ``FLAT_PART_ABSTRACT``
     - ``build/ctm_partition/abstract`` (LEF and one Liberty view a corner)
   * - ``FLAT_UNANNOTATED_MAX``
     - 0
   * - ``FLAT_VIEWS``, ``FLAT_MODES``, ``FLAT_CORNERS``
     - ``flat partition top``, ``func shift``, ``SS FF``
   * - ``CLOCK_MODES``, ``CLOCK_CORNERS``
     - ``func shift``, ``SS FF TT``
   * - ``CLOCK_INSERTION_MAX``
     - 650 ps
   * - ``CLOCK_SKEW_PARTITION_MAX``, ``CLOCK_SKEW_LEVELS_MAX``
     - 60 ps, 120 ps
   * - ``CLOCK_MACRO_LEAD_MAX``
     - 40 ps
   * - ``CLOCK_SLEW_MAX``
     - 90 ps

An empty SPEF variable reads no SPEF, and the annotation check then fails.

Flat timing
-----------

Each session writes ``figures.tsv``, ``setup.rpt`` and ``hold.rpt`` (the three
worst paths of every group in full, then up to 200 failing endpoints),
``annotation.rpt`` and ``verdict.txt`` into ``build/checks/flat/VIEW_MODE_CORNER/``.
The target collects them into ``build/checks/flat/figures.tsv`` (WNS, TNS and
failing endpoints for setup and hold) and ``comparison.tsv``.

The flat view fails on any negative setup or hold slack. It also splits its
figures by part: every endpoint is charged to the copy that holds it, or else
to the top. The comparison sets each copy beside the partition timed alone
with its own SDC, and the top's part beside the top timed with the
partition's LEF and Liberty view of the same corner. The levels timed alone
fail only when they cannot be read or annotated, because sign-off judges their
slack.

Clock targets
-------------

The sinks are the loads of the clock nets whose cells drive no clock net
themselves: register clock pins and macro clock pins. The insertion delay is
the late rise arrival at each sink, from the clock's port, with the SDC's
derates and without CRPR. Skews compare late arrivals too, so that they give
the imbalance of the tree and not the spread between early and late derates.
``report_clock_skew`` in ``clock.rpt`` gives the launch-to-capture figure
with uncertainty and CRPR.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sinks
     - Limit
   * - ``insertion``
     - every register and macro of the clock
     - 650 ps
   * - ``skew_u_partN``
     - the registers of one copy
     - 60 ps
   * - ``skew_levels``
     - every register of the clock, top and copies together
     - 120 ps
   * - ``macro_lead_G``, ``macro_lag_G``
     - the macros of a copy (or of the top) against its earliest register
     - 40 ps early, and no later than the group's skew limit
   * - ``slew``
     - every pin of the tree: the port, buffers, inverters and clock gates on
       both sides, and the sinks
     - 90 ps

The plan measures the 60 ps at the registers and lets the macros be clocked
up to 40 ps early, so the macros are judged by their own window and not by
the skew figures. ``clk_ingest`` has registers at the top only, so its
``skew_levels`` is the skew of its one tree, held to 120 ps because no tighter
limit names it. It never meets ``clk_core`` in a timed path other than the
bounded crossings.

Runs
----

The top had no routed database when these runs were made, so no figure below
comes from the final top.

.. list-table::
   :header-rows: 1

   * - Design read
     - Target
     - Result
     - Time
   * - Placed netlists (partition of 00:16, top of 20:08), no tree, no SPEF
     - both
     - fail, as they must: every driver unannotated, the unbuffered clock net
       gives 19.9 ns of insertion
     - 86 s for 12 sessions, 84 s for 6
   * - Routed partition of 00:30 alone
     - flat-timing, partition view
     - pass
     - 4 to 5 s a session
   * - Routed partition of 00:30 and the top's clock-tree checkpoint of 00:40
       with its wires estimated on M6 and M7 (preview)
     - both
     - fail (below)
     - flat view 17 to 23 s a session and 115 s for 12, clock 17 to 25 s a session and 128 s for 6

The routed partition timed alone with its own SDC and SPEF:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +0.6 ps
     - +23.2 ps
   * - func, FF
     - +121.0 ps
     - +10.7 ps
   * - shift, SS
     - +9,291.6 ps
     - +23.2 ps
   * - shift, FF
     - +9,412.0 ps
     - +10.7 ps

The partition's own final report gives +2.9 ps of setup and +21.3 ps (SS) and
+9.9 ps (FF) of hold, from its extraction in the same session. We have not
traced the 2.3 ps of setup between the two.

The preview, flat against each level alone (func):

.. list-table::
   :header-rows: 1

   * - Corner, part
     - Setup, flat
     - Setup, alone
     - Hold, flat
     - Hold, alone
   * - SS, top
     - -144.2 ps
     - -144.2 ps
     - +4.2 ps
     - +11.7 ps
   * - SS, each copy
     - +5.1 ps
     - +0.6 ps
     - +24.0 ps
     - +23.2 ps
   * - FF, top
     - +131.8 ps
     - +131.8 ps
     - -14.2 ps
     - +6.6 ps
   * - FF, each copy
     - +214.3 ps
     - +121.0 ps
     - +10.8 ps
     - +10.7 ps

The flat hold miss at FF is the port path from ``out1_ready`` into
``u_out1.u_skid.select[0]``. Its input delay counts from
``u_link_switch.g_part[3].u_middle.entry_data[0][118]`` at 352.9 ps in the
flat view, and from ``entry_data[1][124]`` at 374.8 ps in the top alone, so the
same path has about 22 ps more hold slack there. Timed alone, the partition's
worst setup paths start at its input ports under the 400 ps budget. In the
flat view those paths start at the top's registers, and the copies gain
4.5 ps at SS.

The preview's clock figures (func and shift agree):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - TT
   * - ``clk_core`` insertion
     - 772.7 ps (over)
     - 447.1 ps
     - 565.5 ps
   * - ``clk_core`` skew in each copy
     - 27.8 ps
     - 19.2 ps
     - 21.2 ps
   * - ``clk_core`` skew across levels
     - 94.7 ps
     - 58.7 ps
     - 70.2 ps
   * - ``clk_core`` macro lead and lag in each copy
     - -9.6 / 26.5 ps
     - -3.8 / 17.5 ps
     - -4.8 / 20.0 ps
   * - ``clk_core`` slew
     - 85.3 ps
     - 69.5 ps
     - 71.9 ps
   * - ``clk_ingest`` insertion
     - 560.5 ps
     - 329.2 ps
     - 413.8 ps
   * - ``clk_ingest`` skew
     - 14.4 ps
     - 31.3 ps
     - 23.7 ps
   * - ``clk_ingest`` slew
     - 70.4 ps
     - 62.1 ps
     - 63.5 ps

The latest ``clk_core`` sink at SS is the top's
``u_out1.u_skid.entry_data[1][237]`` at 772.7 ps, and the earliest (early
arrival) is ``u_part0/u_part_out.queue[7][260]`` at 587.0 ps. The worst clock
slew is at the input of ``clk_part_u_part3``. Every preview session also fails
on 526 unannotated drivers of the top, which come from the estimated SPEF.

Failure demonstrations
----------------------

Each check was seen to fail on a bad input. The commands ran from the
repository's root with ``make -f Makefile -f checks/flat.mk``, and the
``FLAT_OUT`` or ``CLOCK_OUT`` of each went into ``build/checks/demo/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure
   * - Missing input
     - defaults, before the top's ``final/`` existed
     - ``FAIL flat func SS: cannot read build/oilbird_ctm/final/oilbird_ctm.v``
   * - Link
     - ``FLAT_PART_NETLIST`` set to a file with no module
     - ``FAIL flat func SS: link of oilbird_ctm failed``, no module
       ``ctm_partition`` having been read
   * - Annotation
     - ``FLAT_VIEWS=partition FLAT_PART_SPEF=`` on the routed partition
     - ``FAIL partition func SS: 55450 drivers of partition unannotated,
       allowance 0 (first clk_core)``
   * - Slack
     - the preview
     - ``FAIL flat func SS: ... setup WNS -144.2 ps`` and ``FAIL flat func FF:
       ... hold WNS -14.2 ps``
   * - Figures of every session
     - ``FLAT_VIEWS="partition bogus"``
     - ``flat summary: no figures from bogus_func_SS``
   * - Insertion
     - the preview
     - ``clk_core insertion 772.7 ps, limit 650 ps``
   * - Insertion, skews, macro window, slew
     - a provisional tree, with ``CLOCK_INSERTION_MAX=600
       CLOCK_SKEW_PARTITION_MAX=10 CLOCK_SKEW_LEVELS_MAX=40
       CLOCK_MACRO_LEAD_MAX=2 CLOCK_SLEW_MAX=75``
     - ``clk_core insertion 642.0 ps, limit 600 ps``, ``skew_u_part0 14.7 ps,
       limit 10 ps``, ``skew_levels 48.5 ps, limit 40 ps``,
       ``macro_lead_u_part0 2.7 ps, limit 2 ps``, ``macro_lag_u_part0 14.2
       ps, limit 10 ps``, ``slew 79.8 ps, limit 75 ps``

The same provisional tree passes every clock target at the default limits
(with ``FLAT_UNANNOTATED_MAX`` raised for its estimated SPEFs). It was built
from the placed checkpoints of 20:08 in a session of its own with estimated
wires, only to give these checks a tree to read, and is not part of the flow.

Open
----

- No figure comes from the routed top yet. ``make flat-timing clock-targets``
  with the default variables times it once ``build/oilbird_ctm/final/`` is
  there.
- The preview's top wires are placement estimates, and its 526 unannotated
  drivers are those of the estimate.
- The split by part charges each endpoint by its pin slack, and its counts
  can differ by a few tens from the whole view's, which come from the timer's
  own totals.
- The checks do not judge the SDC's warnings (names that match nothing),
  which sign-off checks.
- During one run the partition's abstract was being rewritten, and the top
  view could not read its LEF. That run was not used.

Own target checks, first readings
=================================

Four targets are not judged by the sign-off command, so the project measures
them itself with the scripts in ``checks/``: the partition's starting
utilization, the area of the hold buffers, the share of SLVT cells and the idle
cell power. We ran all four on the placed checkpoints of both levels, which
have no clock tree, no hold repair and no parasitics, and then on the first
routed layout of each level.

The flow was being run again while we worked, and each level's ``5_place.v``
on disk was older than its ``5_place.odb``. We therefore copied
``1_floorplan.odb`` and ``5_place.odb`` of each level to
``build/checks/placed/`` and wrote each netlist again from its copied database
(``write_verilog`` in the router). The routed layouts were copied to
``build/checks/final/`` in the same way.
Each target writes its report to ``build/checks/<level>/``, and make
variables point the targets at the copies, for example::

   make part-slvt CHECK_PART_DB=build/checks/placed/ctm_partition/5_place.odb
   make top-idle-power CHECK_TOP_NETLIST=build/checks/placed/oilbird_ctm/5_place.v \
     CHECK_PART_NETLIST=build/checks/placed/ctm_partition/5_place.v CHECK_TOP_SPEF= CHECK_PART_SPEF=

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``ctm_partition``
     - ``oilbird_ctm``
   * - Utilization at the floorplan
     - 63%, held to +/- 1 point (partition only)
     - 62.8% (5,656 um2 of cells, 11,236 um2 of macros, 26,889 um2 of core)
     - 68.3%, no target
   * - Utilization at placement
     - reported only
     - 68.6%
     - 70.5%
   * - Hold buffers
     - under 7% of cell area
     - one (``hold17823``, a BUFx2 from placement), 0.1 um2, 0.00%
     - none
   * - SLVT cells
     - at most 32%
     - 8,927 of 51,375 (17.4%)
     - none of 87,685
   * - Idle cell power against full load, TT
     - at most 15%
     - 0.159 mW against 11.602 mW (1.4%)
     - 17.415 mW against 94.656 mW (18.4%), **fails**

Utilization counts standard cells and macros over the core, with taps, fillers
and decaps left out. The floorplan rounds the core up to whole sites and to
pairs of rows, which costs the partition 0.2 point here and at most about 0.3,
so a starting figure more than a point from 63% means that something other than
rounding set the outline. Cell area for the hold buffers is that of the standard
cells without taps, fillers, decaps and macros. A hold buffer is an instance
whose name matches ``HOLD_PATTERNS`` (``hold*``, as the repair names them) or
any delay cell (``HB*``).

Idle power
----------

The workload run (``+test=workload``) is simulated in Verilator on the level's
netlist. At the partition level ``dut.u_part0`` is the netlist and the rest is
RTL. At the top, the top and all four partitions are netlists. On both levels
the bench passed on the netlists with the same figures as on the RTL:

.. code-block:: text

   FIGURE sustained_rate_pct 99.93
   FIGURE load_start_ns 425.175
   FIGURE load_end_ns 1514.199
   FIGURE idle_start_ns 1656.708
   FIGURE idle_end_ns 2720.208
   BENCH PASS

Each window's activity goes to OpenSTA as a SAIF of cell pins, read with the
level's functional SDC at TT and without parasitics. Cell power is the
standard cells' internal, switching and leakage power (the sequential,
combinational and clock groups). The macros are reported beside it and are not
part of the ratio:

.. code-block:: text

   ctm_partition
   load  cells 11.602 mW (internal 6.465, switching 5.023, leakage 0.114), macros 4.531 mW
   idle  cells 0.159 mW (internal 0.006, switching 0.000, leakage 0.153), macros 2.062 mW
   idle / full-load cell power 1.4%, limit 15%

   oilbird_ctm
   load  cells 94.656 mW (internal 62.599, switching 31.563, leakage 0.493), macros 59.815 mW
   idle  cells 17.415 mW (internal 16.746, switching 0.000, leakage 0.669), macros 36.181 mW
   idle / full-load cell power 18.4%, limit 15%
   FAIL idle power: 18.4% of full load is over 15%

The partition's root gate closes during the idle window, and only four of its
8,406 flops still see a clock. At the top, the idle power is almost all clock-pin
power of flops that are not behind any gate. Counted from the idle window's
activity, the flops that still get a clock edge are:

.. list-table::
   :header-rows: 1

   * - Block
     - Flops clocked while idle
     - Flops
   * - ``u_crossbar``
     - 4,596
     - 4,596
   * - ``u_link_switch``
     - 1,960
     - 1,960
   * - ``u_status``
     - 1,117
     - 1,117
   * - ``u_fifo0`` to ``u_fifo3`` (ingest side)
     - 452 each
     - 917 each
   * - ``u_out0`` to ``u_out3``, ``u_parser0`` to ``u_parser3``
     - 0
     - 563 and 482 each
   * - each partition
     - 4
     - 8,406

The plan's idle estimate of about 11% assumed that the top gates the core side
of each link and each output stage. The crossbar and link switch slices added
for the top's timing are on the ungated clock, and they alone hold about 6,500
flops. Putting them behind the gates of the output stages and links is the
obvious fix, and it was not tried here.

Two things are missing from these figures. With no clock tree, the tree's own
power is in neither window. With no SPEF, the switching power counts pin
capacitance only, which lowers the full-load figure far more than the idle
one. The routed top, below, passes at 10.7%.

The routed layouts
------------------

We then ran the checks on copies of both levels' first routed layouts, as they
stood in ``final/`` during this work, with their SPEF files. The top ran with
the partition's routed netlist and SPEF in each of its four copies. Hold
buffers at the top fail:

.. list-table::
   :header-rows: 1

   * - Target
     - ``ctm_partition``
     - ``oilbird_ctm``
   * - Utilization at the floorplan
     - 62.8%
     - 68.4%, no target
   * - Utilization, routed (taps, fillers and decaps left out)
     - 69.8%
     - 71.9%
   * - Hold buffers
     - 2,065, 169.8 um2 of 7,521.5 um2 (2.26%)
     - 19,887, 1,606.6 um2 of 15,469.3 um2 (10.39%), **fails**
   * - SLVT cells
     - 8,682 of 54,499 (15.9%)
     - none of 110,114
   * - Idle cell power against full load, TT
     - 0.204 mW against 36.951 mW (0.6%)
     - 26.505 mW against 247.463 mW (10.7%)
   * - Macros, full load and idle (not in the ratio)
     - 62.997 and 2.062 mW
     - 307.366 and 36.181 mW

.. code-block:: text

   hold buffers by name (hold*) 19887, other delay cells (HB*) 0
   hold buffers 19887, 1606.6 um2, 10.39% of cell area, limit under 7%
   FAIL hold buffers take 10.39% of cell area, not under 7%

The top's hold buffers are BUFx2 (14,475) and BUFx4 (5,376) cells in 7,287
chains, so a repaired path got 2.7 buffers on average. Of the pins at the
chains' ends, 1,139 are flop D pins, 1,066 scan inputs, 393 regfile inputs and
the rest logic inputs. The plan expected 3 to 6%, mostly at the
macro inputs, so the scan and register paths of the top's slices need a look
before the flight ECO takes its own share.

With the clock tree and the wires, the top's full-load cell power rises from
94.7 to 247.5 mW and its idle power from 17.4 to 26.5 mW, of which 9.1 mW is the
tree, so the ratio falls to 10.7%. The flops listed above still draw the same
16.7 mW while idle. At the partition the whole tree lies behind the root gate,
and the idle power hardly moves.

Run times on four threads were 6 to 7 minutes for the partition's Verilator
build, 4 s a run and 3 minutes for OpenSTA. For the top they were 22 minutes,
35 s a run and 11 to 16 minutes for OpenSTA, with or without the SPEF files.

Seen to fail
------------

Every check was run once on a bad input and stopped with a non-zero exit and a
message. ``P`` stands for
``CHECK_PART_FLOORPLAN=build/checks/placed/ctm_partition/1_floorplan.odb
CHECK_PART_DB=build/checks/placed/ctm_partition/5_place.odb`` and ``N`` for
``CHECK_PART_NETLIST=build/checks/placed/ctm_partition/5_place.v``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make part-utilization P UTILIZATION_TOLERANCE=0.1``
     - ``FAIL utilization 62.8% is more than 0.1 point from 63.0%``
   * - ``make part-utilization CHECK_PART_FLOORPLAN=.../no_such.odb``
     - ``FAIL utilization: database .../no_such.odb is missing``
   * - ``make part-hold-area P HOLD_PATTERNS=*``
     - ``FAIL hold buffers take 100.00% of cell area, not under 7%``
   * - ``make part-hold-area CHECK_PART_DB=.../no_such.odb``
     - ``FAIL hold buffers: database .../no_such.odb is missing``
   * - ``make part-slvt P SLVT_LIMIT=10``
     - ``FAIL SLVT share 17.38% is over 10%``
   * - ``make part-slvt CHECK_PART_DB=checks/targets.mk``
     - the router's error that the file is not a database
   * - ``make top-slvt CHECK_TOP_DB=.../no_such.odb``
     - ``FAIL SLVT share: database .../no_such.odb is missing``
   * - ``make part-idle-power N CHECK_PART_SPEF= IDLE_POWER_LIMIT=1``
     - ``FAIL idle power: 1.4% of full load is over 1%``
   * - ``make part-idle-power N CHECK_PART_SPEF= IDLE_MIN_ANNOTATED=100.1``
     - ``FAIL idle power: only 100.0% of pins annotated in window load, at least 100.1% needed``
   * - ``make part-idle-power CHECK_PART_NETLIST=.../no_such.v``
     - ``sha256sum: .../no_such.v: No such file or directory``
   * - ``make part-idle-power N CHECK_PART_SPEF=.../no_such.spef``
     - ``FAIL idle power: input .../no_such.spef is missing``

The top-level idle check failed on its own, as shown above.

Readings on the routed layouts
------------------------------

``make checks`` on the final layouts of the build of commit 225f5b5 (the
same layouts that sign-off judged), with parasitics:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``ctm_partition``
     - ``oilbird_ctm``
   * - Utilization at the floorplan
     - 63%, held to +/- 1 point (partition only)
     - 62.8%
     - 68.4%, no target
   * - Utilization routed
     - reported only
     - 69.8%
     - 71.9%
   * - Hold buffers
     - under 7% of cell area
     - 2,065, 169.8 um2, 2.26%
     - 19,887, 1,606.6 um2, **10.39%, fails**
   * - SLVT cells
     - at most 32%
     - 8,682 of 54,499 (15.9%)
     - none of 110,114
   * - Idle cell power against full load, TT
     - at most 15%
     - 0.204 mW against 36.951 mW (0.6%)
     - 26.505 mW against 247.463 mW (10.7%)

The top's hold buffers pad paths between registers whose clocks arrive far
apart: the top's gated branches come up to 200 ps after its other registers
(see the clock-tree record). The idle figure at the top fell from 18.4% at
placement to 10.7% routed, because the full-load power grew with the clock
tree and the wires far more than the idle power did.

Not checked
-----------

The routed figures come from one run of the flow, copied while the flow went
on, and are not those of a signed-off layout. The gate-level models are the
platform's RVT models, also used for the LVT and SLVT cells, with flops, latches
and clock gates modelled by us. With the platform's own flop models, flops
behind the partition's root gate raced the ungated ones and the bench failed.
The simulation is two-state and without delays, so glitches are not counted.

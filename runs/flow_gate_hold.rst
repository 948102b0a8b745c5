Flow gate with hold and listed figures
======================================

The flow gate is the only check of routed timing in ``make ci``. It timed setup
at SS alone, so a routed level that missed hold or removal, at FF or at SS,
passed CI, and hold was first judged by ``make signoff``. It also printed
``LISTED`` for any figure under a key of ``signoff/pending``, so a listed miss
could grow without limit, and the flight levels read the base levels' keys.

The gate now reads each mode (``func``, ``shift``) once a corner, as a timing
mode of its own with one scene: SS views for setup, hold and removal, FF views
for hold and removal. The level's own SDC gives the hold uncertainty (5 ps in
the base SDCs, 10 ps in the flight SDCs). Hold findings stand under keys of
their own, ``<level>_hold_<group>_ss`` and ``_ff`` (``_shift_`` in scan
shift), and the flight gates prefix their keys with ``<level>_flight``. A
listed slack holds only while it is no more than 3 ps worse than the ``WNS``
figure in its row, a listed count only while it does not grow, and a row
whose figure cannot be read holds nothing.

What was run
------------

The gate of a0325da on the routed layouts of 83dac8e, built by ``make ci`` in
a fresh clone on 2026-12-28 (build of 00:35 to 00:57 UTC), and the gate of
83dac8e (``make ci``'s own gate run) on the same layouts.

.. code-block:: text

   flow gate of ctm_partition on .../ctm_partition/final/ctm_partition.odb (routed, clocks propagated)
   worst setup slack at SS by mode and path group:
     func   core_clk              0.8 ps  spare_q[61]$_DFFE_PP_/D
   worst hold and removal slack by mode, corner and path group:
     func   SS core_clk             21.2 ps  rst$_DFF_P_/D
     func   FF core_clk             11.4 ps  u_part_out.queue[5][199]$_DFFE_PP_/SI
   STALE   ctm_partition_setup_core_clk: nothing fails under this row of signoff/pending

   flow gate of oilbird_ctm on .../oilbird_ctm/final/oilbird_ctm.odb (routed, clocks propagated)
     func   clk_core             16.2 ps  u_out3.main_word[96]$_DFFE_PP_/D
     func   clk_ingest           21.2 ps  u_fifo3.input_data[60]$_DFF_P_/D
     func   FF clk_core             13.0 ps  u_out0.main_word[169]$_DFFE_PP_/SI
     func   FF clk_ingest           15.1 ps  u_fifo0.u_hi.u_macro/wdata_in[49]

.. list-table::
   :header-rows: 1

   * - Level
     - Gate of 83dac8e (SS views alone)
     - Gate of a0325da
     - Sign-off of the same layouts (27e23b6 build)
   * - ctm_partition setup at SS
     - -8.2 ps
     - +0.8 ps
     - +1.1 ps
   * - ctm_partition hold at FF
     - not timed
     - +11.4 ps
     - +11.3 ps
   * - oilbird_ctm setup at SS
     - +3.9 ps
     - +16.2 ps
     - +11.7 ps
   * - oilbird_ctm hold at FF
     - not timed
     - +13.0 ps
     - +12.8 ps

The partition's 9 ps between the old gate and sign-off, which the pending row
put down to the layout tool's extraction, went away when both corners'
libraries were read, as the flow's own stages from the clock tree on read
them (the same layout and extraction give -8.2 ps with the SS views alone and
+0.8 ps with both); the partition's path was not traced further. On the top,
the data path delays do not change, but the constraints' port budgets start
from another reference register: the sign-off command's
SDC procedure picks the register whose clock arrival lies nearest the mean at
every corner of the session. On the top's worst path (``out3_ready`` to
``u_out3.main_word[96]``) the launch reference moved from 585.0 ps to
572.7 ps, which is the whole 12.3 ps between +3.9 and +16.2 ps. The gate
still reads the top 4.5 ps above sign-off's figure; sign-off's worst top
endpoint was not read (its report is not kept), so that gap is not traced.

Seen to fail
------------

The partition's layout with the functional SDC followed by
``set_clock_uncertainty -hold 40`` and four pending files:

.. list-table::
   :header-rows: 1

   * - Pending rows
     - Verdict
   * - none for hold
     - ``FAIL ctm_partition_hold_core_clk_ff: WNS -23.6 ps ... 8357 endpoints`` and ``FAIL ..._ss: WNS -13.8 ps``, exit 1
   * - ff at -15.0 ps, ss at -10.0 ps
     - both ``FAIL ... (listed at -15.0 ps, tolerance 3.0 ps)``, exit 1
   * - ff at -21.0 ps, ss as "about ten ps short"
     - ff ``LISTED (row -21.0 ps)``; ss ``FAIL ... (its row gives no figure to hold it to)``, exit 1
   * - the same rows, gate run as the flight partition
     - ``FAIL ctm_partition_flight_hold_core_clk_ff`` and ``_ss``: the base rows do not list the flight keys, exit 1

Left open
---------

The kit's FF views give the A to Y arcs of the RVT XOR2x1, XOR2x2, XNOR2x1
and XNOR2x2 under other timing groups than the SS views that the netlist
links, and the timer passes those four arcs by at FF (warning STA-1122, also
in the flow's own stages). Hold at FF through them is not timed by the gate,
which names them in its report. Sign-off times hold with its own views.

First layout judged
-------------------

The layout of the port repairs (b20dc47, record of the port repairs'
layout) is the first that the gate judged with hold. The partition has no
finding (setup +0.5 ps, hold +10.4 ps at FF). The top has five, all on output
and ``out*_ready`` paths, whose budgets start from the reference register
that the mean-arrival procedure of the SDC picks in the layout tool's session; the
sign-off command's slack check on the same layout passes there. They stand
in ``signoff/pending`` with their figures:

.. code-block:: text

   LISTED  oilbird_ctm_hold_clk_core_ff: WNS -9.7 ps, TNS -208.9 ps, 59 endpoints, worst at u_out2.main_word[65]$_DFFE_PP_/D (row -9.7 ps)
   LISTED  oilbird_ctm_hold_clk_core_ss: WNS -2.5 ps, TNS -7.0 ps, 5 endpoints, worst at u_out2.main_word[65]$_DFFE_PP_/D (row -2.5 ps)
   LISTED  oilbird_ctm_setup_clk_core: WNS -15.0 ps, TNS -214.1 ps, 35 endpoints, worst at out3_data[152] (row -15.0 ps)
   LISTED  oilbird_ctm_shift_hold_clk_core_ff: WNS -9.7 ps, TNS -205.1 ps, 57 endpoints, worst at u_out2.main_word[65]$_DFFE_PP_/D (row -9.7 ps)
   LISTED  oilbird_ctm_shift_hold_clk_core_ss: WNS -2.2 ps, TNS -5.6 ps, 5 endpoints, worst at u_out2.main_word[65]$_DFFE_PP_/D (row -2.2 ps)
   flow gate: 5 findings, all listed

A try at timing the top on the parasitics that its last stage writes (the
flow's own extraction in OpenROAD) instead of the layout tool's was stopped:
read by name for the scenes, the file left 109,045 nets without parasitics,
so the gate keeps the layout tool's extraction.

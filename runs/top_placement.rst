Top-level placement at full size
================================

The top ``oilbird_ctm`` was placed with the four partitions as blocks from the
partition's abstract, at 709 ps on ``clk_core`` and 800 ps on ``clk_ingest``,
SS, 5% derates, 21 ps of setup uncertainty, clocks ideal. The partitions leave
the top's own logic strips of about 47 um north and south, a west column of
about 36 um and an east column of 30 um, so a hop between the strips is 300 to
600 um of wire that has to go round the partitions.

First run
---------

The RTL as first written closed its handshakes in one cycle across the die.
Sorted by start and end, the 4,420 failing endpoints were:

.. code-block:: text

   593 u_link_switch.g_part -> u_link_switch.g_part
   450 u_out2.u_skid.skid_valid -> u_crossbar.g_part
   224 u_status.full_q -> u_status.queue_entry
   199 u_crossbar.g_part -> u_out2.u_skid.skid_data
   187 u_parser3.out_data -> u_link_switch.g_part
   144 u_status.queue_count -> u_status.response_data
    67 u_reset.core_rst_n -> u_crossbar.g_port

The worst path ran from the status queue's full flag, over the whole die to a
parser and back into the queue's count (1,116 ps of arrival against 649 ps).

Register slices
---------------

Every long hop was made register to register, with the backpressure
registered too: a two-entry slice on each parser's output that already knows
which partitions may take its packet, a second slice beside the input pins of
the two partitions far from every link, two-entry skids with a registered
ready at the crossbar and the output stages, status requests and answers
through registers, and one registered reset copy for each region. The rate in
the workload run stayed at 99.93%. Placement varies from run to run by some
100 ps at this stage, so each figure below is one run.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS clk_core
     - TNS
     - Failing endpoints
     - Synthesized cells
   * - First integration (20:00)
     - -467.9 ps
     - -501.8 ns
     - 4,420
     - 42,691
   * - Register slices (commit 427d2e4)
     - -347.1 ps
     - -92.2 ns
     - 1,423
     - 60,577

The flops that the slices add are bounded by the scan plan: 14 core chains of
at most 1,000 flops hold 14,000, and the sliced top has 13,840.

Wire estimate
-------------

Placement estimates every wire with one mean resistance of about 32 ohm/um,
the value of the lower metal. The top's long nets run in the strips and
channels, where the router gives them M6 and M7 (12 ohm/um). We placed the
same netlist with the wire estimate taken from M6 and M7. WNS came to -92 ps
(50 endpoints) and, with a higher repair effort, -76 ps (42 endpoints); no
electrical fault was left. That figure is an estimate, so we routed both
placements globally and timed them with each layer's own resistance:

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS at global route
     - TNS
     - Overflowed edges
   * - Mean wire of the platform
     - -377.7 ps
     - -224.6 ns
     - 33,809
   * - M6 and M7 estimate
     - -273.7 ps
     - -87.6 ns
     - 30,091
   * - M6 and M7, output pins spread over 280 um
     - -286.6 ps
     - -56.9 ns
     - 31,218

The estimate from M6 and M7 holds up better at global route, because repair
then buffers the long nets for the layers that they get, so the flow now uses
it for the top. It is still far from the -35 ps that placement should reach,
and the global route overflows: the worst spot is the middle of the east
column (164 to 170% of what detailed routing can fill), where the crossbar,
the four output stages and 1,109 output pins meet. Spreading the pins did not
move it, so the cause is the logic in the 30 um column, not the pins. We then gave
the crossbar room: the partitions, narrower than planned, were moved west so
that the east column is 46 um and the west one about 20 um.

.. list-table::
   :header-rows: 1

   * - East column
     - WNS at placement
     - WNS at global route
     - TNS at global route
     - Overflowed edges
     - Tightest spot
   * - 30 um
     - -92.1 ps
     - -273.7 ps
     - -87.6 ns
     - 30,091
     - 164%, middle of the east column
   * - 46 um
     - -108.9 ps
     - -259.0 ps
     - -83.4 ns
     - 9,600
     - 115%, where the channels cross

The flow now uses the 46 um column. The build of commit 89e7eda, which also
changed the ingest FIFO's head mux, placed at -79.2 ps (219 endpoints) and
came to -236.2 ps, -79.5 ns and 14,254 overflowed edges at global route, now
worst in the narrowed west column (114%). A few lines of RTL move the placed
figure by 100 ps or more at this stage, so we compare settings at global
route. The flow gate times the placement with the platform's mean wire and
reads -226.3 ps. Timing is still set by the hops between
the strips: the next step is to take that crossing out of the link switch's
arbiters for partitions 1 and 3, which needs more scan chains for the extra
slice flops.

Not run: clock tree, routing, hold, and sign-off beyond ``--early`` (which
passed lock, placement taps, exceptions, constrained and sdc).

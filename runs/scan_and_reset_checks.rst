Scan shift and reset checks
===========================

Two checks were added and run. ``make scan-shift-part`` and ``make scan-shift-top``
shift every scan chain of a level's netlist in Verilator. ``make reset-xcheck``
starts the RTL top in the four-state simulator with every register unknown,
applies the minimum reset and then looks for unknown outputs. Both were seen to
fail on deliberately broken inputs, which are listed at the end.

Scan shift
----------

The netlist runs in shift mode as the shift constraints and the interface
specification (section Test mode) set it up: ``scan_en`` is 1, which also opens
every clock gate through its test enable. Both reset pins are held high, the
ingest links are idle and every output port is ready. At the top both clocks
come from one source, since no chain crosses a domain. The top reads its own
netlist and the partition's, so chains 0 to 47 run through the four partition
instances.

Each chain first takes 2,048 zeros and then 2,048 ones. The cycle on which the
step reaches ``scan_out`` gives the chain's length, and the level that the zeros
leave at ``scan_out`` gives its inversion, because every SDFH stage inverts. The
length must equal the flow's report. Then every chain takes 0011 followed by its
own pseudo-random bits, twice the longest chain plus 64 cycles in all, and every
bit at ``scan_out`` must equal the bit sent exactly one chain length earlier,
inverted as the flush found. A chain whose pattern is wrong is searched for the
delay at which the pattern does come out, or reported as never showing it.

Verilator has no X, so four copies of the netlist run side by side. They start
from all zeros, all ones and two random states. A ``scan_out`` bit on which they
disagree depends on the start state and is failed as an X. An unknown that
reaches ``scan_out`` from a single source is always caught, because the zero
and one copies differ on it.

The expected lengths come from ``reports/scan_chains.rpt`` of each level. The
top does not write that report yet, so the top runs took chains 48 to 63 from a
copy of the top's floorplan check report of 20:20 (``make top-check``, which
prints the same lines with the clock added) and chains 0 to 47 from the
partition's report. The harness reads both line formats.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Chains and lengths
     - Build
     - Simulation
     - Result
   * - ``ctm_partition``
     - ``final/ctm_partition.v`` of 00:30 (routed, with clock tree and fill)
     - 11 of 701, 1 of 694
     - 179 s, 1.0 GB
     - 1.8 s
     - pass
   * - ``ctm_partition``
     - ``5_place.v`` written at 00:42 from the placement of 00:28
     - 11 of 701, 1 of 694
     - 207 s, 0.9 GB
     - 1.5 s
     - pass
   * - ``oilbird_ctm``
     - ``5_place.v`` of 20:08 with the partition's ``5_place.v`` of 00:42
     - 44 of 701, 4 of 694, 14 of 681, 2 of 814
     - 682 s, 3.4 GB
     - 15.2 s
     - pass
   * - ``oilbird_ctm``
     - ``5_place.v`` of 20:08 with the partition's ``final/ctm_partition.v``
     - as above
     - 495 s, 3.5 GB
     - 9.8 s
     - pass

A whole top run takes 8 to 12 minutes, almost all of it in the build. The
simulation itself takes 10 to 15 s. Every build used 4 jobs. The chains of 701 and
681 flops invert and those of 694 and 814 do not, so the inversion of every
chain is that of its flops alone.

Cell models
~~~~~~~~~~~

The first partition run used the platform's Verilog cell models. It took 23
minutes to build, and six chains came out short with the pattern at the short
length. A test of three flops, the middle one behind a clock gate, showed the
cause. The platform's models pass clock and data through the delayed copies of
their timing checks, and Verilator evaluates these so that the gated flop takes
its neighbour's new value in the same edge, so the stage drops out. The models
are now written from the Liberty functions of the RVT, LVT and SLVT cells
(``checks/scan/liberty_cells.py``), with the integrated clock gate as a latch open
while the clock is low and an AND. The same three flops then took three cycles.

.. list-table::
   :header-rows: 1

   * - Chain of ``ctm_partition``
     - Report
     - Platform's models
     - Liberty models
   * - 5, 6, 10
     - 701
     - 700
     - 701
   * - 7
     - 701
     - 695
     - 701
   * - 9
     - 701
     - 694
     - 701
   * - 11
     - 694
     - 692
     - 694
   * - Build time
     -
     - 1,408 s
     - 207 s

All 169 combinational RVT cells were compared with the platform's models for
every input value in Icarus, with no mismatch, and a deliberately changed
``AO21x1`` model gave four. The sequential cells were not compared that way;
the shift runs and the three-flop test cover the scan flop and the clock gate.

Reset
-----

``tb/reset_xcheck.sv`` starts ``oilbird_ctm`` from power-up with both clocks
running (709 and 800 ps) and both reset pins low, and releases them together
after 12.8 ns, the minimum of the interface specification (section Clocks and
resets). Every register starts unknown. The ingest links stay idle and every
output port is ready. From release on, the bench samples every output at each
rising edge of its clock for 1,000 core cycles (886 ingest cycles): valid,
ready, last, ``out0_status``, ``scan_out``, and the data and tags of every port.
The specification gives data and tags no exception while valid is low, so they
are held to the same rule. The bench also fails if an ingest ready has not
risen within 8 cycles of release, or if a port shows valid with every link idle.

The RTL passed: no output was unknown in any checked cycle, and the data and
tags were known from the first cycle after release. A run takes 0.2 to 0.4 s.

Failure demonstrations
----------------------

Scan shift, on a scratch copy of the partition's placed netlist in which the
scan input of ``g_bank[0].u_sram.access_q`` skips ``g_bank[0].u_sram.write_q``
and the clock of ``u_baq_unpack.s1_window[258]`` is tied low::

   make -f checks/scan_shift.mk scan-shift-part BUILD=build/checks/scan/mutant/b \
     SCAN_PART_NETLIST=build/checks/scan/mutant/ctm_partition_mutant.v \
     SCAN_PART_REPORT=build/ctm_partition/reports/scan_chains.rpt

.. code-block:: text

   FAULT: chain 8: scan_out is X after 2048 zeros
   FAULT: chain 0: flush gives 700 flops, the report 701
   FAULT: chain 0: 370 of 1466 bits wrong, the first in pattern cycle 700
          chain 0 shows the pattern after 700 cycles, not inverted
   FAULT: chain 8: scan_out is X in pattern cycle 1
   FAULT: chain 8: 1080 of 1466 bits wrong, the first in pattern cycle 1
          chain 8 never shows the pattern at scan_out
   SCAN SHIFT FAIL: 5 faults

The good netlist's simulation, run on bad copies of the report
(``scan_shift --chains 12 --report FILE``), failed each time:

.. list-table::
   :header-rows: 1

   * - Report
     - Message
   * - chain 3 given as 700 flops
     - ``FAULT: chain 3: flush gives 701 flops, the report 700``, and the pattern
       found after 701 cycles
   * - chain 4 given as "seven hundred flops"
     - ``chain line not understood``, then ``no reported length for chain 4``
   * - no file
     - ``cannot read the scan report``, then no length for any chain

``make -f checks/scan_shift.mk scan-shift-top`` with its defaults stops with
``No rule to make target 'build/oilbird_ctm/final/oilbird_ctm.v'``, because the
top has no final netlist yet. The cell generator stops on a clock gate type it
does not know (``ICGx1_ASAP7_75t_R: cannot model its statetable group
(latch_negedge_precontrol)``) and on a Liberty file without cells.

Reset, on a scratch copy of the RTL whose ``ctm_skid_buffer`` no longer resets
``entry_valid``::

   make reset-xcheck RESET_XCHECK_RTL="build/checks/reset/mutant/rtl/*.v build/checks/reset/mutant/rtl/macros/*.v"

.. code-block:: text

   FAULT out0 tags in 1000 cycles, first at 13.246 ns: pol xx, tile xxxxxxxx, fill xxxxxxxx
   FAULT out0_data in 1000 cycles, first at 13.246 ns: unknown bits, valid 0
   FAULT out0_valid in 996 cycles, first at 16.082 ns: x
   ... (the same for ports 1 to 3)
   RESET XCHECK FAIL (exit 1, 0.3 s)

Not checked
-----------

The top has no final netlist or ``scan_chains.rpt`` yet, so ``scan-shift-top``
fails with its defaults. The top runs used the placed netlist of 20:08, which is
older than the top's current placement, and the lengths of its floorplan check.
Shift was simulated without delays, with the top's two clocks in phase and the
resets released, so hold and skew along the chains are left to timing, and
shifting under reset was not tried. The reset check covers the RTL only, with
one release time for both pins, so a release of one pin alone or at another
phase is left to the testbench's reset runs.

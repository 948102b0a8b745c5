Verification findings of the first full pass
============================================

We went through the testbench, the scan shift simulation, the equivalence jobs
and the mutants that survived the last sign-off runs, and held each against the
interface specification. This record gives the runs behind the rows FP-1 to
FP-8 of the design review (section Review of the first full pass). Most runs
used the 64-bit routed netlists in ``build/`` (top ``final/oilbird_ctm.v`` of
01:46, partition ``final/ctm_partition.v`` of 01:53) and the RTL of c44a928
that they were built from. While we worked, the top moved to 68 scan bits
(7b0c1ec) and a routed top of 07:44 appeared, and the runs on that netlist are
named as such.

Scan pins in functional mode
----------------------------

The functional constraints give every path from ``scan_in`` and to
``scan_out`` two cycles (section Scan ports of ``oilbird_ctm_func.sdc``). That
is safe only if nothing in the design takes ``scan_in`` while ``scan_en`` is
low, and if nobody reads ``scan_out`` in functional mode. Flush and pattern
cannot show the first, because they run with ``scan_en`` high.

The scan shift simulation now ends with a functional hold. Three more copies of
the netlist are built from one seed, so they start in one state, macros
included. All three shift the same pseudo-random bits into every chain, and then
run with ``scan_en`` low. Copies A and B see ``scan_in`` at zero. Copy T sees
every ``scan_in`` bit toggle in every cycle, ending high. Then all three unload
their chains, and every bit at ``scan_out`` is compared. The outputs of the
design (valid, ready, last and status bits, and a fold of data and tags) are
compared in every hold cycle too. A against B shows that the run repeats, and
A against T that ``scan_in`` reached no flop and no output. The hold runs once
for a single cycle and once for 64 cycles (``SCAN_HOLD``). The single cycle is
the one that sees every first flop, because a longer hold lets clock gates
close.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Build
     - Simulation
     - Flush, pattern and hold
   * - ``ctm_partition``
     - 11 of 701, 1 of 694
     - 214 s, 1.0 GB
     - 3.4 s
     - pass
   * - ``oilbird_ctm``
     - 44 of 701, 4 of 694, 6 of 988, 8 of 989, 2 of 814
     - 701 s, 4.0 GB
     - 29.6 s (18.9 s before the hold)
     - pass

The top run was ``make scan-shift-top`` with both netlists marked old
(``-o build/oilbird_ctm/final/oilbird_ctm.v -o build/ctm_partition/final/ctm_partition.v``),
because the layout stamps would otherwise have rebuilt both levels. The
partition run was ``make scan-shift-part`` in the same way.

To see the hold fail, we copied the partition's netlist and tied the scan
enable of ``u_write_packer.entry[1][265]``, the first flop of chain 3, to 1:

.. code-block:: text

   make SCAN_BUILD=build/ver_full/scan_fault SCAN_PART_NETLIST=build/ver_full/fault/ctm_partition.v scan-shift-part

   FAULT: chain 3: hold of 1 cycles with scan_en low takes scan_in, flop 0 from scan_in differs
       3     701    701        odd     pass  takes scan_in
   SCAN SHIFT FAIL: 1 faults

Flush and pattern passed on that copy, since the broken flop shifts correctly.
The 64-cycle hold did not see it either, because by its last cycle the
partition's root clock gate had closed, so the single-cycle hold is the one to
keep.

For ``scan_out`` the question is who reads it. The multicycle paths end at the
``scan_out`` ports, and no register inside the design captures from a top-level
output, so no internal path is relaxed. In both routed netlists every
``scan_out`` bit is driven by one cell output and read by no cell input (64 and
12 drivers, no readers), and a copy with a buffer added on ``scan_out[5]``
showed one reader. That count was a one-off script, not a standing check. What
remains is the receiver outside, which the specification must bind. We propose
for section Test mode of the interface specification: "``scan_in`` and
``scan_out`` carry data only while ``scan_en`` is high. In functional mode the
design ignores ``scan_in``, and ``scan_out`` must not be sampled."

The hold covers the two loaded states and the lengths of 1 and 64 cycles. It
does not prove independence for every state, it does not look at macro contents
except through the flops that read them, and a flop behind a gate that stayed
closed in both holds is not tried. The timing of the paths is left to sign-off.

Equivalence of the top with x held to the RTL
---------------------------------------------

The top's equivalence job let an x of the RTL take any value that served,
because the ingest FIFO read its three-entry queue at a fourth index. Commit
c44a928 picks the head by an explicit mux, so we took the setting out of the
top's job file under ``tools/`` and ran the equivalence again. The target's
netlist and views were marked old, so only the check ran:

.. code-block:: text

   make -o build/oilbird_ctm/final/oilbird_ctm.v -o build/oilbird_ctm/synth/oilbird_ctm.v \
     -o build/ctm_partition/abstract/ctm_partition_SS.lib top-equiv

The result was equivalent, with ``scan_en`` held at 0, the RTL free to start in
any state and the 12 macros and partitions compared at their pins.

.. list-table::
   :header-rows: 1

   * - Job
     - Result
     - Wall time
     - Memory
   * - x of the RTL free (run of 02:54)
     - equivalent
     - 17.6 s
     - 1.39 GB
   * - x held to the RTL
     - equivalent
     - 16.7 s
     - 0.98 GB

No place needed the setting, so it stays out.

The routed top of 07:44 (68 scan bits, with SLVT cells in its clock trees) was
refused at first, because the top's job read only the RVT and LVT libraries.
With the SLVT libraries added to the job the check ran, but gave no answer
within its budget, and the same job with the setting put back did not either:

.. list-table::
   :header-rows: 1

   * - Netlist and job
     - Result
     - Wall time
     - Memory
   * - 07:44, x held to the RTL
     - no answer, 81,211 compare points undecided
     - 1,800 s
     - 2.1 GB
   * - 07:44, x of the RTL free (copy of the job in ``build/ver_full/eq68_dc``)
     - no answer
     - 1,800 s
     - 2.5 GB

So the setting is not what holds the new top back. Its netlist has 310 more
registers and latches than the reference (19,806 against 19,496), probably the
clock gates that 2493c8a copies beside their registers in layout. The
equivalence of the 68-bit top is open.

Mutant survivors
----------------

The last sign-off runs left four survivors at each level. We read each change
against the RTL and asked whether any legal input shows it at the ports. The
testbench may not reach inside the design (sign-off's design check fails a
bench that names ``dut.``), so an assertion must stand on the ports alone.

Reset release
~~~~~~~~~~~~~

Top mutant 15 ties the first stage of the core domain's synchronizer of
``rst_ingest_n`` to 1. The hold of the output ports then ends one core cycle
early. The bench already allowed two edges of a port's clock for a reset's
assertion to reach the hold (the synchronizer's output register and the hold
register). Release passes the synchronizer's two stages as well, so the bench
now fails any ``ingest*_ready`` or ``out*_valid`` that is high on one of the
first four edges of its clock after both pins are high. At the ingest side this
bites on every release, because ready rises on the fifth edge. At the core side
it needs a beat waiting when the hold ends, which reset_ingest has.

Run on sign-off's mutated netlist of the top (its bench build command, with the
new bench, in ``build/ver_full/mut_top``), reset_ingest fails with the mutant
and passes without it:

.. code-block:: text

   obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=reset_ingest +period_ns=0.709 +signoff_mutant=15
   %Error: tb_oilbird_ctm.sv:181: reset_ingest: out0_valid high on edge 4 after the resets end

The other eleven runs pass with this mutant, and all twelve pass without any.
The same change made by hand in a copy of the RTL (``build/ver_full/rtl15``)
fails reset_ingest in the simulator with the same message and passes
reset_core. A copy of the bench that printed the ports around each release
showed every ingest ready low on edges 1 to 4 and high on edge 5, in every
release of five runs, so the bound is exact at that side.

The specification gives the rise of ready within 8 cycles but no earliest
edge. We propose to add to section Clocks and resets: "``ingest*_ready`` and
``out*_valid`` stay low on the first four rising edges of their own clock
after both reset pins are high."

Survivors that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it does
     - Verdict
   * - top 12
     - ``ctm_ingest_fifo.v:50``, bit 0 of ``u_fifo2.consumed_seen`` stuck at
       0
     - The ingest side counts one packet more as waiting whenever the
       consumed count is odd, so ``ingest2_ready`` falls at 29 waiting packets
       instead of 30.
     - remains; the specification gives no depth
   * - top 23
     - ``ctm_clock_gate.v:9``, clock inverted at ``u_part3``'s gate
     - Partition 3 runs on the falling edge. Its ports are registered on both
       sides, so it answers half a cycle sooner and works in simulation.
     - remains; a timing fault
   * - top 95
     - ``ctm_bank_scheduler.v:320``, busy of ``u_part0`` stuck at 1
     - The partition's gate never closes, and ``in_ready`` rises while idle,
       so a packet's first beat is taken one cycle sooner.
     - remains; power and latency only
   * - partition 10
     - ``ctm_clock_gate.v:9``, test enable inverted at the gate
     - The gate is open in every cycle.
     - remains; power only
   * - partition 21
     - ``ctm_tile_control.v:351``, busy stuck at 1
     - As top 95.
     - remains; power and latency only
   * - partition 6
     - ``ctm_write_packer.v:77``, ``advance`` set to 1 in reset
     - After reset ``advance`` takes 1 on the first edge either way, and in
       reset every register that it enables is either reset itself or holds
       data that no valid flag points at.
     - equivalent
   * - partition 91
     - ``ctm_baq_unpack.v:236``, a pulse's mode, length and tag loaded on
       every group
     - The tile control pads a cut pulse to its full length, so every beat
       that a group reads from the ring belongs to the current pulse and
       carries the same fields. The first group loads them in both versions.
     - equivalent

The three that sign-off proved equivalent hold up:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
   * - top 11
     - ``ctm_partition.v:113``, ``spare_q`` loaded on every push
     - When the push goes to the head, the spare is left empty, and an empty
       spare is never read.
   * - top 20
     - ``ctm_out_stage.v:58``, ``~in_ready`` dropped from ``u_out1.busy``
     - Out of reset the skid buffer is not ready only while it holds two
       entries, when ``stage_valid`` is high anyway, and in reset the gate
       enable already has ``~out_rst_n``.
   * - top 30
     - ``ctm_link_slice.v:42``, bit 1 of ``first - base`` stuck at 1
     - It changes only the test for zero. When ``first`` equals the base, the
       offset from ``first`` equals the offset from the base, so the window
       is the same. Bit 7, which gives the direction, is untouched.

The FIFO survivor and the clock-gate survivors need a written rule before any
test can catch them. We propose these:

* Top 12. For section Ingest links: "Each link buffers 128 beats. While the
  link's packets that the core side has not yet taken number fewer than 30 and
  hold fewer than 124 beats, ``ingestK_ready`` is high, apart from resets; it
  falls within three cycles once either limit is reached." A case would then
  hold one data packet at its link (tile two ahead of the base) and send
  one-beat packets behind it, counting the beats taken before ready falls.
* Top 95 and partition 21 and 10. The interface specification has no clock
  gate at all, and a gate that stays open is not visible at any port, so the
  bound belongs in the plan (section Clock gating and idle power): "Each
  gate closes within 8 core cycles once its unit has no input, no tile and no
  beat in flight." It could be checked by an own bench with hierarchical
  references, outside sign-off. Until then the idle power check measures the
  gates of the design as built.

Top 23 is left to static timing, which would time the partition's port paths
in half a cycle (354 ps against budgets of 400 ps on each side).

The mutants checks were run again with the new bench, from a clean export of
the committed tree with the changed ``tb/`` on top, because ``rtl/`` held
another engineer's uncommitted edits at the time:

.. code-block:: text

   signoff run signoff/oilbird_ctm.toml -j 4 --only bench,mutants --out build/signoff/ver_top_mutants
   signoff run signoff/ctm_partition.toml -j 4 --only bench,mutants --out build/signoff/ver_part_mutants

Both passed their bars, and the only change is mutant 15, now caught by
reset_ingest. The draw is the same as in the last sign-off runs, since it comes
from the text of the RTL.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Last sign-off run
     - With the new bench
     - Survivors now
   * - top, all
     - 27 of 30 (3 proved equivalent)
     - 28 of 30 (93.3%)
     - 12, 23
   * - top, control
     - 19 of 20 (1 set aside)
     - 19 of 20 (95%)
     - 95
   * - partition, all
     - 27 of 30 (1 set aside)
     - 27 of 30 (90%)
     - 6, 10, 21
   * - partition, control
     - 19 of 20 (1 set aside)
     - 19 of 20 (95%)
     - 91

The top's mutants took 758 s and the partition's 314 s, with 4 jobs. The bench
check passed at both levels, in 56 s and 105 s.

We ran both again on the committed tree of b38987e (68 scan bits and the link
hops), into ``build/signoff/ver_top_mutants_68`` and ``ver_part_mutants_68``.
The top's mutants check stopped at once: ``the RTL uses ctm_link_hop, which is
not defined with those ports``, because ``designs/oilbird_ctm.json`` does not
list ``rtl/ctm_link_hop.v``. With the file added to the export's copy alone,
the top caught 28 of 30 and 19 of 20 (774 s). The survivors are the same
changes under new numbers (13 for the FIFO, 24 for the inverted gate clock,
95), the synchronizer mutant is number 17 and caught by reset_ingest, and one
new mutant in ``ctm_link_hop.v`` was proved equivalent. The partition gave the
same result as before (275 s).

Scan port width
---------------

The top will grow to 68 scan bits, with core chains on ``scan_in[65:0]`` and
the two ingest chains on ``[67:66]``. The shift harness kept the port in a
64-bit word and refused more than 64 chains, and the wrappers and both benches
declared 64 bits. The wrappers now carry 128 bits and connect the low
``SCAN_CHAINS`` of them to the netlist. ``checks/scan_shift.mk`` reads that
count from the netlist's own ``scan_in`` declaration, and the harness takes it
from the wrapper, so ``--chains`` is only a cross-check. The harness does not
care which chains are core and which are ingest, since both clocks come from
one source.

The runs in the first section are on the 64-bit netlist. The routed top of
07:44 already has 68 bits, so we ran it too, from copies of both netlists and
both scan reports in ``build/ver_full/net68``:

.. code-block:: text

   make SCAN_BUILD=build/ver_full/scan68 SCAN_TOP_NETLIST=build/ver_full/net68/oilbird_ctm.v \
     SCAN_PART_NETLIST=build/ver_full/net68/ctm_partition.v SCAN_TOP_REPORT=build/ver_full/net68/scan_chains.rpt \
     SCAN_PART_REPORT=build/ver_full/net68/part_scan_chains.rpt scan-shift-top

   scan oilbird_ctm: building the shift simulation of ... with 68 chains
      65     981    981        odd     pass  pass
      66     814    814       even     pass  pass
      67     814    814       even     pass  pass
   SCAN SHIFT PASS: 68 chains

Its chains are 44 of 701 and 4 of 694 through the partitions, 14 of 980 and
4 of 981 in the top's core, and 2 of 814 on the ingest clock. The build took
805 s and 4.1 GB, the simulation 53.4 s.

The testbench ties ``scan_in`` low with ``'0`` and leaves ``scan_out`` open, so
it takes any width, also when sign-off builds it. The reset bench reads
``scan_out``, so it declares ``SCAN_CHAINS`` bits, which ``make reset-xcheck``
takes from ``rtl/oilbird_ctm.v`` (64 where the define is missing). On the
68-bit RTL of the current tree, ``tb/run_bench.sh`` and ``make bench-sim``
passed 12 of 12, and ``make reset-xcheck`` passed with 68 bits.

Not checked
-----------

The equivalence of the 68-bit top is open, as above, and so is the missing
``rtl/ctm_link_hop.v`` in the top's design description. The FIFO depth and the
clock-gate bound stay open until the specification and the plan state them,
and so do mutants 12, 23, 95, 10 and 21. The functional hold simulates two
loaded states, not every state.

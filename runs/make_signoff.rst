make signoff from a fresh checkout
==================================

Commit 1274833 (RTL with PR-8 and PR-9)
---------------------------------------

``make signoff`` (``SIGNOFF_JOBS`` 8, ``SIGNOFF_LANES`` 4) in a fresh clone of
commit 1274833 beside the working tree, so that the lock check compares the
locked limits, with an empty HOME and an empty ``build/`` (a link to a new
cache folder), on 2026-12-29 from 15:11 to 17:42 UTC (2 h 31 min), on a
machine set up anew that day. The target ended with exit status 0. The
commit holds the mended RTL of d4af5b8 and cea84fc and the finish stage
that reads clock pins at TT (run record reset_bypass_layout). The base
top's final DEF is byte-identical with that of the working build of the same
tree.

.. code-block:: text

   make signoff: signoff-part PASS
   make signoff: signoff-top PASS
   make signoff: signoff-part-flight PASS
   make signoff: signoff-top-flight PASS
   make signoff: own-checks PASS
   make signoff: own-checks-flight PASS
   make signoff: handoff PASS

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Figures
   * - signoff-part
     - SIGNOFF PASS, 28 checks (lock included)
     - setup +2.1 ps at SS, hold +10.3 ps at FF, power 103.3 mW
       (runs/signoff_ctm_partition.txt)
   * - signoff-part-flight
     - SIGNOFF PASS, 29 checks
     - setup +2.1 ps, hold +7.9 ps with 10 ps; ECO 1.51% of cells added or
       resized, none moved (runs/signoff_ctm_partition_flight.txt)
   * - signoff-top
     - SIGNOFF PASS, 29 checks
     - setup +0.9 ps at SS, hold +10.3 ps at FF, clock pins 48.1 ps at TT
       (19,982 pins), port registers within 26.1 ps of the mean, IR 1.93%,
       power 538.0 mW (runs/signoff_oilbird_ctm.txt)
   * - signoff-top-flight
     - SIGNOFF PASS, 30 checks
     - setup +4.4 ps, hold +8.0 ps with 10 ps; ECO 2.04% of cells added or
       resized, 0.002% moved (runs/signoff_oilbird_ctm_flight.txt)
   * - own-checks
     - PASS
     - scan shift 12 and 69 chains, four-state reset, FIFO depth, gate
       closing (16 gates stopped 6, 0, 9 and 10 cycles after idle), flat timing
       setup +0.4 ps at SS and hold +9.9 ps at FF, clock targets at SS, FF
       and TT in both modes (``clk_core`` insertion up to 640.8 ps at SS),
       utilization 62.8%, hold buffers 2.24% and 3.34%, SLVT 15.24% and
       9.43%, idle power 0.6% and 13.4% (33.45 of 249.54 mW)
   * - own-checks-flight
     - PASS
     - scan shift 12 and 69 chains, flat timing setup +2.6 ps at SS and hold
       +8.0 ps at FF with 10 ps, clock targets (insertion up to 638.5 ps),
       hold buffers 2.94% and 4.08%, SLVT 15.05% and 9.32%, idle power 0.6%
       and 13.4% (33.45 of 250.26 mW)
   * - handoff
     - PASS
     - views of both levels and both revisions with their manifest

Flat timing of the flight revision timed each level alone too, for
comparison: the flight top with the flight partition's views read hold
-2.4 ps at FF on 13 output ports (``out3_data[27]`` and others), where the
flat view reads +8.0 ps and sign-off's slack check of the flight top reads
the outputs' hold +33.8 ps at FF. The check reports the level-alone figures
and judges only the flat view. Each session picks its own reference
register for the port budgets, which may explain the difference; it was not
traced further.

After the target ended, ``signoff run --release -j 8`` ran in the same
checkout on its build, one at a time and each with its own ``--out``: the
partition (17:48 to 18:04 UTC, SIGNOFF PASS, 29 checks), the flight partition
(18:04 to 18:19, SIGNOFF PASS, 30 checks) and the top (18:19 to 19:18,
SIGNOFF PASS, 30 checks, levels included), lock and record among the checks
(runs/release_ctm_partition.txt, runs/release_ctm_partition_flight.txt,
runs/release_oilbird_ctm.txt) and the flight top (19:18 to 20:15, SIGNOFF
PASS, 31 checks; runs/release_oilbird_ctm_flight.txt).

``.ci/run`` of 1274833 in another fresh clone with an empty HOME, started
beside the release runs at 17:44 UTC: exit status 0 in 41 min 56 s.

Commit 967396d (repaired RTL)
-----------------------------

``make signoff`` (``SIGNOFF_JOBS`` 8, ``SIGNOFF_LANES`` 4) in a fresh clone of
commit 967396d beside the working tree, so that the lock check compares the
locked limits, with an empty HOME and an empty ``build/`` (a link to a new
cache folder), on 2026-12-28 from 14:35 to 17:07 UTC (2 h 32 min), on a
machine set up anew that day. The target ended with exit status 0. Beside it,
``.ci/run`` of the same commit ran in another fresh clone (below), so both
built the layouts side by side. The commit holds the port repairs of the RTL,
the top's finish stage with its last block (4de69f7) and the flight ECO of
c122e47; the commits after 4de69f7 change records and documents only.

.. code-block:: text

   make signoff: signoff-part PASS
   make signoff: signoff-top PASS
   make signoff: signoff-part-flight PASS
   make signoff: signoff-top-flight PASS
   make signoff: own-checks PASS
   make signoff: own-checks-flight PASS
   make signoff: handoff PASS

The four sign-offs ran with ``--record``. Their verdicts and every figure
equal those of the whole runs of the same layouts on the earlier machine's
working tree (the same lines in another order, times aside), and
runs/signoff.csv came out unchanged; the excerpts in runs/signoff_*.txt are
now this run's.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Figures
   * - signoff-part
     - SIGNOFF PASS, 28 checks (lock included)
     - setup +2.1 ps at SS, hold +10.3 ps, power 103.0 mW
       (runs/signoff_ctm_partition.txt)
   * - signoff-part-flight
     - SIGNOFF PASS, 29 checks
     - setup +2.1 ps, hold +7.9 ps with 10 ps; ECO 1.51% of cells added or
       resized, none moved (runs/signoff_ctm_partition_flight.txt)
   * - signoff-top
     - SIGNOFF PASS, 29 checks
     - setup +1.4 ps at SS, hold +10.85 ps at FF, power 538.0 mW
       (runs/signoff_oilbird_ctm.txt)
   * - signoff-top-flight
     - SIGNOFF PASS, 30 checks
     - frozen and goals pass (runs/signoff_oilbird_ctm_flight.txt)
   * - own-checks
     - PASS
     - scan shift 12 and 69 chains, four-state reset, FIFO depth, gate
       closing (16 gates stopped 3, 0, 9 and 10 cycles after idle), flat timing
       setup +1.0 ps at SS and hold +10.4 ps at FF, clock targets at SS, FF
       and TT in both modes, utilization 62.8%, hold buffers 2.24% and 5.18%,
       SLVT 15.24% and 9.67%, idle power 0.6% and 13.0% (32.80 of 252.69 mW)
   * - own-checks-flight
     - PASS
     - scan shift 12 and 69 chains, flat timing setup +1.8 ps at SS and hold
       +7.9 ps at FF with 10 ps, clock targets, hold buffers 2.94% and 5.65%,
       SLVT 15.05% and 9.73%, idle power 0.6% and 12.9% (32.80 of 253.31 mW)
   * - handoff
     - PASS
     - views of both levels and both revisions with their manifest

After the target ended, ``signoff run --release -j 10`` ran on each of the
four configurations in the same checkout on its build, one at a time and each
with its own ``--out``, from 17:23 to 19:22 UTC. Each gave SIGNOFF PASS with
lock and record among its checks: partition 29 checks, flight partition 30,
top 30 (levels included) and flight top 31
(runs/release_ctm_partition.txt, runs/release_ctm_partition_flight.txt,
runs/release_oilbird_ctm.txt, runs/release_oilbird_ctm_flight.txt). These
verdicts and the make signoff above make 967396d release 1.0.

``.ci/run`` of 967396d in a fresh clone with an empty HOME, from 14:50 to
15:36 UTC: exit status 0 in 45.5 minutes. Its routed partition
(8_route.def) and its top's routed and final DEF, GDS, database and netlist
are byte-identical with those of the make signoff above (SHA-256); the top's
SPEF differs only in its date line. A first start of ``.ci/run`` under
``env -i`` with only PATH and HOME set failed at the partition's synthesis,
since the kit's path (FLOW_HOME) was unset; that start does not stand for
CI, which keeps the machine's environment.

Commit 27e23b6 (release candidate)
----------------------------------

``make signoff SIGNOFF_JOBS=10`` in a fresh clone of commit 27e23b6 that lies
beside the working tree, so that the lock check compares the locked limits,
with an empty HOME and an empty ``build/`` (a link to a new cache folder), on
2026-12-27 from 13:25 to 17:27 UTC (4 h 2 min). The target ended with exit
status 0. The commit adds to d3bae0c the flight ECO that reads the wires'
parasitics before its constraints (35bc366) and the own checks of the FIFO
depth and of clock-gate closing. The GDS of the partition, the flight
partition and the top are the same files as in the run of d3bae0c below
(compared by SHA-256), so the base figures repeat exactly, and the flight
top's GDS is the file that the second build folder of 35bc366 built.

.. code-block:: text

   make signoff: signoff-part PASS
   make signoff: signoff-top PASS
   make signoff: signoff-part-flight PASS
   make signoff: signoff-top-flight PASS
   make signoff: own-checks PASS
   make signoff: own-checks-flight PASS
   make signoff: handoff PASS

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Figures
   * - signoff-part
     - SIGNOFF PASS, 28 checks (lock included)
     - setup +1.1 ps at SS, hold +11.3 ps, power 103.3 mW
       (runs/signoff_ctm_partition.txt)
   * - signoff-part-flight
     - SIGNOFF PASS, 29 checks
     - hold +6.3 ps with 10 ps; 0.02% of cells added or resized, none moved
       (runs/signoff_ctm_partition_flight.txt)
   * - signoff-top
     - SIGNOFF PASS, 29 checks
     - setup +11.7 ps at SS, hold +12.8 ps at FF, power 537.7 mW, the rest as
       in the run of d3bae0c (runs/signoff_oilbird_ctm.txt)
   * - signoff-top-flight
     - SIGNOFF PASS, 30 checks
     - setup +0.3 ps at SS (ingest0_data[67]), hold +9.6 ps at FF with 10 ps, output setup +66.5 ps (ingest1_ready), worst data slew 84.6 ps (limit 90), goals 2.61% of cells added or resized and 0.003% moved, frozen passes; the GDS is the file of the second build folder of 35bc366 (runs/signoff_oilbird_ctm_flight.txt)
   * - own-checks
     - PASS
     - scan shift 12 and 68 chains, four-state reset, FIFO depth, gate
       closing (16 gates), flat timing setup +7.3 ps at SS and hold +9.7 ps at
       FF, clock targets at SS, FF and TT in both modes, utilization 62.8%,
       hold buffers 2.26% and 4.06%, SLVT 15.93% and 9.36%, idle power 0.6%
       and 13.0%
   * - own-checks-flight
     - PASS
     - scan shift 12 and 68 chains, flat timing setup +0.2 ps at SS and hold
       +6.4 ps at FF with 10 ps, clock targets, hold buffers 2.26% and 4.97%,
       SLVT 15.93% and 9.19%, idle power 0.6% and 13.0% (32.74 of 251.35 mW)
   * - handoff
     - PASS
     - views of both levels and both revisions with their manifest

The flight top's flat timing, which failed in the run of d3bae0c, passes by
0.2 ps at SS. It is the ingest inputs that set it, held between their hold
budget (15 ps of extra input hold margin kept from the base) and their setup
budget. That margin was set when the ECO read another reference register,
and it was not tried smaller.

Beside this run, the top's DRC with a second draw ran at low priority with
four threads from 13:00 to 15:29 (runs/drc_second_draw.rst), on the working
tree's build of the same top GDS. A first start of this target at 12:54 on
f32ae49 was stopped at 13:25, after its partition sign-off had passed,
so that the run would include the own checks of 9c3dd07 and 27e23b6.

After the target ended, ``signoff run --release -j 10`` ran in the same
checkout on its build, each with its own ``--out``: the partition gave SIGNOFF
PASS with 29 checks (17:27 to 17:47 UTC) and the flight partition SIGNOFF PASS
with 30 (17:47 to 18:06), lock and record among them
(runs/release_ctm_partition.txt, runs/release_ctm_partition_flight.txt). The
release runs of the top and the flight top have not been run.

Commit d3bae0c
--------------

What was run
~~~~~~~~~~~~

``make signoff SIGNOFF_JOBS=10`` in a fresh clone of commit d3bae0c, in a folder
outside the working tree, with an empty HOME and an empty ``build/``, on
2026-12-27 from 07:07 UTC. Every level of both revisions was built from the
committed files (the base partition and top, the flight ECO of each on its
routed base), the four sign-off configurations were judged one at a time under
the lock, and the project's own checks of both revisions and the hand-off ran
beside them. The layouts it built are byte-identical to those of the working
tree's build of the same flow (the top's GDS, database and netlist and the
partition's GDS compared by SHA-256).

The lock check reads N/A in that clone, since the clone does not lie beside the
folder that holds the locked limits. ``signoff run --only lock`` passes on all
four configurations in the working tree of the same commit (build/signoff/lock_*).

Steps and verdicts
~~~~~~~~~~~~~~~~~~

The target ran from 07:07 to 11:45 UTC (4 h 38 min) and ended with exit
status 2, since one step failed:

.. code-block:: text

   make signoff: signoff-part PASS
   make signoff: signoff-top PASS
   make signoff: signoff-part-flight PASS
   make signoff: signoff-top-flight PASS
   make signoff: own-checks PASS
   make signoff: own-checks-flight FAIL (exit status 2)
   make signoff: handoff PASS


.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Figures
   * - signoff-part
     - SIGNOFF PASS, 27 checks
     - setup +1.1 ps at SS, hold +11.3 ps, power 103.3 mW; about 21 minutes
       (runs/signoff_ctm_partition.txt)
   * - signoff-part-flight
     - SIGNOFF PASS, 28 checks
     - frozen and goals pass (runs/signoff_ctm_partition_flight.txt)
   * - signoff-top
     - SIGNOFF PASS, 28 checks
     - setup +11.7 ps at SS, hold +12.8 ps at FF, output setup +65.6 ps
       (``ingest1_ready``); core port registers within 26.6 ps of their mean at
       SS and 31.2 ps at FF (limit 35.45), ingest port registers within 32.1 ps
       (limit 40); clock-pin slew 50.0 ps at TT (limit 60); drop VDD 1.93% and
       VSS 1.62%; power 537.7 mW; mutants 93.3% and 95%; coverage 99.2% of
       lines and 98.1% of branches; DRC on the 376 of 1,880 windows of the
       default draw, 0 markers in judged rules; levels reads the partition's
       PASS; about 99 minutes (runs/signoff_oilbird_ctm.txt)
   * - signoff-top-flight
     - SIGNOFF PASS, 29 checks
     - ECO of da4d75d: frozen passes (ports, pins, outline, logic, clock
       tree), goals 1.85% added or resized and none moved; setup +3.6 ps at
       SS, hold +9.1 ps at FF with 10 ps of uncertainty, output setup +38.5 ps
       (``ingest1_ready``); worst data slew 84.6 ps at SS (limit 90); about
       108 minutes (runs/signoff_oilbird_ctm_flight.txt)
   * - own-checks
     - PASS, every check
     - scan shift 12 chains (partition) and 68 (top); four-state reset; flat
       timing setup +7.3 ps at SS, hold +9.7 ps at FF (func) and +9.8 ps
       (shift); clock targets at SS, FF and TT in both modes (``clk_core``
       insertion 467.9 to 634.0 ps at SS, skew across levels 102.4 ps, clock
       slew 72.9 ps; ``clk_ingest`` 367.4 to 485.5 ps, slew 64.1 ps);
       utilization 62.8% at the partition's floorplan; hold buffers 2.26%
       (partition) and 4.06% (top); SLVT 15.93% and 9.36%; idle power 0.6% and
       13.0% (top cells 32.73 of 251.03 mW at TT)
   * - own-checks-flight
     - FAIL, flat timing only
     - flat timing: setup -2.5 ps at SS on one path, ``u_fifo1.ready_q`` to
       the output ``ingest1_ready`` (the top alone reads the same), hold
       +6.4 ps at FF with 10 ps of uncertainty; every other check passes: scan
       shift 12 and 68 chains, clock targets (insertion up to 633.8 ps, skew
       across levels 102.5 ps), hold buffers 2.26% and 4.61%, SLVT 15.93% and
       9.31%, idle power 0.6% and 13.0% (32.74 of 251.23 mW)
   * - handoff
     - PASS
     - views of both levels and both revisions with their manifest

The partition alone reads setup -1.4 ps in flat timing's own session (layout
tool's extraction), where the partition's sign-off reads +1.1 ps on the same
layout; flat timing judges the flat view, which meets setup by 7.3 ps there.

Flight flat-timing miss
~~~~~~~~~~~~~~~~~~~~~~~

The flight ECO added a third hold buffer on the path to ``ingest1_ready``
(``hold50529``, 39.4 ps), which flat timing then reads 2.5 ps short of the
output budget at SS; on the base the path meets it by 24.6 ps. The ECO's own
last report read the worst setup +0.3 ps with that path not among its worst
ten of ``clk_ingest``. The ECO read its constraints before the wires'
parasitics, and the port budgets count from a register that the constraints
choose by its clock arrival when they are read; with the parasitics read first,
the ECO's last report and flat timing read the same worst setup (0.0 ps, in a
second build folder; record of the flight ECO). Sign-off's output_setup item
reads the same output +38.5 ps on the identical flight layout (a run of
sign-off's slack check on the working tree's flight build of the same flow);
the 41 ps between sign-off and flat timing on that output was not traced
further.

Beside the run
~~~~~~~~~~~~~~

- ``signoff run signoff/ctm_partition.toml --release -j 10`` in a checkout of
  d3bae0c beside the working tree (so that lock is compared), on the fresh
  checkout's partition build, waiting for the same lock: SIGNOFF PASS, 29
  checks, lock (2 items) and record (19 figures equal to runs/signoff.csv)
  among them. The release run of the flight partition was queued behind the
  flight top and withdrawn before it started, to leave time for the flight
  ECO's partial sign-off below; the release runs of the flight partition and
  of both top configurations have not been run.
- ``signoff run signoff/oilbird_ctm.toml --only drc --seed 2 -j 4`` on the
  working tree's identical top: stopped at about window 98 of 376, when the
  top's whole sign-off, two own-check simulations and this run left 2 GB of
  memory free. Not run to the end.
- While the top's whole sign-off ran, the own checks' processes were given
  the highest out-of-memory score, so that the kernel would end one of them
  before the sign-off; none was ended.

# Oilbird-CTM

Oilbird-CTM is the corner-turn interleaver of a spaceborne SAR processor. It takes
BAQ-compressed echo data of four polarizations from four 128-bit ingest links,
decodes each sample to 16-bit I and Q, turns each tile from pulse order into
range-bin order in a banked corner-turn memory, and sends each range block of the
four polarizations to one of four 256-bit output ports. It is built in ASAP7 at
1.41 GHz as a top level, `oilbird_ctm`, holding one hardened partition,
`ctm_partition`, placed four times (one per polarization), with 72 SRAMs in all.

![Routed top level](runs/oilbird_ctm_routed.png)

The specification is in [doc/interface.rst](doc/interface.rst) (ports, formats,
registers and the outcome wherever requests meet) and [doc/plan.rst](doc/plan.rst)
(floorplan, clocking, sizes and margins). Integration notes are in
[doc/integration.rst](doc/integration.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst).

## Status

Both levels are routed at full size to GDS in both revisions. The partition
signs off in both: its base (SIGNOFF PASS, layout unchanged since that run)
and its flight revision (SIGNOFF PASS, whole run of 3adf549). The top is not
signed off. This pass redrew its trunk root, gave each gated regfile clock a
gate copy of its own, put an M7 strap of each rail every 5.4 um outside the
partitions, built the region trees in LVT (which raised the idle power; see the table), and made the last stage take out
hold buffers that sit on late paths and keep 30 ps of hold slack without
them (5e38060). On that layout the top's whole sign-off passes hold, output
setup, data slew, power, DRC, LVS, equivalence and the function checks, and
misses setup by 18.7 ps over 90 endpoints and the core port registers' skew
by 8.5 ps. Its drop check (VDD 1.93%, VSS 1.61%) failed there only on the
pending row of the layout before, and its levels check on a partition report
older than the top's RTL; after the row was dropped and the partition signed
off again (SIGNOFF PASS), both pass in runs of their own. Its clock insertion
and skew across levels are over at the arbiters' input slices, which are
clocked late on purpose for the hops. The top's flight ECO adds 1.78% of the
cells, resizes 0.28% and moves no register or macro, is equivalent to the
RTL, and misses setup as the base does. Every miss stands in
`signoff/pending` with its figure. Figures of the top come from the build of
commit 5e38060 (later commits change documents, records and pending rows
only) and the runs named beside them (records in [runs/](runs/runs.rst)).

| target | specification | measured | run |
|---|---|---|---|
| Core clock, partition | 709 ps at SS, 5% OCV, 21 ps uncertainty | setup +1.1 ps, hold +11.3 ps at FF and +21.2 ps at SS | partition sign-off |
| Core clock, top | as above | setup -18.7 ps at SS over 90 endpoints, 0.43 ns in all (inside the hop `g_hop[2]`, the output slices behind `out0_ready` and `out1_ready`, the parsers' slices, the hops into the arbiters' slices; open; -15.7 ps over 59 on the layout before); hold, TT and output setup met | top sign-off, slack |
| Ingest clock | 800 ps | met (input -0.9 ps on the layout before) | top sign-off, slack |
| Flat timing across levels | setup and hold met | setup -19.0 ps at SS over 97 endpoints, all the top's own (the partitions' paths +7.3 ps flat), hold met flat (+25.1 ps at SS, +7.9 ps at FF); partitions alone -1.4 ps (open) | make flat-timing |
| Clock insertion | at most 650 ps | 465 to 662.8 ps at SS, over at the arbiters' input slices, which are clocked one LVT buffer late for the hops (open; the regfile read clock, 669.4 ps before, now passes); partition pins 282-287 ps; clk_ingest 389-508 ps | make clock-targets |
| Clock skew | 60 ps in a partition, 120 ps across levels | 31.9 ps in each copy; 133.1 ps across levels, between those slices and the parsers' slices (open); sign-off clocks 13 of 16: core port registers up to 43.9 ps from their mean at scan chain ends, limit 35.45 ps (open) | make clock-targets, top sign-off clocks |
| Clock slew | 90 ps at every clock-tree pin | 77.7 ps at SS (97.3 ps at the trunk before); clk_ingest 81.1 ps | make clock-targets |
| Data slew | 120 ps (90 flight) | top: electrical passes in sign-off (worst 96.3 ps); partition flight 80 ps; top flight passes sign-off's electrical check | sign-off electrical of each |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.35%; top VDD 1.93%, VSS 1.61% (2.38% before the M7 straps) | partition and top sign-off, ir |
| Hold buffers | under 7% of cell area | partition 2.26%; top 2.98%; top flight 4.19% | make checks, own-checks-flight |
| Flight revision, project checks | as the base | top flight: clock targets as the base (insertion 662.1 ps, skew across levels 133.2 ps; open), flat setup -18.9 ps at SS (open) with hold met flat (+5.7 ps at FF with 10 ps), hold buffers 4.19%, SLVT share and utilization pass; idle power 15.2% (38.14 mW of cells at idle; open, as the base); its scan shift not run | make own-checks-flight |
| SLVT share | at most 32% of cells | partition 15.9%; top 11.2% | make checks |
| Idle power | at most 15% of full load | partition 0.6%; top 15.21% (38.13 of 250.78 mW at TT; open). The LVT region trees, which a power run of the layout before with its cells swapped put at 0.33 mW less, led the clock tree builder to 785 buffers instead of 628, and the clock cells' idle power rose from 12.9 to 13.5 mW (15.04% before) | make checks |
| Utilization | 63% starting (partition) | 62.8% at the floorplan, 69.8% routed; top 69.1% and 72.1% (no target) | make checks |
| Scan | every chain shifts, and holds with scan_en low | partition 12 chains; top 68 chains on the layout of 5e38060 (flush, pattern and holds of 1 and 64 cycles) | make scan-shift-part, scan-shift-top |
| Reset | no control output unknown after reset | passes on the RTL of 4633929, unchanged since | make reset-xcheck |
| Sustained rate | at least 99% (4-bit, 8 lanes) | 99.93% | bench, workload |
| Testbench | every run passes | passes at both levels | sign-off bench |
| Coverage | 90% of lines and branches | top 99.2% of lines and 98.1% of branches; partition 98.9% and 96.8% | sign-off coverage of each level |
| Mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%; top 93.3% and 95% | sign-off mutants |
| Equivalence | routed netlists equal to the RTL | sign-off equiv passes at both levels; make top-equiv and make top-flight-equiv EQUIVALENT on the top of 5e38060 and its flight revision (24 s each) | sign-off equiv, make top-equiv, top-flight-equiv |
| Router faults and DRC | none | 0 router faults at both levels; partition DRC passes in both revisions; top DRC passes on the 376 of its 1,880 windows that the default draw reads (another draw not run) | sign-off of each level |
| Cells | 62,000 per partition and 30,000 at the top, planned | 39,491 and 67,184 at synthesis; 54,499 placed in a partition, 103,267 in the top's core | sign-off, synthesis |
| Flight ECO | both revisions sign off, at most 4% added or resized and 2% moved | partition: SIGNOFF PASS, 0.02% changed, hold +6.3 ps with 10 ps. Top: 1.78% added, 0.28% resized, 0.003% moved (goals pass), frozen places pass, hold +5.8 ps with 10 ps, setup -18.7 ps over 109 endpoints (open) | partition flight sign-off, top flight sign-off (lock, placement, frozen, goals, slack, electrical) |

Closed: the specification and its review, both protocol models, the
full-size RTL and its testbench, the partition in both revisions with SIGNOFF
PASS, the top's hold, output setup, data slew, static drop, power, LVS and
equivalence, its clock slew and regfile clocks, its hold-buffer area and SLVT
share, the flight top's ECO within its limits, and the project's scripts
(scan shift, four-state reset, flat timing, clock targets, and the
`make signoff` and `make handoff` targets for both revisions). Open: the top's
setup (hops, output slices, parser slices), its port registers' skew, its
clock insertion and skew across levels at the delayed arbiter slices, the
flight top's setup, and the rest of `signoff/pending`. The top's flight
revision was not given a whole sign-off run, and `make signoff` was not run
from a fresh checkout.

## Building and testing

The test command, which CI runs on every landing, is

    make -k ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks
at both levels, the layout flow at full size through detailed routing and the
final views at both levels, the early sign-off of each placed level, the
floorplan and scan checks, the flow gate (slack, constraints, macros, supplies,
routing) on the routed levels and the equivalence of the routed netlists
against the RTL. Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels of both revisions rebuilt to GDS, the flight ECOs included, and judged by `signoff run` one at a time (partition, top, flight partition, flight top), then the own checks of both revisions and the hand-off views; every step runs, and the target fails at the end if any failed |
| `make signoff-part`, `make signoff-top`, `make signoff-part-flight`, `make signoff-top-flight` | one level of one revision rebuilt and judged by `signoff run` |
| `make own-checks` | scan shift, four-state reset, flat timing, clock targets, utilization, hold-buffer area, SLVT share and idle power of the base, reports in `build/checks/` |
| `make own-checks-flight` | the same checks on the flight layouts and the flight constraints, reports in `build/checks_flight/` (the reset check reads the RTL, which the ECOs leave alone, so it runs with the base only) |
| `make handoff` | GDS (the top's merged with its partition), LEF, Liberty of each corner, netlist, SPEF and SDC of both levels and both revisions in `build/handoff/<revision>/<level>/` (`base` or `flight`), with one SHA-256 manifest over all of them |
| `make bench` | the testbench's runs in Verilator |
| `make bench-sim` | the same runs in the four-state simulator |
| `make model` | the two protocol models (installs rumur; outside CI) |
| `make part-final`, `make top-final` | each level to GDS, one checkpoint a stage under `build/` |
| `make part-abstract`, `make top-abstract` | a level's LEF and one Liberty view a corner |
| `make part-gate`, `make top-gate` | slack, constraints, macros and supplies against `signoff/pending` |
| `make part-equiv`, `make top-equiv` | equivalence of the routed netlist against the RTL |
| `make part-flight`, `make top-flight` | each level's flight revision by its ECO on the routed base, with `-abstract`, `-gate`, `-equiv` and `-places` targets of its own |

The flight SDCs source their base file by its path in the repository, so
the hand-off writes each as the base file followed by the flight lines. Any check
can be pointed at other inputs with its make variables (`CHECK_*`, `FLAT_*`,
`CLOCK_*`, `SCAN_*`, `CHECKS_BUILD`), and `FLAT_SDC_TAG=_flight` makes flat
timing and clock targets read `constraints/<design>_flight_<mode>.sdc`.

A stage is redone when the content of its inputs changes. The layout stages
run with four threads (`THREADS`), and their results repeat at that count;
another count rebuilds every stage. `build/` may be a link to a cache folder;
CI starts with it empty.

## Tools

The project needs the sign-off command `signoff` (configured in `signoff/`), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Python 3 and, for
`make model`, rumur. Only a run of `signoff` that ends in SIGNOFF PASS is signed
off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds the SRAM models for simulation |
| `tb/` | the self-checking top-level testbench, its run script and the reset bench |
| `model/` | the reference model, the case generator and the protocol models |
| `tests/cases/` | generated test inputs and expected outputs |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts, one per stage, and the flow's own checks |
| `checks/` | the project's checks of what sign-off does not measure |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs, the records of runs that decided something, sign-off excerpts and figures |
| `doc/` | specification, plan, review and integration notes |

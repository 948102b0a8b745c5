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

Both levels are routed at full size to GDS. The partition is signed off
(SIGNOFF PASS). The top is not (SIGNOFF FAIL: 24 checks pass, and slack,
clocks, electrical, power and IR fail): its setup misses by about 300 ps, its
clock insertion, skew across levels and clock slew miss their targets, and its
power and IR drop cannot be measured under the locked limits. Every
miss stands in `signoff/pending` with its figure. The RTL is frozen at commit
c44a928. The figures come from the build of commit 225f5b5 and the runs named
beside them (records in [runs/](runs/runs.rst)).

| target | specification | measured | run |
|---|---|---|---|
| Core clock, partition | 709 ps at SS, 5% OCV, 21 ps uncertainty | setup +1.1 ps, hold +11.3 ps at FF and +21.2 ps at SS | partition sign-off |
| Core clock, top | as above | setup -316 ps at SS in sign-off (2,008 endpoints), -85 ps at TT; -274 ps by the flow's own extraction; hold -13 ps at FF on five scan-in port paths (open) | top sign-off, clock_tree_and_routing |
| Ingest clock | 800 ps | top: +49.7 ps by the flow gate on the routed top | flow gate |
| Flat timing across levels | setup and hold met | setup -273.6 ps (top) and -63.2 ps (u_part2), hold -6.6 ps SS and -8.7 ps FF at the top's ports (open) | make flat-timing |
| Clock insertion | at most 650 ps | partition 285 ps behind its pin; 1,006 ps at SS and 763 ps at TT across levels (open) | make clock-targets |
| Clock skew | 60 ps in a partition, 120 ps across levels | 31.9 ps in each copy; 209 ps at SS across levels (open) | make clock-targets |
| Clock slew | 90 ps at every clock-tree pin | partition 47 ps; top 121 ps (clk_core) and 128 ps (clk_ingest) on three branch nets (open) | make clock-targets |
| Data slew | 120 ps (90 flight), repaired to 85 ps | partition 6 nets over 85 ps, 4 over 90 ps; top 52 and 15 (clock-tree nets counted too) | flow reports |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.35%; top not measured, since the locked limits give a macro power to a macro that only the partition holds (open) | partition sign-off, top sign-off |
| Hold buffers | under 7% of cell area | partition 2.26%; top 10.39% (19,887 buffers, open) | make checks |
| SLVT share | at most 32% of cells | partition 15.9%; top 0% | make checks |
| Idle power | at most 15% of full load | partition 0.6%; top 10.7% (the top and all four partitions as routed netlists); cells at TT | make checks |
| Utilization | 63% starting (partition) | 62.8% at the floorplan, 69.8% routed; top 68.4% and 71.9% (no target) | make checks |
| Scan | every chain shifts | partition 12 chains, top 64 chains pass flush and pattern | make scan-shift-part, scan-shift-top |
| Reset | no control output unknown after reset | passes | make reset-xcheck |
| Sustained rate | at least 99% (4-bit, 8 lanes) | 99.93% | bench, workload |
| Testbench | every run passes | 12 of 12, in Verilator and the simulator; on the routed netlists in sign-off | bench, gatesim |
| Coverage | 90% of lines and branches | 98.9% of lines and 96.8% of branches; no exclusion; passes at both levels | sign-off of each level |
| Mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%; top passes | sign-off of each level |
| Equivalence | routed netlists equal to the RTL | both proved EQUIVALENT by make part-equiv and top-equiv (18 s each), and the partition in sign-off | CI |
| Router faults and DRC | none | partition 0 and 0; top 0 router faults, DRC passes on the 376 of 1,880 windows that the command samples | sign-off of each level |
| Cells | 62,000 per partition and 30,000 at the top, planned | 39,491 and 59,463 at synthesis; 54,499 placed in a partition | sign-off |
| Flight ECO | both revisions sign off | not started | |

Closed: the specification and its review, both protocol models, the full-size
RTL and its testbench, the partition from synthesis to GDS with SIGNOFF PASS,
the top routed to GDS merged with the partitions' GDS, the scan shift and
four-state reset checks, the flat-timing and clock-target scripts, the
hand-off views, coverage in CI and RTL freeze. Open: the top's setup, the
clock insertion, skew and slew across levels, the flat hold at the top's
ports, the top's sign-off items listed in `signoff/pending`, and the flight
ECO.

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
| `make signoff` | every level rebuilt to GDS and judged by `signoff run`, one at a time, then the own checks and the hand-off views; fails where any fails |
| `make own-checks` | scan shift, four-state reset, flat timing, clock targets, utilization, hold-buffer area, SLVT share and idle power |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make bench` | the testbench's runs in Verilator |
| `make bench-sim` | the same runs in the four-state simulator |
| `make model` | the two protocol models (installs rumur; outside CI) |
| `make part-final`, `make top-final` | each level to GDS, one checkpoint a stage under `build/` |
| `make part-abstract`, `make top-abstract` | a level's LEF and one Liberty view a corner |
| `make part-gate`, `make top-gate` | slack, constraints, macros and supplies against `signoff/pending` |
| `make part-equiv`, `make top-equiv` | equivalence of the routed netlist against the RTL |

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

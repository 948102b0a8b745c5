# Oilbird-CTM

Oilbird-CTM is the corner-turn interleaver of a spaceborne SAR processor. It takes
BAQ-compressed echo data of four polarizations from four 128-bit ingest links,
decodes each sample to 16-bit I and Q, turns each tile from pulse order into
range-bin order in a banked corner-turn memory, and sends each range block of the
four polarizations to one of four 256-bit output ports. It is built in ASAP7 at
1.41 GHz as a top level, `oilbird_ctm`, holding one hardened partition,
`ctm_partition`, placed four times (one per polarization), with 72 SRAMs in all.

![Placed top level](runs/oilbird_ctm_placed.png)

The specification is in [doc/interface.rst](doc/interface.rst) (ports, formats,
registers and the outcome wherever requests meet) and [doc/plan.rst](doc/plan.rst)
(floorplan, clocking, sizes and margins). Integration notes are in
[doc/integration.rst](doc/integration.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst).

## Status

The figures come from commit 89e7eda and the runs named beside them
(records in [runs/](runs/runs.rst)). Nothing is signed off yet: no level has
a clock tree, a detailed route or a sign-off run, so the sign-off command has
not judged timing, power, IR drop, DRC or LVS. Open items stand in
`signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| Core clock | 709 ps at SS, 5% OCV, 21 ps uncertainty | partition: WNS +0.3 ps at placement, ideal clocks | partition_placement |
| | | top: WNS -79 ps at placement with wires estimated on M6 and M7, -226 ps by the flow gate's estimate with the platform's mean wire, -236 ps at global route (open) | top_placement |
| Ingest clock | 800 ps | top: WNS +74.7 ps at placement, +5.3 ps by the flow gate | top_placement |
| Sustained rate | at least 99% (4-bit, 8 lanes) | 99.93% | bench, workload |
| Bypass | link-bound, no beat lost | passes | bench, bypass |
| Testbench | every run passes | 12 of 12 in Verilator and in the simulator | bench |
| Mutants | 85% of 30, 70% of 20 in control | top 27/30 and 19/20, partition 27/30 and 19/20 | CI of f0f8f4b |
| Coverage (from RTL freeze on) | 90% of lines and branches | lines 99.0%, branches 97.8% at the top, all runs (not yet in CI; no RTL freeze) | sign-off coverage check, commit 7d8e676 |
| Protocol models | no error within five minutes | no error; 145 s and 25 s | make model |
| Equivalence of the placed netlists | proved | both levels proved equal to their RTL | CI |
| Cells, partition | 62,000 planned, 124,000 ceiling | 39,507 at synthesis (LANES = 8) | partition_placement |
| Cells, top | 30,000 planned, 60,000 ceiling | 59,463 at synthesis, twice the plan (register slices) | top_placement |
| Partition utilization | 63% at the start | 63.0% at the floorplan, 69% placed | partition_placement |
| Scan | chains of at most 1,000 flops in one domain | partition 12 of 701, top 14 core and 2 ingest | floorplan checks |
| Data slew | 120 ps (90 flight), repaired to 85 ps | partition: 1 net over 85 ps and 90 ps (91.9 ps); top: 0 electrical faults | partition_placement |
| Setup and hold after the tree, insertion, skew, clock slew | 650 ps, 60 and 120 ps, 90 ps | not measured: no clock tree yet | |
| Hold buffers, SLVT share, idle power, IR drop | 7%, 32%, 15%, 1% and 2% | not measured: no routed layout yet | |
| Flight ECO | both revisions sign off | not started | |

Closed: the specification, the plan and its review table, both protocol
models, the full-size RTL, the reference model and testbench, mutants at both
levels, both levels placed at full size with scan, the floorplan and flow
checks, and equivalence of the placed netlists. Open: the top's placed timing
(-79 ps against -35 ps at placement, -236 ps at global route), the clock trees, routing, GDS, sign-off of either
level, coverage and RTL freeze, the hand-off views and the flight ECO.

## Building and testing

The test command, which CI runs on every landing, is

    make -k ci

It runs the sign-off command's lock, design and bench checks at both levels, the
layout flow at full size as far as each level goes, the early sign-off of each
placed level, the floorplan and scan checks, the flow gate (slack, constraints,
macros, supplies, routing) and the equivalence of the placed netlists against the
RTL. Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench's runs in Verilator |
| `make bench-sim` | the same runs in the four-state simulator |
| `make model` | the two protocol models (installs rumur; outside CI) |
| `make part-place`, `make top-place` | each level through placement, one checkpoint a stage under `build/` |
| `make part-abstract` | the partition's LEF and one Liberty view per corner for the top |
| `make part-check`, `make top-check` | floorplan and scan targets of the placed level |
| `make part-gate`, `make top-gate` | slack, constraints, macros and supplies against `signoff/pending` |
| `make part-equiv`, `make top-equiv` | equivalence of the placed netlist against the RTL |

A stage is redone when the content of its inputs changes. `build/` may be a link
to a cache folder; CI starts with it empty.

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
| `tb/` | the self-checking top-level testbench and its run script |
| `model/` | the reference model, the case generator and the protocol models |
| `tests/cases/` | generated test inputs and expected outputs |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts, one per stage, and the checks |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs and the records of runs that decided something |
| `doc/` | specification, plan, review and integration notes |

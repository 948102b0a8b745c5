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
(SIGNOFF PASS, layout unchanged since that run) and has a flight revision; the
flow gate, which times on the layout tool's extraction, reads it 8.2 ps short
where sign-off reads +1.1 ps, and that reading is listed. The top is not signed
off. Since the last landing its ingest hold register was copied per port in the
RTL (4633929), its routed stage ends with setup rounds timed on the same
extraction as sign-off, the arbiters' input slices of partitions 0 and 1 are
clocked later on purpose, and its bump map and straps were redrawn for the
drop (0f33794). It misses setup by 15.7 ps over 59 endpoints (was 21.9 ps over
48), and its clock insertion and trunk slew, which the last layout met, are now
over at one regfile read clock and one trunk segment. Every miss stands in
`signoff/pending` with its figure. The top's flight revision is built by its
ECO and proved equivalent, but not yet signed off. Figures of the top come from
the build of commit 0f33794 (layout unchanged since; a clean-clone CI run of bd95f61 rebuilt its final DEF byte for byte) and the runs named beside
them (records in [runs/](runs/runs.rst)); the top's whole sign-off was not run
on this layout: slack, electrical, clocks, power and IR were, one check set at
a time.

| target | specification | measured | run |
|---|---|---|---|
| Core clock, partition | 709 ps at SS, 5% OCV, 21 ps uncertainty | setup +1.1 ps, hold +11.3 ps at FF and +21.2 ps at SS | partition sign-off |
| Core clock, top | as above | setup -15.7 ps at SS over 59 endpoints (hops into partition 1's arbiter slices, parser slices); hold +6.8 ps at FF; TT met (open; the first routed top: -316 ps over 2,008) | top sign-off, slack |
| Ingest clock | 800 ps | output setup met (+99 ps at `ingest3_ready`, was -12.6 ps); input -0.9 ps at `ingest2_data[30]` (open) | top sign-off, slack |
| Flat timing across levels | setup and hold met | setup -15.8 ps at SS over 58 endpoints (the top's own misses), hold met flat (+6.7 ps at FF); partitions alone -1.4 ps (open) | make flat-timing |
| Clock insertion | at most 650 ps | 669.4 ps at SS at `u_fifo1.u_lo` read clock behind a gate copy of 48 registers (open; 610 ps on the layout before); registers 488 ps and later; partition 278-292 ps behind its pin | make clock-targets |
| Clock skew | 60 ps in a partition, 120 ps across levels | 31.9 ps in each copy; 110.3 ps across levels; sign-off clocks 13 of 16: ingest port registers pass (43.1 ps before), core port registers up to 43.6 ps from their mean at `u_parser0.u_slice`, limit 35.45 ps (open) | make clock-targets, top sign-off clocks |
| Clock slew | 90 ps at every clock-tree pin | 97.3 ps at `clk_trunk_up_2/A` at SS (open; 72.9 ps on the layout before); clk_ingest 79.5 ps | make clock-targets |
| Data slew | 120 ps (90 flight) | top: electrical passes in sign-off; partition flight 80 ps; top flight 2 nets at 117-119 ps (open) | top sign-off, flight ECOs |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.35%; top VDD 1.94% (was 2.82%), VSS 2.38% at the north-west regfile (was 3.20%; open) | partition sign-off, top sign-off power and ir |
| Hold buffers | under 7% of cell area | partition 2.26%; top 3.64% | make checks |
| SLVT share | at most 32% of cells | partition 15.9%; top 11.7% | make checks |
| Idle power | at most 15% of full load | partition 0.6%; top 15.04% (37.53 of 249.57 mW at TT; 15.1% before; open) | make checks |
| Utilization | 63% starting (partition) | 62.8% at the floorplan, 69.8% routed; top 69.1% and 72.1% (no target) | make checks |
| Scan | every chain shifts, and holds with scan_en low | partition 12 chains; top 68 chains on this layout (flush, pattern and holds of 1 and 64 cycles) | make scan-shift-part, scan-shift-top |
| Reset | no control output unknown after reset | passes on the RTL of 4633929 | make reset-xcheck |
| Sustained rate | at least 99% (4-bit, 8 lanes) | 99.93% | bench, workload |
| Testbench | every run passes | 12 of 12 on the RTL of 4633929, in Verilator | bench, sign-off bench |
| Coverage | 90% of lines and branches | top 99.2% of lines and 98.1% of branches on the RTL of 4633929; partition 98.9% and 96.8% (frozen RTL) | sign-off of each level |
| Mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%; top 93.3% and 95% on the RTL of 4633929 | sign-off bench and mutants |
| Equivalence | routed netlists equal to the RTL | partition and its flight revision EQUIVALENT; routed top and its flight revision EQUIVALENT once each clock gate's copies are joined (21 s each) | make part-equiv, part-flight-equiv, top-equiv, top-flight-equiv |
| Router faults and DRC | none | 0 router faults at both levels; partition DRC passes; top: sign-off DRC not run on this layout | sign-off of each level |
| Cells | 62,000 per partition and 30,000 at the top, planned | 39,491 and 67,184 at synthesis; 54,499 placed in a partition, 102,901 in the top's core | sign-off, synthesis |
| Flight ECO | both revisions sign off | partition: 6 buffers added, 6 cells resized, slew 80 ps, hold +6.3 ps at FF with 10 ps; flight checks pass (partial run). Top: 1.19% added, 0.20% resized, 3 moved; hold +9.2 ps at FF with 10 ps; setup -20.5 ps, 2 data nets over 90 ps; flight sign-off not run (open) | eco_flight_partition, eco_flight_top |

Closed: the specification and its review, both protocol models, the full-size
RTL and its testbench, the partition from synthesis to GDS with SIGNOFF PASS
and its flight ECO, the top's output setup and hold, its hold-buffer area and
SLVT share, the equivalence of both top revisions, the scan shift and
four-state reset checks, the flat-timing and clock-target scripts and the
hand-off views. Open: the top's setup on the hops into partition 1's arbiter
slices and the parser slices, one ingest input, its clock insertion at one
regfile read clock and its trunk slew, its VSS drop at a regfile (2.38%),, a whole
sign-off run of the top, the top's flight sign-off and both revisions' whole
sign-off, and the items in `signoff/pending`.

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

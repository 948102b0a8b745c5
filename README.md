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
signs off in both revisions (SIGNOFF PASS, its base run again on the RTL of
ac91ac1). The top's base now signs off too: the whole sign-off of the layout
of commit 117f85a gave SIGNOFF PASS with 29 checks (setup +12.0 ps, hold
+3.2 ps, port registers within 26.5 ps of the mean clock arrival, drop 1.93%
and 1.62%). This pass gave each 64-bit slice of a hop's far entries its own
copy of the entry flags, put a clock gate on the crossbar's next and head
words (ac91ac1), built the region trees in SLVT again, split the ingest trunk,
and delayed the clocks of the port registers that sat early (0d0711f,
117f85a). On that layout every project check passes but flat timing, which
misses hold at FF by 5.0 ps on two scan inputs. The flow of 3bc7f46 gives
those inputs more hold margin, and its layout passes flat timing, but that
layout has not been signed off. The top's flight ECO on the layout of 117f85a stays within its limits (1.69% of the cells added, 0.39% resized, none moved) and is equivalent to the RTL, but its sign-off read the hold of `scan_in[66]` 0.6 ps short at FF, and that run was killed for want of memory before its DRC. The ECO now keeps the base's input hold margins (da4d75d); on the layout of 3bc7f46 its flight revision meets setup and hold in sign-off's slack check, without a whole run. The design is not yet signed
off as a release: `make signoff` has not been run from a fresh checkout, the
top's DRC has not been run with a second draw, and the rows in
`signoff/pending` stand open. Figures of the top come from the layout of
commit 117f85a and the runs named beside them (records in
[runs/](runs/runs.rst)); later commits change the scan inputs' hold margin
(3bc7f46, measured by flat timing only), the flight ECO's input hold margins
(da4d75d, measured by a partial sign-off run), documents, records and pending
rows.

| target | specification | measured | run |
|---|---|---|---|
| Core clock, partition | 709 ps at SS, 5% OCV, 21 ps uncertainty | setup +1.1 ps, hold +11.3 ps at FF | partition sign-off |
| Core clock, top | as above | setup +12.0 ps at SS, hold +3.2 ps, output setup +65.6 ps; -18.7 ps over 90 endpoints on the layout of 5e38060 | top sign-off, slack |
| Ingest clock | 800 ps | met | top sign-off, slack |
| Flat timing across levels | setup and hold met | setup +7.3 ps at SS; hold -5.0 ps at FF on two paths from `scan_in[52]` and `scan_in[49]` (open), which the layout of 3bc7f46's flow meets by 9.7 ps (not signed off); flight of 117f85a: hold -0.6 ps at FF at `scan_in[66]` and setup -2.6 ps at `ingest1_ready` (open) | make flat-timing, own checks of the flight |
| Clock insertion | at most 650 ps | 467.9 to 633.8 ps at SS; `clk_ingest` 367.4 to 485.5 ps | make clock-targets |
| Clock skew | 60 ps in a partition, 120 ps across levels | 31.9 ps in each copy; 102.2 ps across levels; core port registers within 26.5 ps of the mean (limit 35.45 ps) | make clock-targets, top sign-off clocks |
| Clock slew | 90 ps at every clock-tree pin | 72.9 ps (core) and 64.1 ps (ingest) at SS | make clock-targets |
| Data slew | 120 ps (90 flight) | top: electrical passes in sign-off; partition flight 80 ps; top flight: electrical passes in sign-off (no data net over 85 ps after the ECO) | sign-off electrical of each |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.35%; top VDD 1.93%, VSS 1.62% | partition and top sign-off, ir |
| Hold buffers | under 7% of cell area | partition 2.26%; top 3.86%; top flight 4.53% | make checks, own-checks-flight |
| SLVT share | at most 32% of cells | partition 15.9%; top 9.58% | make checks |
| Idle power | at most 15% of full load | partition 0.6%; top 13.0% (32.73 of 250.95 mW at TT; 15.21% on the layout of 5e38060); top flight 13.0% (32.74 of 251.19 mW) | make checks, own-checks-flight |
| Utilization | 63% starting (partition) | 62.8% at the floorplan, 69.8% routed; top 69.2% and 72.1% (no target) | make checks |
| Scan | every chain shifts, and holds with scan_en low | partition 12 chains; top 68 chains on the layout of 117f85a (flush, pattern and holds of 1 and 64 cycles); the flight top 68 chains | make scan-shift-part, scan-shift-top |
| Reset | no control output unknown after reset | passes on the RTL of ac91ac1 | make reset-xcheck |
| Sustained rate | at least 99% (4-bit, 8 lanes) | 99.93% | bench, workload |
| Testbench | every run passes | passes at both levels | sign-off bench |
| Coverage | 90% of lines and branches | top 99.2% of lines and 98.1% of branches; partition 98.9% and 96.8% | sign-off coverage of each level |
| Mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%; top 93.3% and 95% | sign-off mutants |
| Equivalence | routed netlists equal to the RTL | sign-off equiv passes at both levels; make top-equiv and make top-flight-equiv EQUIVALENT on the top of 117f85a and its flight revision | sign-off equiv, make top-equiv, top-flight-equiv |
| Router faults and DRC | none | 0 router faults at both levels; DRC passes at both levels, the top's on the 376 of its 1,880 windows that the default draw reads (another draw not run) | sign-off of each level |
| Power | - | top 537.7 mW at TT on the workload (partitions at 103.3 mW each) | top sign-off, power |
| Cells | 62,000 per partition and 30,000 at the top, planned | 39,491 and 68,005 at synthesis | sign-off, synthesis |
| Flight ECO | both revisions sign off, at most 4% added or resized and 2% moved | partition: SIGNOFF PASS, 0.02% changed, hold +6.3 ps with 10 ps. Top: 1.69% added, 0.39% resized, none moved, no register or macro moved, hold before the ECO -4.0 ps at 10 ps; frozen places and equivalence pass; sign-off of the flight of 117f85a: 22 checks pass, slack fails by 0.6 ps (hold at `scan_in[66]`, FF, 10 ps), run killed for want of memory before drc, routing, clocks, sdc, constrained, exceptions, levels and goals; with the ECO of da4d75d on the layout of 3bc7f46: setup +3.6 ps, hold +9.1 ps, frozen, placement and electrical pass (partial run) | partition flight sign-off, top flight sign-off |

Closed: the specification and its review, both protocol models, the
full-size RTL and its testbench, the partition in both revisions with SIGNOFF
PASS, the top's base with SIGNOFF PASS on the layout of 117f85a and all of its
project checks but flat timing, the flight top's ECO within its limits with registers and macros in place, and the project's scripts (scan
shift, four-state reset, flat timing, clock targets, and the `make signoff`
and `make handoff` targets for both revisions). Open: flat timing's hold at
two scan inputs on the signed layout (fixed in the flow of 3bc7f46, whose
layout is not yet signed off), the flight top's sign-off (a whole run on a signed base), the top's DRC with a second draw,
`make signoff` from a fresh checkout and the release runs, and the rows of
`signoff/pending`.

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
| `make signoff` | both levels of both revisions rebuilt to GDS, the flight ECOs included, and judged by `signoff run` one at a time (each run waits for a lock); beside the running sign-off, make builds the next levels and runs the own checks of both revisions and the hand-off views on what is built (`SIGNOFF_LANES`, default 4, recipes at once); every step runs, its status lands in `build/signoff_steps/`, and the target fails at the end if any step failed or could not start |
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

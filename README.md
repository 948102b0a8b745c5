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

Both levels are routed at full size to GDS in both revisions, and `make
signoff` has been run from a fresh checkout: on the build of commit d3bae0c
(2026-12-27, record in [runs/make_signoff.rst](runs/make_signoff.rst)) all
four sign-off configurations gave SIGNOFF PASS in whole runs: the partition
(27 checks), the flight partition (28), the top (28) and the flight top
(29). The lock check reads N/A in that fresh clone and passes on
all four configurations in the working tree. Every project check of the base
passes there (scan shift of all chains, four-state reset, flat timing, clock
targets, utilization, hold buffers, SLVT share, idle power), and so does every
project check of the flight revision but flat timing, which read one output,
`ingest1_ready`, 2.5 ps short of its budget at SS. `make signoff` therefore
failed on that one step.

The flight ECO of 35bc366 reads the wires' parasitics before its constraints
and keeps 3 ps of setup margin in its sizing rounds; run in a second build
folder on the same base, its flight top passes flat timing (setup +0.2 ps at
SS, hold +6.4 ps at FF), frozen places, equivalence, scan shift, clock
targets, hold buffers (4.97%) and SLVT share (9.19%), idle power (13.0%, 32.74 of 251.346 mW), and sign-off's slack, frozen, electrical and placement checks pass on it (setup +0.3 ps at SS on the ingest input `ingest0_data[67]`, hold +9.6 ps at FF, output setup +66.5 ps; goals read 2.61% added or resized and 0.003% moved, with the bench figure unmeasured in that partial run).
It has not had a whole sign-off run, and neither `make signoff` nor the
release runs have been run on it.

Release 1.0 is not named yet. `signoff run --release` passed on the
partition (SIGNOFF PASS, 29 checks, lock and record included) on the build of
d3bae0c; the other three release runs are still to be made, after a fresh
`make signoff` of the current flight ECO. The top's DRC with a second draw
(`--seed 2`) was started and stopped at about a quarter of its windows to free
memory for the whole runs, and has not been run to the end.

Figures below come from the build of d3bae0c by `make signoff` in a fresh
checkout, unless the row names another run; later commits change only the
flight ECO (35bc366, measured as above) and the records.

| target | specification | measured | run |
|---|---|---|---|
| Core clock, partition | 709 ps at SS, 5% OCV, 21 ps uncertainty | setup +1.1 ps, hold +11.3 ps at FF; flight hold +6.3 ps with 10 ps | partition sign-offs |
| Core clock, top | as above | setup +11.7 ps at SS, hold +12.8 ps at FF, output setup +65.6 ps; flight: setup +3.6 ps at SS, hold +9.1 ps at FF with 10 ps, output setup +38.5 ps (ECO of 35bc366: setup +0.3 ps, hold +9.6 ps, partial run) | top sign-offs, slack |
| Ingest clock | 800 ps | met in both revisions | top sign-offs, slack |
| Flat timing across levels | setup and hold met | base: setup +7.3 ps at SS, hold +9.7 ps at FF; flight: setup -2.5 ps at SS on `ingest1_ready` (open), hold +6.4 ps at FF; flight ECO of 35bc366: setup +0.2 ps, hold +6.4 ps | own checks of make signoff; second build folder for 35bc366 |
| Clock insertion | at most 650 ps | 467.9 to 634.0 ps at SS; `clk_ingest` 367.4 to 485.5 ps; flight up to 633.8 ps | make clock-targets |
| Clock skew | 60 ps in a partition, 120 ps across levels | 31.9 ps in each copy; 102.4 ps across levels (flight 102.5 ps); core port registers within 26.6 ps of the mean at SS and 31.2 ps at FF (limit 35.45 ps), ingest port registers within 32.1 ps (limit 40) | make clock-targets, top sign-off clocks |
| Clock slew | 90 ps at every clock-tree pin | 72.9 ps (core) and 64.1 ps (ingest) at SS; clock pins 50.0 ps at TT (limit 60) | make clock-targets, top sign-off clocks |
| Data slew | 120 ps (90 flight) | base: electrical passes at both levels (top worst 116.5 ps at SS); flight partition worst 80.1 ps; flight top: worst 84.6 ps at SS | sign-off electrical of each |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.35% and 0.31%; top VDD 1.93%, VSS 1.62% | partition and top sign-off, ir |
| Hold buffers | under 7% of cell area | partition 2.26%; top 4.06%; top flight 4.61% (35bc366: 4.97%) | make checks, own-checks-flight |
| SLVT share | at most 32% of cells | partition 15.93%; top 9.36%; top flight 9.31% (35bc366: 9.19%) | make checks, own-checks-flight |
| Idle power | at most 15% of full load | partition 0.6%; top 13.0% (32.73 of 251.03 mW of cells at TT); top flight 13.0% (32.74 of 251.23 mW); flight top of 35bc366 13.0% (32.74 of 251.346 mW) | make checks, own-checks-flight |
| Utilization | 63% starting (partition) | 62.8% at the floorplan, 69.8% routed; top 69.2% and 72.1% (no target) | make checks |
| Scan | every chain shifts, and holds with scan_en low | partition 12 chains; top 68 chains (flush, pattern and holds of 1 and 64 cycles); the same on both flight levels and on the flight top of 35bc366 | make scan-shift-part, scan-shift-top |
| Reset | no control output unknown after reset | passes | make reset-xcheck |
| Sustained rate | at least 99% (4-bit, 8 lanes) | 99.93% | bench, workload |
| Testbench | every run passes | passes at both levels | sign-off bench |
| Coverage | 90% of lines and branches | top 99.2% of lines and 98.1% of branches; partition 98.9% and 96.8% | sign-off coverage of each level |
| Mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%; top 93.3% and 95% | sign-off mutants |
| Equivalence | routed netlists equal to the RTL | sign-off equiv passes on all four configurations; make top-flight-equiv EQUIVALENT on the flight top of 35bc366 | sign-off equiv, make top-flight-equiv |
| Router faults and DRC | none | 0 router faults; DRC passes on all four configurations, the top's on the 376 of its 1,880 windows of the default draw (another draw started, not finished) | sign-off of each |
| Power | - | top 537.7 mW at TT on the workload (partitions at 103.3 mW each) | top sign-off, power |
| Cells | 62,000 per partition and 30,000 at the top, planned | 39,491 and 68,005 at synthesis | sign-off, synthesis |
| Flight ECO | both revisions sign off, at most 4% added or resized and 2% moved | partition: SIGNOFF PASS, 0.02% changed, none moved. Top (ECO of da4d75d): SIGNOFF PASS, 29 checks; 1.44% added, 0.45% resized (1.85% in sign-off's goal), none moved, frozen passes; top (ECO of 35bc366): 2.06% added, 0.61% resized, 3 logic cells moved, no register or macro moved (make top-flight-places), equivalent, setup +0.3 ps and hold +9.6 ps in a partial sign-off run (slack, frozen, electrical, placement pass), no whole run | flight sign-offs, second build folder |

Closed: the specification and its review, both protocol models, the
full-size RTL and its testbench, SIGNOFF PASS of both levels in both
revisions from one fresh checkout, every project check of the base, and the
project's scripts (scan shift, four-state reset, flat timing, clock targets,
`make signoff` and `make handoff` for both revisions). Open: flat timing of
the flight top (fixed by the ECO of 35bc366, whose flight top has not had a
whole sign-off), `make signoff` from a fresh checkout of the current commit,
the release runs of the flight partition and of both top configurations and
the naming of release 1.0, the top's DRC with a second draw, and the row of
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

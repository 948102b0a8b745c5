# Oilbird-CTM

Oilbird-CTM is the corner-turn interleaver of a spaceborne SAR processor. It takes
BAQ-compressed echo data of four polarizations from four 128-bit ingest links,
decodes each sample to 16-bit I and Q, turns each tile from pulse order into
range-bin order in a banked corner-turn memory, and sends each range block of the
four polarizations to one of four 256-bit output ports. It is built in ASAP7 at
1.41 GHz as a top level, `oilbird_ctm`, holding one hardened partition,
`ctm_partition`, placed four times (one per polarization), with 72 SRAMs in all.

![Routed top level, layout of 1274833](runs/oilbird_ctm_routed.png)

The specification is in [doc/interface.rst](doc/interface.rst) (ports, formats,
registers and the outcome wherever requests meet) and [doc/plan.rst](doc/plan.rst)
(floorplan, clocking, sizes and margins). Integration notes are in
[doc/integration.rst](doc/integration.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst).

## Status

The design is signed off on its current RTL at commit 1274833: `make
signoff` in a fresh checkout of that commit (empty HOME and build folder,
2026-12-29 15:11 to 17:42 UTC) ended with exit status 0, SIGNOFF PASS on
the partition (28 checks), the flight partition (29), the top (29, levels
included) and the flight top (30), and the project's own checks of both
revisions and the hand-off passed ([runs/make_signoff.rst](runs/make_signoff.rst),
[runs/reset_bypass_layout.rst](runs/reset_bypass_layout.rst)). Release runs
(`signoff run --release`) on that build, one at a time: partition, flight
partition, top and flight top SIGNOFF PASS (29, 30, 30 and 31 checks, lock
and record included).

After its first sign-off the RTL was changed to mend nine faults found at
the top level's ports (design review, PR-1 to PR-9), the last two being the
first packet after a power-up that releases both reset pins together and
the bypass rate of packets that cross between the strips. Power-up may now
release the two pins in any order, together included, and every testbench
run powers up that way. Release 1.0 (967396d) was signed off on the RTL
before PR-8 and PR-9 and has both faults.

The figures below are from the make signoff of 1274833 unless the row
names another run. The rows in `signoff/pending` are the flow gate's
readings of the output ports' hold (and the flight's ingest setup), taken
before the parasitics; sign-off's slack check and flat timing pass them.

| target | specification | measured | run |
|---|---|---|---|
| Core clock, partition | 709 ps at SS, 5% OCV, 21 ps uncertainty | setup +2.1 ps, hold +10.3 ps at FF; flight setup +2.1 ps, hold +7.9 ps with 10 ps | partition sign-offs |
| Core clock, top | as above | setup +0.9 ps at SS, hold +10.3 ps at FF, output setup +78.7 ps, output hold +37.5 ps at FF; flight: setup +4.4 ps at SS, hold +8.0 ps at FF with 10 ps, output setup +76.5 ps, output hold +33.8 ps at FF | top sign-offs, slack |
| Ingest clock | 800 ps | met in both revisions | top sign-offs, slack |
| Flat timing across levels | setup and hold met | base: setup +0.4 ps at SS, hold +9.9 ps at FF; flight: setup +2.6 ps at SS, hold +8.0 ps at FF (the flight top timed alone with the partition's views reads hold -2.4 ps at FF on 13 output ports, a figure that the check reports and does not judge) | make own-checks, own-checks-flight |
| Clock insertion | at most 650 ps | `clk_core` 486.7 to 640.8 ps at SS; `clk_ingest` up to 485.9 ps; flight up to 638.5 ps | make clock-targets |
| Clock skew | 60 ps in a partition, 120 ps across levels | 36.2 ps in each copy; 88.5 ps across levels (flight 86.1 ps); core port registers within 25.0 ps of the mean at SS and 26.1 ps at FF (limit 35.45 ps), ingest port registers within 16.9 ps (limit 40) | make clock-targets, top sign-off clocks |
| Clock slew | 90 ps at every clock-tree pin | 77.1 ps (core, at `clk_trunk_south_1/A`) and 56.3 ps (ingest) at SS, flight 75.7 ps; clock pins 48.1 ps at TT at the top (both revisions) and 50.0 ps in the partition (limit 60) | make clock-targets, sign-off clocks |
| Data slew | 120 ps (90 flight) | partition worst 102.2 ps, top 102.1 ps at SS; flight partition 83.5 ps; flight top 84.6 ps at SS | sign-off electrical of each |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.31%; top VDD 1.93%, VSS 1.63% (flight the same to 0.01%) | partition and top sign-off, ir |
| Hold buffers | under 7% of cell area | partition 2.24%, top 3.34%; flight partition 2.94%, flight top 4.08% | make own-checks, own-checks-flight |
| SLVT share | at most 32% of cells | partition 15.24%, top 9.43%; flight 15.05% and 9.32% | make own-checks, own-checks-flight |
| Idle power | at most 15% of full load | partition 0.6%; top 13.4% (33.45 of 249.54 mW of cells at TT); flight top 13.4% (33.45 of 250.26 mW) | make own-checks, own-checks-flight |
| Clock-gate closing | every gate stopped within 16 core cycles of idle (plan) | 16 gates stopped within 16 cycles in four idle stretches (6, 0, 9 and 10 cycles after idle); five mutant patches caught (`make ci` of e496024) | make gate-close |
| Ingest FIFO depth | ready low at 124 beats or 30 packets waiting (specification) | exact in 14 fills, pointers wrapped; the surviving count mutant caught | make fifo-depth, RTL |
| Utilization | 63% starting (partition) | 62.8% at the floorplan, 69.8% routed (flight 70.0%); top 69.2% and 72.2% (no target) | make own-checks |
| Scan | every chain shifts, and holds with scan_en low | partition 12 chains; top 69 chains (flush, pattern and holds of 1 and 64 cycles); the same on both flight levels | make scan-shift-part, scan-shift-top |
| Reset | no control output unknown after reset | passes with both pins released together at 12.8 ns | make reset-xcheck |
| Sustained rate | at least 99% (4-bit, 8 lanes) | 99.93% | sign-off bench, workload |
| Bypass rate, R = 128 | the plan's 79% link bound, less 2% for tile handoffs, for every map | 79.38% over 28 tiles of 8 by 128 with the identity map and with map 0x4E (every packet across the strips); 72.7% before PR-6 and 76.84% with map 0x4E before PR-9 (b60b9a9) | bench, bypass and config_change (their last phases) |
| Testbench | every run passes | all runs pass at both levels in Verilator (sign-off bench), and all 12 runs in the four-state simulator (make bench-sim on the tree of 1274833, 2026-12-29) | sign-off bench, make bench-sim |
| Coverage | 90% of lines and branches | top 99.3% of lines and 98.1% of branches; partition 98.9% and 97.0% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | top 96.7% and 90%; partition 90% and 90% | sign-off mutants |
| Equivalence | routed netlists equal to the RTL | sign-off equiv passes on all four configurations | sign-off equiv |
| Router faults and DRC | none | 0 router faults; DRC passes on all four configurations | sign-off of each |
| Power | - | top 538.0 mW at TT on the workload (partitions at 103.3 mW each); flight 538.4 mW | top sign-off, power |
| Cells | 62,000 per partition and 30,000 at the top, planned | 38,211 and 68,826 at synthesis | sign-off, synthesis |
| Flight ECO | both revisions sign off, at most 4% added or resized and 2% moved | partition: SIGNOFF PASS, 1.51% changed, none moved. Top: SIGNOFF PASS, 2.04% changed and 0.002% moved in sign-off's goals, frozen ports, pins, outline, logic and clock tree | flight sign-offs |

Closed: the specification and its review, both protocol models, the
full-size RTL and its testbench with the mends of PR-1 to PR-9, the flow
gate's hold and removal checks, the project's scripts (scan shift,
four-state reset, FIFO depth, gate closing, flat timing, clock targets,
`make signoff` and `make handoff` for both revisions), and the sign-off of
both levels of both revisions on the current RTL (1274833), with release runs of all four configurations. Open: the rows of
`signoff/pending` (the flow gate's output-port hold and flight ingest setup
readings).

## Building and testing

The test command, which CI runs on every landing, is

    make -k ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks
at both levels, the layout flow at full size through detailed routing and the
final views at both levels, the early sign-off of each placed level, the
floorplan and scan checks, the flow gate (setup at SS, hold and removal at SS
and FF, constraints, macros, supplies, routing) on the routed levels and the equivalence of the routed netlists
against the RTL. Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels of both revisions rebuilt to GDS, the flight ECOs included, and judged by `signoff run` one at a time (each run waits for a lock); beside the running sign-off, make builds the next levels and runs the own checks of both revisions and the hand-off views on what is built (`SIGNOFF_LANES`, default 4, recipes at once); every step runs, its status lands in `build/signoff_steps/`, and the target fails at the end if any step failed or could not start |
| `make signoff-part`, `make signoff-top`, `make signoff-part-flight`, `make signoff-top-flight` | one level of one revision rebuilt and judged by `signoff run` |
| `make own-checks` | scan shift, four-state reset, FIFO depth, clock-gate closing, flat timing, clock targets, utilization, hold-buffer area, SLVT share and idle power of the base, reports in `build/checks/` |
| `make fifo-depth`, `make gate-close` | the ingest FIFO's ready rule in a unit testbench, and every clock gate stopped within 16 core cycles of idle (and clocked only on `clk_core`'s rising edge) at the top ports, both on the RTL; their `-fault` targets apply the patches in `tests/cases/faults/` to a copy of the RTL and pass only if the check fails there (all four in CI as `ci-unit`) |
| `make own-checks-flight` | the same checks on the flight layouts and the flight constraints, reports in `build/checks_flight/` (the reset, FIFO and gate checks read the RTL, which the ECOs leave alone, so they run with the base only) |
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
| `tb/` | the self-checking top-level testbench, its run script, the reset bench and the own checks' FIFO and gate benches |
| `model/` | the reference model, the case generator and the protocol models |
| `tests/cases/` | generated test inputs and expected outputs; `faults/` holds the own checks' deliberate bugs |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts, one per stage, and the flow's own checks |
| `checks/` | the project's checks of what sign-off does not measure |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs, the records of runs that decided something, sign-off excerpts and figures |
| `doc/` | specification, plan, review and integration notes |

# Oilbird-CTM

Oilbird-CTM is the corner-turn interleaver of a spaceborne SAR processor. It takes
BAQ-compressed echo data of four polarizations from four 128-bit ingest links,
decodes each sample to 16-bit I and Q, turns each tile from pulse order into
range-bin order in a banked corner-turn memory, and sends each range block of the
four polarizations to one of four 256-bit output ports. It is built in ASAP7 at
1.41 GHz as a top level, `oilbird_ctm`, holding one hardened partition,
`ctm_partition`, placed four times (one per polarization), with 72 SRAMs in all.

![Routed top level, layout of b20dc47](runs/oilbird_ctm_routed.png)

The specification is in [doc/interface.rst](doc/interface.rst) (ports, formats,
registers and the outcome wherever requests meet) and [doc/plan.rst](doc/plan.rst)
(floorplan, clocking, sizes and margins). Integration notes are in
[doc/integration.rst](doc/integration.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst).

## Status

The RTL was changed after its sign-off to mend seven faults found at the top
level's ports (design review, PR-1 to PR-7): the output stages' reset hold,
the cut of an overlong packet at a full buffer, the out-of-range pulse, a
packet cut by both resets, the bypass rate at R = 128, and the restart
closure, with one more top core scan chain (69-bit scan ports) and a power-up
order of the two resets. The testbench has a phase for each fault that failed
before its repair. Both levels are laid out again on that RTL and routed with
no router violation, and `make ci` passes on it (02b29ea). On that layout,
which the current commits rebuild unchanged (it is the layout of b20dc47),
whole sign-off runs without `--record` gave
([runs/port_repairs_layout.rst](runs/port_repairs_layout.rst)):

- partition: 28 checks pass; only `record` fails, against the figures of the
  earlier build;
- top: 26 checks pass (slack with setup +1.4 ps at SS and hold +8.0 ps at FF,
  DRC, LVS, IR, power 537.9 mW); `clocks` fails on one clock pin at 66.4 ps
  of slew at TT (limit 60), `electrical` on two partition scan inputs
  (`scan_in[35]`, `scan_in[47]`) with no port buffer, and `levels` and
  `record` as above.

The project's own checks on it (`make own-checks` on the build of 02b29ea)
pass, idle power at 13.0% included, except flat timing, which misses setup by
4.3 ps at SS and hold by 4.2 ps at FF on 9 and 14 of the top's endpoints. The
flight ECOs have not been run on it. The design as it now stands is not
signed off.

The last signed-off build is that of `make signoff` from a fresh checkout of
commit 27e23b6 (2026-12-27, record in
[runs/make_signoff.rst](runs/make_signoff.rst)), with the RTL before these
repairs: SIGNOFF PASS on all four configurations in whole runs (partition 28
checks, flight partition 29, top 29, flight top 30), every project check
passing in both revisions, and `signoff run --release` passing on the
partition and the flight partition. Release 1.0 was not named on it, and its
top release runs were not made. The scripts of that build's flight ECOs stay
in the tree and run on any routed base.

Figures below come from the build of 27e23b6 (RTL before the port repairs),
unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| Core clock, partition | 709 ps at SS, 5% OCV, 21 ps uncertainty | setup +1.1 ps, hold +11.3 ps at FF; flight hold +6.3 ps with 10 ps | partition sign-offs |
| Core clock, top | as above | setup +11.7 ps at SS, hold +12.8 ps at FF, output setup +65.6 ps; flight: setup +0.3 ps at SS, hold +9.6 ps at FF with 10 ps, output setup +66.5 ps | top sign-offs, slack |
| Ingest clock | 800 ps | met in both revisions | top sign-offs, slack |
| Flat timing across levels | setup and hold met | base: setup +7.3 ps at SS, hold +9.7 ps at FF; flight: setup +0.2 ps at SS, hold +6.4 ps at FF | own checks of make signoff |
| Clock insertion | at most 650 ps | 467.9 to 634.0 ps at SS; `clk_ingest` 367.4 to 485.5 ps; flight up to 633.8 ps | make clock-targets |
| Clock skew | 60 ps in a partition, 120 ps across levels | 31.9 ps in each copy; 102.4 ps across levels (flight 102.5 ps); core port registers within 26.6 ps of the mean at SS and 31.2 ps at FF (limit 35.45 ps), ingest port registers within 32.1 ps (limit 40) | make clock-targets, top sign-off clocks |
| Clock slew | 90 ps at every clock-tree pin | 72.9 ps (core) and 64.1 ps (ingest) at SS; clock pins 50.0 ps at TT (limit 60) | make clock-targets, top sign-off clocks |
| Data slew | 120 ps (90 flight) | base: electrical passes at both levels (top worst 116.5 ps at SS); flight partition worst 80.1 ps; flight top worst 84.6 ps at SS | sign-off electrical of each |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.35% and 0.31%; top VDD 1.93%, VSS 1.62% | partition and top sign-off, ir |
| Hold buffers | under 7% of cell area | partition 2.26%; top 4.06%; top flight 4.97% | make checks, own-checks-flight |
| SLVT share | at most 32% of cells | partition 15.93%; top 9.36%; top flight 9.19% | make checks, own-checks-flight |
| Idle power | at most 15% of full load | partition 0.6%; top 13.0% (32.73 of 251.03 mW of cells at TT); top flight 13.0% (32.74 of 251.35 mW) | make checks, own-checks-flight |
| Clock-gate closing | every gate stopped within 16 core cycles of idle (plan) | repaired RTL: 3, 0, 9 and 10 cycles in four idle stretches, 16 gates; five mutant patches caught | make gate-close in `make ci` of e496024 |
| Ingest FIFO depth | ready low at 124 beats or 30 packets waiting (specification) | exact in 14 fills, pointers wrapped; the surviving count mutant caught | make fifo-depth, RTL |
| Utilization | 63% starting (partition) | 62.8% at the floorplan, 69.8% routed; top 69.2% and 72.1% (no target) | make checks |
| Scan | every chain shifts, and holds with scan_en low | partition 12 chains; top 68 chains (flush, pattern and holds of 1 and 64 cycles); the same on both flight levels | make scan-shift-part, scan-shift-top |
| Reset | no control output unknown after reset | passes | make reset-xcheck |
| Sustained rate | at least 99% (4-bit, 8 lanes) | 99.93% (repaired RTL too) | bench, workload; `make ci` of e496024 |
| Bypass rate, R = 128 | the plan's 79% link bound, less 2% for tile handoffs | repaired RTL: 79.38% over 28 tiles of 8 by 128 (72.7% before the repair) | bench, bypass (its last phase) |
| Testbench | every run passes | repaired RTL: all 12 runs pass at both levels, in Verilator and in the four-state simulator | sign-off bench in `make ci` of e496024, make bench-sim |
| Coverage | 90% of lines and branches | repaired RTL: top 99.3% of lines and 98.1% of branches; partition 98.9% and 97.0% | sign-off coverage in `make ci` of e496024 |
| Mutants | 85% of 30, 70% of 20 in control | repaired RTL: top 96.7% and 90%; partition 90% and 90% | sign-off mutants in `make ci` of e496024 |
| Equivalence | routed netlists equal to the RTL | sign-off equiv passes on all four configurations | sign-off equiv |
| Router faults and DRC | none | 0 router faults; DRC passes on all four configurations; the top's on 376 of its 1,880 windows in each run, and on 376 more of a second draw (`--seed 2`, 527 grid cells read in the two draws, [runs/drc_second_draw.rst](runs/drc_second_draw.rst)) | sign-off of each, drc --seed 2 |
| Power | - | top 537.7 mW at TT on the workload (partitions at 103.3 mW each) | top sign-off, power |
| Cells | 62,000 per partition and 30,000 at the top, planned | 39,491 and 68,005 at synthesis | sign-off, synthesis |
| Flight ECO | both revisions sign off, at most 4% added or resized and 2% moved | partition: SIGNOFF PASS, 0.02% changed, none moved. Top: SIGNOFF PASS, 30 checks; 2.61% of cells added or resized and 0.003% moved in sign-off's goals (ECO of 35bc366), no register or macro moved (frozen, make top-flight-places) | flight sign-offs |

Closed: the specification and its review, both protocol models, the
full-size RTL and its testbench with the port repairs, the flow gate's hold
and removal checks at SS and FF with listed figures held to their rows, the
layout of both levels on the repaired RTL through routing, and the project's
scripts (scan shift, four-state reset, FIFO depth, gate closing, flat timing,
clock targets, `make signoff` and `make handoff` for both revisions). Open: on
the repaired RTL, the top's clock pin over the TT slew limit, the two scan
inputs without a port buffer, flat timing across the levels, the flight ECOs
of both levels, and `make signoff` of both revisions; then the release runs
and release 1.0. The rows in `signoff/pending` are the top's flow gate findings
on its output and `out*_ready` paths (setup -15.0 ps, hold -9.7 ps at FF),
which the gate measures from another reference register than sign-off does;
sign-off's slack check passes on the same layout. CI lists them.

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

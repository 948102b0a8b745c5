# Oilbird-CTM

Oilbird-CTM is the corner-turn interleaver of a spaceborne SAR processor. It takes
BAQ-compressed echo data of four polarizations from four 128-bit ingest links,
decodes each sample to 16-bit I and Q, turns each tile from pulse order into
range-bin order in a banked corner-turn memory, and sends each range block of the
four polarizations to one of four 256-bit output ports. It is built in ASAP7 at
1.41 GHz as a top level, `oilbird_ctm`, holding one hardened partition,
`ctm_partition`, placed four times (one per polarization), with 72 SRAMs in all.

![Routed top level, layout of 4de69f7](runs/oilbird_ctm_routed.png)

The specification is in [doc/interface.rst](doc/interface.rst) (ports, formats,
registers and the outcome wherever requests meet) and [doc/plan.rst](doc/plan.rst)
(floorplan, clocking, sizes and margins). Integration notes are in
[doc/integration.rst](doc/integration.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst).

## Status

The design is not signed off on its current RTL. After its first sign-off
the RTL was changed to mend nine faults found at the top level's ports
(design review, PR-1 to PR-9), the last two being the first packet after a
power-up that releases both reset pins together and the bypass rate of
packets that cross between the strips. Power-up may now release the two
pins in any order, together included, and every testbench run powers up
that way. The last two mends change top-level modules only, so the
partition and its flight ECO are as before, and the top and its flight ECO
were laid out again ([runs/reset_bypass_layout.rst](runs/reset_bypass_layout.rst)).

`make signoff` in a fresh checkout of 5c41b97, 2026-12-29, ended with exit
status 2: partition and flight partition SIGNOFF PASS (28 and 29 checks),
the project's own checks of both revisions PASS (clock insertion within
650 ps included) and the hand-off PASS; the flight top failed clocks on one
clock pin (`u_fifo2.u_consumed_sync.stage1[5]`, 60.7 ps of slew at TT,
limit 60), and the base top's sign-off was killed by a partial run beside it
and not judged. A partial sign-off of that base top read the same clock pin
and passed electrical. Open: that clock pin at both top revisions, the base
top's whole sign-off, and the release runs. The rows in `signoff/pending`
are the flow gate's readings of the output ports' hold (and the flight's
ingest setup), taken before the parasitics; flat timing passes them.

Release 1.0 is commit 967396d, signed off on the RTL before PR-8 and PR-9,
with release runs of all four configurations
([runs/make_signoff.rst](runs/make_signoff.rst)). The figures below are
that release's unless the row names another run; the current layout's are
in the run record above.

| target | specification | measured | run |
|---|---|---|---|
| Core clock, partition | 709 ps at SS, 5% OCV, 21 ps uncertainty | setup +2.1 ps, hold +10.3 ps at FF; flight setup +2.1 ps, hold +7.9 ps with 10 ps | partition sign-offs |
| Core clock, top | as above | setup +1.4 ps at SS, hold +10.85 ps at FF, output setup +73.6 ps; flight: setup +2.2 ps at SS, hold +7.9 ps at FF with 10 ps, output setup +76.1 ps | top sign-offs, slack |
| Ingest clock | 800 ps | met in both revisions | top sign-offs, slack |
| Flat timing across levels | setup and hold met | base: setup +1.0 ps at SS, hold +10.4 ps at FF; flight: setup +1.8 ps at SS, hold +7.9 ps at FF | make own-checks, own-checks-flight |
| Clock insertion | at most 650 ps | `clk_core` 481.8 to 643.0 ps at SS; `clk_ingest` up to 495.9 ps; flight up to 643.2 ps | make clock-targets |
| Clock skew | 60 ps in a partition, 120 ps across levels | 36.2 ps in each copy; 95.6 ps across levels (flight 95.7 ps); core port registers within 25.1 ps of the mean at SS and 31.3 ps at FF (limit 35.45 ps), ingest port registers within 23.9 ps (limit 40) | make clock-targets, top sign-off clocks |
| Clock slew | 90 ps at every clock-tree pin | 89.8 ps (core, at `clk_part_u_part2/A`) and 78.8 ps (ingest) at SS, flight 89.5 ps; clock pins 56.8 ps at TT at the top and 50.0 ps in the partition (limit 60) | make clock-targets, sign-off clocks |
| Data slew | 120 ps (90 flight) | partition worst 102.2 ps, top 117.3 ps at SS; flight partition 83.5 ps; flight top 89.5 ps at SS (at `clk_part_u_part2/A`) | sign-off electrical of each |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.31% and 0.31%; top VDD 1.92%, VSS 1.64% | partition and top sign-off, ir |
| Hold buffers | under 7% of cell area | partition 2.24%, top 5.18%; flight partition 2.94%, flight top 5.65% | make own-checks, own-checks-flight |
| SLVT share | at most 32% of cells | partition 15.24%, top 9.67%; flight 15.05% and 9.73% | make own-checks, own-checks-flight |
| Idle power | at most 15% of full load | partition 0.6%; top 13.0% (32.80 of 252.69 mW of cells at TT); flight top 12.9% (32.80 of 253.31 mW) | make own-checks, own-checks-flight |
| Clock-gate closing | every gate stopped within 16 core cycles of idle (plan) | 16 gates stopped within 16 cycles in four idle stretches; five mutant patches caught (`make ci` of e496024) | make gate-close |
| Ingest FIFO depth | ready low at 124 beats or 30 packets waiting (specification) | exact in 14 fills, pointers wrapped; the surviving count mutant caught | make fifo-depth, RTL |
| Utilization | 63% starting (partition) | 62.8% at the floorplan, 69.8% routed (flight 70.0%); top 69.2% and 72.4% (no target) | make own-checks |
| Scan | every chain shifts, and holds with scan_en low | partition 12 chains; top 69 chains (flush, pattern and holds of 1 and 64 cycles); the same on both flight levels | make scan-shift-part, scan-shift-top |
| Reset | no control output unknown after reset | passes with both pins released together (b60b9a9) | make reset-xcheck |
| Sustained rate | at least 99% (4-bit, 8 lanes) | 99.93% | sign-off bench, workload |
| Bypass rate, R = 128 | the plan's 79% link bound, less 2% for tile handoffs, for every map | 79.38% over 28 tiles of 8 by 128 with the identity map and with map 0x4E (every packet across the strips); 72.7% before PR-6 and 76.84% with map 0x4E before PR-9 (b60b9a9) | bench, bypass and config_change (their last phases) |
| Testbench | every run passes | all 12 runs pass at both levels, in Verilator (sign-off bench) and in the four-state simulator (make bench-sim in `make ci` of e496024) | sign-off bench, make bench-sim |
| Coverage | 90% of lines and branches | top 99.3% of lines and 98.1% of branches; partition 98.9% and 97.0% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | top 96.7% and 90%; partition 90% and 90% | sign-off mutants |
| Equivalence | routed netlists equal to the RTL | sign-off equiv passes on all four configurations | sign-off equiv |
| Router faults and DRC | none | 0 router faults; DRC passes on partition (60 of 300 windows), flight partition and top (376 of 1,880 windows); flight top (376 windows) | sign-off of each |
| Power | - | top 538.0 mW at TT on the workload (partitions at 103.0 mW each) | top sign-off, power |
| Cells | 62,000 per partition and 30,000 at the top, planned | 38,211 and 68,080 at synthesis | sign-off, synthesis |
| Flight ECO | both revisions sign off, at most 4% added or resized and 2% moved | partition: SIGNOFF PASS, 1.51% changed, none moved. Top: SIGNOFF PASS, 1.93% changed and 0.03% moved in sign-off's goals, frozen ports, pins, outline, logic and clock tree; the ECO added 1.40% of cells, resized 0.57% and moved 0.03% (its own count) | flight sign-offs |

Closed: the specification and its review, both protocol models, the
full-size RTL and its testbench with the mends of PR-1 to PR-9, the flow
gate's hold and removal checks, the project's scripts (scan shift,
four-state reset, FIFO depth, gate closing, flat timing, clock targets,
`make signoff` and `make handoff` for both revisions), and release 1.0 on
the RTL before PR-8 and PR-9. Open: the top's clock pin slew at TT and its
whole sign-offs on the current RTL, and release runs on it.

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

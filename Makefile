# Oilbird-CTM build

SHELL := /bin/bash
.DELETE_ON_ERROR:

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        := build

RTL_FILES  := $(filter-out rtl/macros/%,$(wildcard rtl/*.v))
MACRO_RTL  := $(wildcard rtl/macros/*.v)

export PLATFORM_DIR

.PHONY: all model bench FORCE
all: part-place

include tools/tools.mk
include flow/partition.mk
include flow/partition_flight.mk
-include flow/top.mk
include flow/top_flight.mk
include checks/targets.mk
include tools/equiv.mk
include tools/sim.mk
include checks/flat.mk
include checks/scan_shift.mk

# Protocol models, outside CI: each must finish within five minutes
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	model/murphi/run.sh

# Testbench in Verilator, all runs
bench:
	tb/run_bench.sh

# Sign-off's function checks of both levels, each with its own report folder
SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS   ?= 8

.PHONY: ci ci-function ci-function-part ci-function-top ci-flow ci-early ci-early-part ci-early-top
.PHONY: ci-equiv ci-floorplan-check ci-gate

ci-function: ci-function-part ci-function-top

ci-function-part:
	signoff run signoff/ctm_partition.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci_ctm_partition

ci-function-top:
	signoff run signoff/oilbird_ctm.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci_oilbird_ctm

# The flow at full size through detailed routing and the final views, at both levels
ci-flow: part-final part-abstract top-final

# Constraints and taps of each placed level
ci-early: ci-early-part ci-early-top

ci-early-part: part-place
	signoff run signoff/ctm_partition.toml -j $(SIGNOFF_JOBS) --early $(PART_BUILD)/5_place.def --out $(BUILD)/signoff/early_ctm_partition

ci-early-top: top-place
	signoff run signoff/oilbird_ctm.toml -j $(SIGNOFF_JOBS) --early $(TOP_BUILD)/5_place.def --out $(BUILD)/signoff/early_oilbird_ctm

ci-equiv: ci-flow part-equiv top-equiv

ci-floorplan-check: ci-flow part-check top-check top-sources-check

ci-gate: ci-flow part-gate top-gate

# What CI runs on every landing
ci: ci-function ci-flow ci-floorplan-check ci-gate ci-early ci-equiv

FORCE:

# Sign-off
# Every level is rebuilt to GDS and judged one at a time, the partition first, since the
# top's run reads the partition's. The project's own checks follow, and every step runs
# even after one has failed; the target fails at the end.
SIGNOFF_RECORD ?= --record
SIGNOFF_STEPS  ?= signoff-part signoff-top own-checks handoff

.PHONY: signoff signoff-part signoff-top own-checks handoff

signoff:
	@status=0; for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; exit $$status

signoff-part: part-final part-abstract
	signoff run signoff/ctm_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top: top-final
	signoff run signoff/oilbird_ctm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# The project's own checks of what sign-off does not measure, each run even after one fails
OWN_CHECKS ?= scan-shift-part scan-shift-top reset-xcheck flat-timing clock-targets checks

own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) -k --no-print-directory $$check || { status=1; echo "own check $$check: FAIL"; }; done; exit $$status

# Hand-off views of both levels: GDS, LEF, Liberty of each corner, netlist, SPEF and SDC
HANDOFF := $(BUILD)/handoff

handoff: part-final part-abstract top-final top-abstract
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/$(PART) $(HANDOFF)/$(TOP)
	cp $(addprefix $(PART_BUILD)/final/$(PART).,gds v spef) $(PART_BUILD)/abstract/$(PART).lef \
	  $(foreach corner,SS FF TT,$(PART_BUILD)/abstract/$(PART)_$(corner).lib) $(PART_SDC) $(PART_SDC_SHIFT) $(HANDOFF)/$(PART)/
	cp $(addprefix $(TOP_BUILD)/final/$(TOP).,gds v spef) $(TOP_BUILD)/abstract/$(TOP).lef \
	  $(foreach corner,SS FF TT,$(TOP_BUILD)/abstract/$(TOP)_$(corner).lib) $(TOP_SDC) $(TOP_SDC_SHIFT) $(HANDOFF)/$(TOP)/
	@cd $(HANDOFF) && sha256sum */* > manifest.sha256 && cat manifest.sha256

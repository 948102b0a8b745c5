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
-include flow/top.mk
include tools/equiv.mk
include tools/sim.mk
include checks/flat.mk

# Protocol models, outside CI: each must finish within five minutes
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	model/murphi/run.sh

# Testbench in Verilator, all runs
bench:
	tb/run_bench.sh

# Sign-off's function checks of both levels, each with its own report folder
SIGNOFF_CHECKS ?= lock,design,bench,mutants
SIGNOFF_JOBS   ?= 8

.PHONY: ci ci-function ci-function-part ci-function-top ci-flow ci-early ci-early-part ci-early-top
.PHONY: ci-equiv ci-floorplan-check ci-gate

ci-function: ci-function-part ci-function-top

ci-function-part:
	signoff run signoff/ctm_partition.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci_ctm_partition

ci-function-top:
	signoff run signoff/oilbird_ctm.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci_oilbird_ctm

# The flow at full size, as far as each level goes
ci-flow: part-place part-abstract top-place

# Constraints and taps of each placed level
ci-early: ci-early-part ci-early-top

ci-early-part: part-place
	signoff run signoff/ctm_partition.toml -j $(SIGNOFF_JOBS) --early $(PART_BUILD)/5_place.def --out $(BUILD)/signoff/early_ctm_partition

ci-early-top: top-place
	signoff run signoff/oilbird_ctm.toml -j $(SIGNOFF_JOBS) --early $(TOP_BUILD)/5_place.def --out $(BUILD)/signoff/early_oilbird_ctm

ci-equiv: ci-flow part-equiv top-equiv

ci-floorplan-check: ci-flow part-check top-check

ci-gate: ci-flow part-gate top-gate

# What CI runs on every landing
ci: ci-function ci-flow ci-floorplan-check ci-gate ci-early ci-equiv

FORCE:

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
include checks/unit.mk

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
.PHONY: ci-equiv ci-floorplan-check ci-gate ci-unit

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

# Own unit checks of the RTL, each also run on its deliberately broken copies
ci-unit: fifo-depth gate-close fifo-depth-fault gate-close-fault

# What CI runs on every landing
ci: ci-function ci-unit ci-flow ci-floorplan-check ci-gate ci-early ci-equiv

FORCE:

# Sign-off
# Every level of both revisions is rebuilt to GDS, the ECOs included, and judged by signoff run
# one at a time: each run waits for the lock build/signoff.lock, so that no two ever run together.
# Beside the running sign-off, make builds what is not built yet and runs the project's own checks
# of both revisions and the hand-off views on what is (SIGNOFF_LANES recipes at once). Each step's
# exit status lands in build/signoff_steps; every step runs even after another has failed, a step
# whose build failed leaves no status, and the target fails at the end if any step failed or left
# none. Output is kept together by step (--output-sync), so a step prints when it ends; each
# sign-off's logs are in build/signoff/NAME as it runs.
SIGNOFF_RECORD ?= --record
SIGNOFF_STEPS  ?= signoff-part signoff-top signoff-part-flight signoff-top-flight own-checks own-checks-flight handoff
SIGNOFF_LANES  ?= 4
SIGNOFF_DONE   := $(BUILD)/signoff_steps
SIGNOFF_LOCK   := $(BUILD)/signoff.lock

.PHONY: signoff signoff-part signoff-top signoff-part-flight signoff-top-flight own-checks own-checks-flight handoff
.PHONY: $(addprefix step-,$(SIGNOFF_STEPS))

signoff:
	@rm -rf $(SIGNOFF_DONE); mkdir -p $(SIGNOFF_DONE)
	-@$(MAKE) -k -j $(SIGNOFF_LANES) --output-sync=recurse --no-print-directory $(addprefix step-,$(SIGNOFF_STEPS))
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  code=$$(cat $(SIGNOFF_DONE)/$$step 2>/dev/null || echo none); \
	  if [ "$$code" = 0 ]; then echo "make signoff: $$step PASS"; \
	  else echo "make signoff: $$step FAIL (exit status $$code)"; status=1; fi; \
	done; exit $$status

# $(call signoff_step,STEP,CONFIGURATION): one sign-off run under the lock, its status recorded
signoff_step = flock $(SIGNOFF_LOCK) signoff run signoff/$(2).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); \
  echo $$? > $(SIGNOFF_DONE)/$(1)

# $(call make_step,STEP): an own-check or hand-off step in a serial make of its own, its status recorded
make_step = $(MAKE) -j1 --no-print-directory $(1); echo $$? > $(SIGNOFF_DONE)/$(1)

step-signoff-part: part-final part-abstract
	@$(call signoff_step,signoff-part,ctm_partition)

step-signoff-top: top-final
	@$(call signoff_step,signoff-top,oilbird_ctm)

step-signoff-part-flight: part-flight part-flight-abstract
	@$(call signoff_step,signoff-part-flight,ctm_partition_flight)

step-signoff-top-flight: top-flight
	@$(call signoff_step,signoff-top-flight,oilbird_ctm_flight)

# The checks' inner makes find their levels built, so that two makes never build one file
step-own-checks: part-final part-abstract top-final top-abstract
	@$(call make_step,own-checks)

step-own-checks-flight: part-flight part-flight-abstract top-flight top-flight-abstract
	@$(call make_step,own-checks-flight)

step-handoff: part-final part-abstract top-final top-abstract part-flight part-flight-abstract top-flight top-flight-abstract
	@$(call make_step,handoff)

signoff-part: part-final part-abstract
	signoff run signoff/ctm_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top: top-final
	signoff run signoff/oilbird_ctm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-part-flight: part-flight part-flight-abstract
	signoff run signoff/ctm_partition_flight.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top-flight: top-flight
	signoff run signoff/oilbird_ctm_flight.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# The project's own checks of what sign-off does not measure, each run even after one fails
OWN_CHECKS ?= scan-shift-part scan-shift-top reset-xcheck fifo-depth gate-close flat-timing clock-targets checks

own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) -k --no-print-directory $$check || { status=1; echo "own check $$check: FAIL"; }; done; exit $$status

# The same checks on the flight layouts and constraints, with reports under build/checks_flight.
# The flat-timing inputs are named one by one, since the base's values reach the inner make through
# the environment and would stand: a first flight run timed the base's netlist that way.
# The ECO keeps the RTL, the floorplan and the scan chains of the base, so the four-state reset
# check and the RTL's unit checks run with the base only, and the starting utilization and the
# chain lists are the base's.
CHECKS_FLIGHT := $(BUILD)/checks_flight

FLIGHT_CHECK_INPUTS := CHECKS_BUILD=$(CHECKS_FLIGHT) CHECK_SDC_TAG=_flight \
  CHECK_PART_DB=$(FLIGHT_BUILD)/final/$(PART).odb CHECK_PART_NETLIST=$(FLIGHT_BUILD)/final/$(PART).v \
  CHECK_PART_SPEF=$(FLIGHT_BUILD)/final/$(PART).spef \
  CHECK_TOP_DB=$(TOP_FLIGHT_BUILD)/final/$(TOP).odb CHECK_TOP_NETLIST=$(TOP_FLIGHT_BUILD)/final/$(TOP).v \
  CHECK_TOP_SPEF=$(TOP_FLIGHT_BUILD)/final/$(TOP).spef \
  FLAT_SDC_TAG=_flight FLAT_PART_FINAL=$(FLIGHT_BUILD)/final FLAT_TOP_FINAL=$(TOP_FLIGHT_BUILD)/final \
  FLAT_PART_NETLIST=$(FLIGHT_BUILD)/final/$(PART).v FLAT_PART_SPEF=$(FLIGHT_BUILD)/final/$(PART).spef \
  FLAT_TOP_NETLIST=$(TOP_FLIGHT_BUILD)/final/$(TOP).v FLAT_TOP_SPEF=$(TOP_FLIGHT_BUILD)/final/$(TOP).spef \
  FLAT_PART_ABSTRACT=$(FLIGHT_BUILD)/abstract FLAT_OUT=$(CHECKS_FLIGHT)/flat CLOCK_OUT=$(CHECKS_FLIGHT)/clock \
  SCAN_BUILD=$(CHECKS_FLIGHT)/scan SCAN_PART_NETLIST=$(FLIGHT_BUILD)/final/$(PART).v \
  SCAN_TOP_NETLIST=$(TOP_FLIGHT_BUILD)/final/$(TOP).v

own-checks-flight:
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(filter-out reset-xcheck fifo-depth gate-close,$(OWN_CHECKS))" $(FLIGHT_CHECK_INPUTS)

# Hand-off views of both levels and both revisions: GDS (the top's merged with its partition's),
# LEF, Liberty of each corner, netlist, SPEF and SDC, in build/handoff/<revision>/<level>
HANDOFF := $(BUILD)/handoff

# $(call handoff_views,LEVEL_BUILD,DESIGN,FOLDER)
handoff_views = cp $(addprefix $(1)/final/$(2).,gds v spef) $(1)/abstract/$(2).lef \
  $(foreach corner,SS FF TT,$(1)/abstract/$(2)_$(corner).lib) $(3)/

# The flight constraints source their base file by its path in the repository, so each goes out
# as the base file followed by the flight lines.
# $(call handoff_flight_sdc,BASE_SDC,FLIGHT_SDC,FOLDER)
handoff_flight_sdc = { cat $(1) && grep -v '^source constraints/' $(2); } > $(3)/$(notdir $(2))

handoff: part-final part-abstract top-final top-abstract part-flight part-flight-abstract top-flight top-flight-abstract
	@rm -rf $(HANDOFF)
	@mkdir -p $(foreach revision,base flight,$(HANDOFF)/$(revision)/$(PART) $(HANDOFF)/$(revision)/$(TOP))
	$(call handoff_views,$(PART_BUILD),$(PART),$(HANDOFF)/base/$(PART))
	cp $(PART_SDC) $(PART_SDC_SHIFT) $(HANDOFF)/base/$(PART)/
	$(call handoff_views,$(TOP_BUILD),$(TOP),$(HANDOFF)/base/$(TOP))
	cp $(TOP_SDC) $(TOP_SDC_SHIFT) $(HANDOFF)/base/$(TOP)/
	$(call handoff_views,$(FLIGHT_BUILD),$(PART),$(HANDOFF)/flight/$(PART))
	$(call handoff_flight_sdc,$(PART_SDC),$(FLIGHT_SDC),$(HANDOFF)/flight/$(PART))
	$(call handoff_flight_sdc,$(PART_SDC_SHIFT),$(FLIGHT_SDC_SHIFT),$(HANDOFF)/flight/$(PART))
	$(call handoff_views,$(TOP_FLIGHT_BUILD),$(TOP),$(HANDOFF)/flight/$(TOP))
	$(call handoff_flight_sdc,$(TOP_SDC),$(TOP_FLIGHT_SDC),$(HANDOFF)/flight/$(TOP))
	$(call handoff_flight_sdc,$(TOP_SDC_SHIFT),$(TOP_FLIGHT_SDC_SHIFT),$(HANDOFF)/flight/$(TOP))
	@cd $(HANDOFF) && sha256sum */*/* > manifest.sha256 && cat manifest.sha256

# oilbird_ctm flight revision: the ECO on the routed top with the flight partition's views

TOP_FLIGHT_BUILD     := $(BUILD)/$(TOP)_flight
TOP_FLIGHT_BASE      := $(TOP_BUILD)/final/$(TOP).odb
TOP_FLIGHT_SDC       := constraints/$(TOP)_flight_func.sdc
TOP_FLIGHT_SDC_SHIFT := constraints/$(TOP)_flight_shift.sdc
TOP_FLIGHT_STAMPS    := $(TOP_FLIGHT_BUILD)/stamps

# Flight partition
TOP_FLIGHT_PART_LEF  := $(FLIGHT_BUILD)/abstract/$(PART).lef
TOP_FLIGHT_PART_LIB  := $(FLIGHT_BUILD)/abstract/$(PART)_SS.lib
TOP_FLIGHT_PART_LIBS := $(foreach corner,SS FF TT,$(FLIGHT_BUILD)/abstract/$(PART)_$(corner).lib)
TOP_FLIGHT_PART_GDS  := $(FLIGHT_BUILD)/final/$(PART).gds

# ECO settings
# A 6% slew margin aims the repair at about 85 ps, as in the partition. Cells that drive a path
# within 100 ps of failing keep their size during slew repair, and sizing rounds on the extracted
# wires follow.
TOP_FLIGHT_SLEW_MARGIN   ?= 6
TOP_FLIGHT_HOLD_MARGIN   ?= 6
TOP_FLIGHT_KEEP_SLACK    ?= 100
TOP_FLIGHT_SIZING_ROUNDS ?= 3
# The sizing rounds repair setup to this margin (ps): without one they stopped at 0.0 ps in the
# flow's timing. The ingest inputs, whose hold buffers set their delay, stay at +0.2 ps with it.
TOP_FLIGHT_SETUP_MARGIN  ?= 3
# Hold repair keeps this much setup slack (ps) on the paths it delays. Without it, the out*_ready
# paths, whose hold the ECO repairs 10 ps beyond the budget as the base does, fell from 37.5 ps of
# setup in the base to 1.4 ps in flat timing of the flight revision (base of 4de69f7).
TOP_FLIGHT_HOLD_SETUP_MARGIN ?= 10

TOP_FLIGHT_SETTINGS = $(TOP_FLIGHT_SLEW_MARGIN) $(TOP_FLIGHT_HOLD_MARGIN) $(TOP_FLIGHT_KEEP_SLACK) $(TOP_FLIGHT_SIZING_ROUNDS) $(TOP_FLIGHT_SETUP_MARGIN) $(TOP_FLIGHT_HOLD_SETUP_MARGIN) $(TOP_OUTPUT_SETUP_MARGIN) $(TOP_READY_HOLD_MARGIN) $(TOP_HOLD_KEEP) $(TOP_LAYER_ADJUST) $(TOP_WIRE_LAYERS) $(TOP_CLOCK_PIN_SLEW) $(THREADS)
TOP_FLIGHT_COMMON := $(TOP_SCRIPTS)/setup.tcl flow/reports.tcl tools/layout_steps.tcl $(TOP_FLIGHT_PART_LEF) $(TOP_FLIGHT_PART_LIBS)

# Every session of the flight top reads the flight partition's views, not the base's.
TOP_FLIGHT_ENV = TOP_BUILD=$(TOP_FLIGHT_BUILD) TOP_PART_LEF=$(TOP_FLIGHT_PART_LEF) TOP_PART_LIB=$(TOP_FLIGHT_PART_LIB) \
  TOP_PART_GDS=$(TOP_FLIGHT_PART_GDS)

# $(call top_flight_stamp,STAGE,INPUTS), as top_stamp
define top_flight_stamp
$(TOP_FLIGHT_STAMPS)/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "settings $(TOP_FLIGHT_SETTINGS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(TOP) flight $(1): inputs changed"; fi
endef

$(eval $(call top_flight_stamp,eco,$(TOP_FLIGHT_BASE) $(TOP_SDC) $(TOP_FLIGHT_SDC) $(TOP_FLIGHT_COMMON) $(TOP_FLIGHT_PART_GDS) \
  $(TOP_SCRIPTS)/eco_flight.tcl $(TOP_SCRIPTS)/eco_steps.tcl $(TOP_SCRIPTS)/extract.tcl $(TOP_SCRIPTS)/clock_pin_slew.tcl))
$(eval $(call top_flight_stamp,abstract,$(TOP_FLIGHT_BUILD)/final/$(TOP).odb $(TOP_SDC) $(TOP_FLIGHT_SDC) $(TOP_FLIGHT_COMMON) \
  $(TOP_SCRIPTS)/abstract.tcl))

.PHONY: top-flight top-flight-abstract top-flight-gate top-flight-places

top-flight: $(TOP_FLIGHT_BUILD)/final/$(TOP).odb
top-flight-abstract: $(TOP_FLIGHT_BUILD)/abstract/$(TOP).lef

$(TOP_FLIGHT_BUILD)/final/$(TOP).odb: $(TOP_FLIGHT_STAMPS)/eco.sha
	@mkdir -p $(TOP_FLIGHT_BUILD)/logs $(TOP_FLIGHT_BUILD)/reports
	$(TOP_FLIGHT_ENV) FLIGHT_BASE=$(TOP_FLIGHT_BASE) FLIGHT_SDC=$(TOP_FLIGHT_SDC) \
	  FLIGHT_SLEW_MARGIN=$(TOP_FLIGHT_SLEW_MARGIN) FLIGHT_HOLD_MARGIN=$(TOP_FLIGHT_HOLD_MARGIN) \
	  FLIGHT_KEEP_SLACK=$(TOP_FLIGHT_KEEP_SLACK) FLIGHT_SIZING_ROUNDS=$(TOP_FLIGHT_SIZING_ROUNDS) \
	  FLIGHT_SETUP_MARGIN=$(TOP_FLIGHT_SETUP_MARGIN) FLIGHT_HOLD_SETUP_MARGIN=$(TOP_FLIGHT_HOLD_SETUP_MARGIN) \
	  /usr/bin/time -v -o $(TOP_FLIGHT_BUILD)/logs/eco.time $(call layout,$(TOP_SCRIPTS)/eco_flight.tcl,$(TOP_FLIGHT_BUILD)/logs/eco.log)

$(addprefix $(TOP_FLIGHT_BUILD)/final/$(TOP).,def gds v spef sdc): $(TOP_FLIGHT_BUILD)/final/$(TOP).odb ;

# The views are written from the base constraints without the driving cell, followed by the
# flight lines, as for the flight partition.
$(TOP_FLIGHT_BUILD)/abstract/$(TOP)_abstract.sdc: $(TOP_SDC) $(TOP_FLIGHT_SDC)
	@mkdir -p $(@D)
	{ grep -v '^set_driving_cell' $(TOP_SDC); grep -v '^source constraints/' $(TOP_FLIGHT_SDC); } > $@

$(TOP_FLIGHT_BUILD)/abstract/$(TOP).lef: $(TOP_FLIGHT_STAMPS)/abstract.sha $(TOP_FLIGHT_BUILD)/abstract/$(TOP)_abstract.sdc
	@mkdir -p $(TOP_FLIGHT_BUILD)/logs
	set -e; for corner in SS FF TT; do \
	  CORNER=$$corner $(TOP_FLIGHT_ENV) ABSTRACT_SDC=$(TOP_FLIGHT_BUILD)/abstract/$(TOP)_abstract.sdc \
	    $(call layout,$(TOP_SCRIPTS)/abstract.tcl,$(TOP_FLIGHT_BUILD)/logs/abstract_$$corner.log); \
	done

$(addprefix $(TOP_FLIGHT_BUILD)/abstract/,$(TOP)_SS.lib $(TOP)_FF.lib $(TOP)_TT.lib): $(TOP_FLIGHT_BUILD)/abstract/$(TOP).lef ;

top-flight-gate: $(TOP_FLIGHT_BUILD)/final/$(TOP).odb
	@mkdir -p $(TOP_FLIGHT_BUILD)/logs $(TOP_FLIGHT_BUILD)/reports
	@rm -f $(TOP_FLIGHT_BUILD)/reports/gate.rpt
	$(TOP_FLIGHT_ENV) GATE_LEVEL=top GATE_DESIGN=$(TOP) GATE_KEY=$(TOP)_flight GATE_CHECKPOINT=$< \
	  GATE_SPEF=$(TOP_FLIGHT_BUILD)/final/$(TOP).spef \
	  GATE_SDC_FUNC=$(TOP_FLIGHT_SDC) GATE_SDC_SHIFT=$(TOP_FLIGHT_SDC_SHIFT) GATE_CLOCK_TREE=1 \
	  GATE_DRC_REPORT=$(TOP_FLIGHT_BUILD)/reports/final_drc.rpt GATE_PENDING=$(PENDING) \
	  GATE_REPORT=$(TOP_FLIGHT_BUILD)/reports/gate.rpt \
	  $(call layout,flow/check_flow.tcl,$(TOP_FLIGHT_BUILD)/logs/gate.log); \
	  status=$$?; cat $(TOP_FLIGHT_BUILD)/reports/gate.rpt || status=1; exit $$status

# Registers, regfiles and partitions of the flight top stand where the base has them
top-flight-places: $(TOP_FLIGHT_BUILD)/final/$(TOP).def
	python3 checks/frozen_places.py $(TOP_FLIGHT_BASE:.odb=.def) $< \
	  --lib $(FLIGHT_FROZEN_LIBS) --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_FLIGHT_PART_LEF)

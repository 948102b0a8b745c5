# ctm_partition flight revision: the ECO on the routed base, its views and its gate

FLIGHT_BUILD     := $(BUILD)/$(PART)_flight
FLIGHT_BASE      := $(PART_BUILD)/final/$(PART).odb
FLIGHT_SDC       := constraints/$(PART)_flight_func.sdc
FLIGHT_SDC_SHIFT := constraints/$(PART)_flight_shift.sdc
FLIGHT_STAMPS    := $(FLIGHT_BUILD)/stamps

# ECO settings
# A 6% slew margin aims the repair at about 85 ps, as the base flow does against 120 ps.
FLIGHT_SLEW_MARGIN ?= 6
FLIGHT_HOLD_MARGIN ?= $(PART_HOLD_MARGIN)

FLIGHT_SETTINGS = $(FLIGHT_SLEW_MARGIN) $(FLIGHT_HOLD_MARGIN) $(THREADS)

# $(call flight_stamp,STAGE,INPUTS), as part_stamp
define flight_stamp
$(FLIGHT_STAMPS)/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "settings $(FLIGHT_SETTINGS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flight $(1): inputs changed"; fi
endef

$(eval $(call flight_stamp,eco,$(FLIGHT_BASE) $(PART_SDC) $(FLIGHT_SDC) $(PART_COMMON) $(PART_SCRIPTS)/eco_flight.tcl))
$(eval $(call flight_stamp,abstract,$(FLIGHT_BUILD)/final/$(PART).odb $(PART_SDC) $(FLIGHT_SDC) $(PART_COMMON) $(PART_SCRIPTS)/abstract.tcl))

.PHONY: part-flight part-flight-abstract part-flight-gate part-flight-picture

part-flight: $(FLIGHT_BUILD)/final/$(PART).odb
part-flight-abstract: $(FLIGHT_BUILD)/abstract/$(PART).lef

$(FLIGHT_BUILD)/final/$(PART).odb: $(FLIGHT_STAMPS)/eco.sha
	@mkdir -p $(FLIGHT_BUILD)/logs $(FLIGHT_BUILD)/reports
	PART_BUILD=$(FLIGHT_BUILD) FLIGHT_BASE=$(FLIGHT_BASE) FLIGHT_SDC=$(FLIGHT_SDC) \
	  FLIGHT_SLEW_MARGIN=$(FLIGHT_SLEW_MARGIN) FLIGHT_HOLD_MARGIN=$(FLIGHT_HOLD_MARGIN) \
	  /usr/bin/time -v -o $(FLIGHT_BUILD)/logs/eco.time $(call layout,$(PART_SCRIPTS)/eco_flight.tcl,$(FLIGHT_BUILD)/logs/eco.log)

$(addprefix $(FLIGHT_BUILD)/final/$(PART).,def gds v spef sdc): $(FLIGHT_BUILD)/final/$(PART).odb ;

# The flight constraints source the base file, which would bring its driving cell back into
# the views. Their SDC is the base without that line, followed by the flight lines.
$(FLIGHT_BUILD)/abstract/$(PART)_abstract.sdc: $(PART_SDC) $(FLIGHT_SDC)
	@mkdir -p $(@D)
	{ grep -v '^set_driving_cell' $(PART_SDC); grep -v '^source constraints/' $(FLIGHT_SDC); } > $@

$(FLIGHT_BUILD)/abstract/$(PART).lef: $(FLIGHT_STAMPS)/abstract.sha $(FLIGHT_BUILD)/abstract/$(PART)_abstract.sdc
	@mkdir -p $(FLIGHT_BUILD)/logs
	set -e; for corner in $(PART_CORNERS); do \
	  CORNER=$$corner PART_BUILD=$(FLIGHT_BUILD) ABSTRACT_SDC=$(FLIGHT_BUILD)/abstract/$(PART)_abstract.sdc \
	    $(call layout,$(PART_SCRIPTS)/abstract.tcl,$(FLIGHT_BUILD)/logs/abstract_$$corner.log); \
	done

$(addprefix $(FLIGHT_BUILD)/abstract/,$(PART)_SS.lib $(PART)_FF.lib $(PART)_TT.lib register_latency_SS.txt): $(FLIGHT_BUILD)/abstract/$(PART).lef ;

part-flight-gate: $(FLIGHT_BUILD)/final/$(PART).odb
	@mkdir -p $(FLIGHT_BUILD)/logs $(FLIGHT_BUILD)/reports
	@rm -f $(FLIGHT_BUILD)/reports/gate.rpt
	GATE_LEVEL=partition GATE_DESIGN=$(PART) GATE_KEY=$(PART)_flight GATE_CHECKPOINT=$< \
	  GATE_SDC_FUNC=$(FLIGHT_SDC) GATE_SDC_SHIFT=$(FLIGHT_SDC_SHIFT) GATE_CLOCK_TREE=1 \
	  GATE_DRC_REPORT=$(FLIGHT_BUILD)/reports/final_drc.rpt GATE_PENDING=$(PENDING) \
	  GATE_REPORT=$(FLIGHT_BUILD)/reports/gate.rpt \
	  $(call layout,flow/check_flow.tcl,$(FLIGHT_BUILD)/logs/gate.log); \
	  status=$$?; cat $(FLIGHT_BUILD)/reports/gate.rpt || status=1; exit $$status

part-flight-picture: $(FLIGHT_BUILD)/final/$(PART).odb
	PART_BUILD=$(FLIGHT_BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) \
	  $(PART_SCRIPTS)/picture.tcl > $(FLIGHT_BUILD)/logs/picture.log 2>&1

# Registers and macros of the flight layout stand where the base has them
FLIGHT_FROZEN_LIBS := $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

.PHONY: part-flight-places
part-flight-places: $(FLIGHT_BUILD)/final/$(PART).def
	python3 checks/frozen_places.py $(PART_BUILD)/final/$(PART).def $< \
	  --lib $(FLIGHT_FROZEN_LIBS) --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# ctm_partition: synthesis through placement and the abstract

PART          := ctm_partition
PART_BUILD    := $(BUILD)/$(PART)
PART_RTL      ?= $(RTL_FILES)
PART_SDC      := constraints/$(PART)_func.sdc
PART_SDC_SHIFT := constraints/$(PART)_shift.sdc
PART_STAMPS   := $(PART_BUILD)/stamps
PART_SCRIPTS  := flow/partition

# Floorplan and placement settings
PART_UTILIZATION  ?= 0.63
PART_ASPECT       ?= 1.4
PART_CHANNEL      ?= 14.0
PART_HALO         ?= 2.0
PART_TAP_DISTANCE ?= 25
PART_CHAINS       ?= 12
PART_CHAIN_MAX    ?= 1000
PART_DENSITY      ?= 0.70
PART_SLEW_MARGIN  ?= 29

# Clock tree and routing settings
PART_CLOCK_SLEW   ?= 70
PART_CLOCK_SKEW   ?= 40
PART_HOLD_MARGIN  ?= 6
PART_LAYER_ADJUST ?= 0.25

export PART PART_BUILD PART_SDC PART_SDC_SHIFT PART_UTILIZATION PART_ASPECT PART_CHANNEL PART_HALO
export PART_TAP_DISTANCE PART_CHAINS PART_CHAIN_MAX PART_DENSITY PART_SLEW_MARGIN THREADS
export PART_CLOCK_SLEW PART_CLOCK_SKEW PART_HOLD_MARGIN PART_LAYER_ADJUST
export PART_RTL := $(PART_RTL)
export SYNTH_DIR := $(PART_BUILD)/synth

PART_SETTINGS = $(PART_UTILIZATION) $(PART_ASPECT) $(PART_CHANNEL) $(PART_HALO) $(PART_TAP_DISTANCE) \
                $(PART_CHAINS) $(PART_CHAIN_MAX) $(PART_DENSITY) $(PART_SLEW_MARGIN) $(THREADS) \
                $(PART_CLOCK_SLEW) $(PART_CLOCK_SKEW) $(PART_HOLD_MARGIN) $(PART_LAYER_ADJUST)

# A stamp holds the checksums of a stage's inputs and settings. It is rewritten only
# when they change, so make redoes a stage on new content and never on a new date.
# $(call part_stamp,STAGE,INPUTS)
define part_stamp
$(PART_STAMPS)/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "settings $(PART_SETTINGS) $(PART_RTL)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

PART_COMMON := $(PART_SCRIPTS)/setup.tcl flow/reports.tcl flow/clock_arrival.tcl tools/layout_steps.tcl

$(eval $(call part_stamp,synth,$(PART_RTL) $(PART_SDC) $(PART_SYNTH_SCRIPT)))
$(eval $(call part_stamp,floorplan,$(SYNTH_DIR)/$(PART).v $(PART_SDC) $(PART_COMMON) $(PART_SCRIPTS)/floorplan.tcl))
$(eval $(call part_stamp,scan,$(PART_BUILD)/1_floorplan.odb $(PART_COMMON) $(PART_SCRIPTS)/scan_swap.tcl))
$(eval $(call part_stamp,grid,$(PART_BUILD)/2_scan.odb $(PART_COMMON) $(PART_SCRIPTS)/power_grid.tcl))
$(eval $(call part_stamp,taps,$(PART_BUILD)/3_grid.odb $(PART_COMMON) $(PART_SCRIPTS)/taps.tcl))
$(eval $(call part_stamp,place,$(PART_BUILD)/4_taps.odb $(PART_SDC) $(PART_COMMON) $(PART_SCRIPTS)/place.tcl))
$(eval $(call part_stamp,cts,$(PART_BUILD)/5_place.odb $(PART_SDC) $(PART_COMMON) $(PART_SCRIPTS)/cts.tcl))
$(eval $(call part_stamp,groute,$(PART_BUILD)/6_cts.odb $(PART_SDC) $(PART_COMMON) $(PART_SCRIPTS)/global_route.tcl))
$(eval $(call part_stamp,route,$(PART_BUILD)/7_groute.odb $(PART_SDC) $(PART_COMMON) $(PART_SCRIPTS)/detailed_route.tcl))
$(eval $(call part_stamp,final,$(PART_BUILD)/8_route.odb $(PART_SDC) $(PART_COMMON) $(PART_SCRIPTS)/finish.tcl))
$(eval $(call part_stamp,abstract,$(PART_BUILD)/final/$(PART).odb $(PART_SDC) $(PART_COMMON) $(PART_SCRIPTS)/abstract.tcl))

.PHONY: part-synth part-floorplan part-scan part-grid part-taps part-place part-cts part-groute part-route part-final
.PHONY: part-abstract part-check part-picture part-clean

part-synth: $(SYNTH_DIR)/$(PART).v
part-floorplan: $(PART_BUILD)/1_floorplan.odb
part-scan: $(PART_BUILD)/2_scan.odb
part-grid: $(PART_BUILD)/3_grid.odb
part-taps: $(PART_BUILD)/4_taps.odb
part-place: $(PART_BUILD)/5_place.odb
part-cts: $(PART_BUILD)/6_cts.odb
part-groute: $(PART_BUILD)/7_groute.odb
part-route: $(PART_BUILD)/8_route.odb
part-final: $(PART_BUILD)/final/$(PART).odb
part-abstract: $(PART_BUILD)/abstract/$(PART).lef

# synthesis
$(SYNTH_DIR)/$(PART).v: $(PART_STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR) $(PART_BUILD)/logs
	/usr/bin/time -v -o $(PART_BUILD)/logs/synth.time $(call synthesize,$(PART_SYNTH_SCRIPT),$(PART_BUILD)/logs/synth.log)

# layout stages: each reads the checkpoint before it and writes its own .odb and .def
# $(call part_stage,SCRIPT,TARGET_ODB)
define part_stage
$(PART_BUILD)/$(2).odb: $(PART_STAMPS)/$(3).sha
	@mkdir -p $(PART_BUILD)/logs $(PART_BUILD)/reports
	/usr/bin/time -v -o $(PART_BUILD)/logs/$(3).time $$(call layout,$(PART_SCRIPTS)/$(1).tcl,$(PART_BUILD)/logs/$(3).log)
endef

$(eval $(call part_stage,floorplan,1_floorplan,floorplan))
$(eval $(call part_stage,scan_swap,2_scan,scan))
$(eval $(call part_stage,power_grid,3_grid,grid))
$(eval $(call part_stage,taps,4_taps,taps))
$(eval $(call part_stage,place,5_place,place))
$(eval $(call part_stage,cts,6_cts,cts))
$(eval $(call part_stage,global_route,7_groute,groute))
$(eval $(call part_stage,detailed_route,8_route,route))
$(eval $(call part_stage,finish,final/$(PART),final))

# The timing views come from constraints without the driving cell, because the model
# would count that cell into every arc. Each corner runs in a session of its own.
PART_CORNERS := SS FF TT
$(PART_BUILD)/abstract/$(PART)_abstract.sdc: $(PART_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(PART_BUILD)/abstract/$(PART).lef: $(PART_STAMPS)/abstract.sha $(PART_BUILD)/abstract/$(PART)_abstract.sdc
	@mkdir -p $(PART_BUILD)/logs
	set -e; for corner in $(PART_CORNERS); do \
	  CORNER=$$corner ABSTRACT_SDC=$(PART_BUILD)/abstract/$(PART)_abstract.sdc \
	    $(call layout,$(PART_SCRIPTS)/abstract.tcl,$(PART_BUILD)/logs/abstract_$$corner.log); \
	done

# files written beside the main target of their stage
$(PART_BUILD)/final/$(PART).gds $(PART_BUILD)/final/$(PART).v $(PART_BUILD)/final/$(PART).spef: $(PART_BUILD)/final/$(PART).odb ;
$(addprefix $(PART_BUILD)/abstract/,$(PART)_SS.lib $(PART)_FF.lib $(PART)_TT.lib register_latency_SS.txt): $(PART_BUILD)/abstract/$(PART).lef ;

part-check: $(PART_BUILD)/5_place.odb
	$(call layout,flow/check_floorplan.tcl,$(PART_BUILD)/logs/check_floorplan.log); \
	  status=$$?; grep -v -e '^read ' -e '^\[INFO' -e '^generated-by' $(PART_BUILD)/logs/check_floorplan.log; exit $$status

part-picture: $(PART_BUILD)/final/$(PART).odb
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) $(PART_SCRIPTS)/picture.tcl > $(PART_BUILD)/logs/picture.log 2>&1

part-clean:
	rm -rf $(PART_BUILD)

# Flow gate on the partition's last checkpoint
# The gate reads the final checkpoint with clocks propagated, and the router's violation
# report of the routed design.
PART_LAST_STAGE ?= final/$(PART)
PART_CLOCK_TREE ?= 1
PART_DRC_REPORT ?= $(PART_BUILD)/reports/final_drc.rpt
PENDING         ?= signoff/pending

.PHONY: part-gate
part-gate: $(PART_BUILD)/$(PART_LAST_STAGE).odb
	@mkdir -p $(PART_BUILD)/logs $(PART_BUILD)/reports
	@rm -f $(PART_BUILD)/reports/gate.rpt
	GATE_LEVEL=partition GATE_DESIGN=$(PART) GATE_CHECKPOINT=$< \
	  GATE_SDC_FUNC=$(PART_SDC) GATE_SDC_SHIFT=$(PART_SDC_SHIFT) GATE_CLOCK_TREE=$(PART_CLOCK_TREE) \
	  GATE_DRC_REPORT=$(PART_DRC_REPORT) GATE_PENDING=$(PENDING) \
	  GATE_REPORT=$(PART_BUILD)/reports/gate.rpt \
	  $(call layout,flow/check_flow.tcl,$(PART_BUILD)/logs/gate.log); \
	  status=$$?; cat $(PART_BUILD)/reports/gate.rpt || status=1; exit $$status

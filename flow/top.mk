# oilbird_ctm: synthesis through placement

TOP           := oilbird_ctm
TOP_BUILD     := $(BUILD)/$(TOP)
TOP_RTL       ?= $(RTL_FILES)
TOP_SDC       := constraints/$(TOP)_func.sdc
TOP_SDC_SHIFT := constraints/$(TOP)_shift.sdc
TOP_STAMPS    := $(TOP_BUILD)/stamps
TOP_SCRIPTS   := flow/top
TOP_SYNTH_DIR := $(TOP_BUILD)/synth
TOP_SYNTH_SCRIPT := tools/$(TOP)_synth.tcl

# Partition abstract
TOP_PART_ABSTRACT ?= $(BUILD)/ctm_partition/abstract
TOP_PART_LEF      ?= $(TOP_PART_ABSTRACT)/ctm_partition.lef
TOP_PART_LIB      ?= $(TOP_PART_ABSTRACT)/ctm_partition_SS.lib

# Floorplan
TOP_DIE_WIDTH    ?= 470
TOP_DIE_HEIGHT   ?= 392
TOP_CHANNEL      ?= 12
# The crossbar column is wider than the plan's first 30 um: at 30 um its middle overflowed at
# global route (30,091 edges), at 46 um 9,600.
TOP_EAST_COLUMN  ?= 46
TOP_EAST_PIN_PITCH ?= 0.144
TOP_HALO         ?= 2
TOP_REGFILE_GAP  ?= 14

# Power grid
TOP_BUMP_PITCH   ?= 40
TOP_M6_PITCH     ?= 10.8
TOP_M7_PITCH     ?= 5.4
TOP_BUMP_PAD     ?= 16
TOP_BUMP_SHIFT   ?= 5
TOP_STRAP_PITCH  ?= 6
TOP_STRAP_WIDTH  ?= 2.0

# Placement
TOP_TAP_DISTANCE ?= 25
TOP_CORE_CHAINS  ?= 19
TOP_INGEST_CHAINS ?= 2
TOP_CHAIN_MAX    ?= 1000
TOP_SCAN_SKIP    ?= *.stage1* *.stage2*
TOP_DENSITY      ?= 0.40
TOP_SLEW_MARGIN  ?= 29
# The top's long nets run on M6 and M7 in the strips and channels, so placement and repair
# estimate signal wires with those layers. At global route, timed with each layer's own
# resistance, this gave -274 ps against -378 ps with the platform's mean wire.
TOP_WIRE_LAYERS  ?= M6 M7

# Clock trees and routing
# The trunk's buffers stand at most 100 um apart, since at 150 um the slew at the next buffer
# reached 180 ps at global route. Its root stands 15 um up the middle channel from the pin, so
# the run to the centre takes two segments of about 90 um. With 98 um segments the routed
# slew reached 97 ps at SS, since the router draws the trunk at the least width (see the clock
# tree stage), and a third buffer would add about 19 ps to every insertion delay. The
# partition's mean register latency, from the
# routed partition, enters the balance of the top's trees. The layer adjustment of 0.15
# left 9 overflowed edges at global route, against 1,447 at 0.25.
TOP_TRUNK_STEP   ?= 100
TOP_TRUNK_RISE   ?= 15
TOP_CLOCK_SLEW   ?= 70
TOP_CLOCK_SKEW   ?= 40
TOP_HOLD_MARGIN  ?= 6
# The output ports' hold is repaired 5 ps further, so that the flight revision, whose hold
# uncertainty is 5 ps larger, finds them met with its own 6 ps margin. With none the flight ECO
# added 6.2% of the cells (limit 4%), over half of them on the output ports; with 11 ps for every
# path the setup rounds ended at -35.6 ps, against -14.6 ps.
TOP_OUTPUT_HOLD_MARGIN ?= 5
# A hold margin of 15 ps everywhere took the hold buffers to 7.57% of the cell area, so only the
# ingest inputs, which sign-off read 9 ps short, get it (flow/top/setup.tcl).
TOP_INGEST_HOLD_MARGIN ?= 15
TOP_LAYER_ADJUST ?= 0.15
TOP_SETUP_ROUNDS ?= 4
# A hold buffer on a late path goes in the setup rounds when the hold slack through it is at
# least this much (ps): its own 12 ps or so at FF, the hold margin and 12 ps to spare.
TOP_HOLD_KEEP    ?= 30
# Core port registers further than this (ps) ahead of the mean clock arrival, as the last stage
# reads it, get a delay buffer on their clock (flow/top/finish.tcl).
TOP_PORT_SKEW_BOUND ?= 30
# The finish stage's last block repairs the output ports' setup (out*_ready's too) and
# out*_ready's hold this much (ps) beyond their budgets, and splits clock wires that leave a
# clock pin over TOP_CLOCK_PIN_SLEW ps at TT, the corner at which sign-off reads clock-pin slew
# against 60 ps; the 3 ps are for the two extractions.
TOP_OUTPUT_SETUP_MARGIN ?= 10
# Insertion delay (specification: 650 ps). A region with a register clocked later than this (ps,
# late arrival at SS) gets an SLVT delay stage, the clock gates above such a register become SLVT
# and its branch buffers with over TOP_BRANCH_SLEW ps of slew become BUFx12f, and a middle slice's
# delay buffer over it becomes a faster cell, once before the setup rounds and again in the last
# block where its registers keep TOP_INSERTION_KEEP ps of setup slack (flow/top/finish.tcl). The
# margin is for the flight ECO, which added 2.6 ps to the latest register of 8d80466's layout.
TOP_INSERTION_BOUND ?= 640
TOP_INSERTION_KEEP ?= 10
TOP_BRANCH_SLEW ?= 30
TOP_READY_HOLD_MARGIN ?= 10
TOP_CLOCK_PIN_SLEW ?= 57
TOP_PART_LATENCY ?= $(TOP_PART_ABSTRACT)/register_latency_SS.txt
TOP_PART_GDS     ?= $(BUILD)/ctm_partition/final/ctm_partition.gds

export TOP_OUTPUT_SETUP_MARGIN TOP_READY_HOLD_MARGIN TOP_CLOCK_PIN_SLEW TOP_INSERTION_BOUND TOP_INSERTION_KEEP TOP_BRANCH_SLEW
export TOP_SETUP_ROUNDS TOP_HOLD_KEEP TOP_PORT_SKEW_BOUND TOP_OUTPUT_HOLD_MARGIN TOP_TRUNK_STEP TOP_TRUNK_RISE TOP_CLOCK_SLEW TOP_CLOCK_SKEW TOP_HOLD_MARGIN TOP_INGEST_HOLD_MARGIN TOP_LAYER_ADJUST TOP_PART_LATENCY TOP_PART_GDS
export TOP_WIRE_LAYERS THREADS TOP TOP_BUILD TOP_SDC TOP_SDC_SHIFT TOP_SYNTH_DIR TOP_PART_LEF TOP_PART_LIB
export TOP_EAST_PIN_PITCH TOP_DIE_WIDTH TOP_DIE_HEIGHT TOP_CHANNEL TOP_EAST_COLUMN TOP_HALO TOP_REGFILE_GAP TOP_M6_PITCH TOP_M7_PITCH TOP_BUMP_PITCH TOP_BUMP_PAD TOP_BUMP_SHIFT TOP_STRAP_PITCH TOP_STRAP_WIDTH
export TOP_TAP_DISTANCE TOP_CORE_CHAINS TOP_INGEST_CHAINS TOP_CHAIN_MAX TOP_SCAN_SKIP TOP_DENSITY TOP_SLEW_MARGIN
export TOP_RTL := $(TOP_RTL)

# A stamp holds the checksums of a stage's inputs and settings, and is rewritten only when
# they change, so make redoes a stage on new content and never on a new date.
# $(call top_stamp,STAGE,INPUTS,SETTINGS)
define top_stamp
$(TOP_STAMPS)/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "settings $(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(TOP) $(1): inputs changed"; fi
endef

TOP_PART_LIBS := $(foreach corner,SS FF TT,$(TOP_PART_ABSTRACT)/ctm_partition_$(corner).lib)
TOP_COMMON := $(TOP_SCRIPTS)/setup.tcl flow/reports.tcl flow/clock_arrival.tcl tools/layout_steps.tcl $(TOP_PART_LEF) $(TOP_PART_LIBS)
TOP_OUTLINE := $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT) $(TOP_CHANNEL) $(TOP_EAST_COLUMN) $(TOP_EAST_PIN_PITCH) $(TOP_HALO) $(TOP_REGFILE_GAP)

$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SCRIPT) $(TOP_PART_LIB),$(THREADS)))
$(eval $(call top_stamp,floorplan,$(TOP_SYNTH_DIR)/$(TOP).v $(TOP_SDC) $(TOP_COMMON) $(TOP_SCRIPTS)/floorplan.tcl,$(TOP_OUTLINE)))
$(eval $(call top_stamp,scan,$(TOP_BUILD)/1_floorplan.odb $(TOP_COMMON) $(TOP_SCRIPTS)/scan_swap.tcl,$(TOP_SCAN_SKIP)))
$(eval $(call top_stamp,grid,$(TOP_BUILD)/2_scan.odb $(TOP_COMMON) $(TOP_SCRIPTS)/power_grid.tcl,$(TOP_M6_PITCH) $(TOP_M7_PITCH) $(TOP_BUMP_PITCH) $(TOP_BUMP_PAD) $(TOP_BUMP_SHIFT) $(TOP_STRAP_PITCH) $(TOP_STRAP_WIDTH)))
$(eval $(call top_stamp,taps,$(TOP_BUILD)/3_grid.odb $(TOP_COMMON) $(TOP_SCRIPTS)/taps.tcl,$(TOP_TAP_DISTANCE) $(TOP_HALO)))
$(eval $(call top_stamp,place,$(TOP_BUILD)/4_taps.odb $(TOP_SDC) $(TOP_COMMON) $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/scan_stitch.tcl,\
  $(TOP_CORE_CHAINS) $(TOP_INGEST_CHAINS) $(TOP_CHAIN_MAX) $(TOP_DENSITY) $(TOP_SLEW_MARGIN) $(TOP_WIRE_LAYERS) $(THREADS)))
$(eval $(call top_stamp,cts,$(TOP_BUILD)/5_place.odb $(TOP_SDC) $(TOP_COMMON) $(TOP_SCRIPTS)/cts.tcl $(TOP_PART_LATENCY),\
  $(TOP_TRUNK_STEP) $(TOP_TRUNK_RISE) $(TOP_CLOCK_SLEW) $(TOP_CLOCK_SKEW) $(TOP_HOLD_MARGIN) $(TOP_INGEST_HOLD_MARGIN) $(TOP_OUTPUT_HOLD_MARGIN) $(TOP_SLEW_MARGIN) $(THREADS)))
$(eval $(call top_stamp,groute,$(TOP_BUILD)/6_cts.odb $(TOP_SDC) $(TOP_COMMON) $(TOP_SCRIPTS)/global_route.tcl,\
  $(TOP_HOLD_MARGIN) $(TOP_INGEST_HOLD_MARGIN) $(TOP_OUTPUT_HOLD_MARGIN) $(TOP_SLEW_MARGIN) $(TOP_LAYER_ADJUST) $(THREADS)))
$(eval $(call top_stamp,route,$(TOP_BUILD)/7_groute.odb $(TOP_SDC) $(TOP_COMMON) $(TOP_SCRIPTS)/detailed_route.tcl,\
  $(TOP_LAYER_ADJUST) $(THREADS)))
$(eval $(call top_stamp,abstract,$(TOP_BUILD)/final/$(TOP).odb $(TOP_SDC) $(TOP_COMMON) $(TOP_SCRIPTS)/abstract.tcl,$(THREADS)))
$(eval $(call top_stamp,final,$(TOP_BUILD)/8_route.odb $(TOP_SDC) $(TOP_COMMON) $(TOP_SCRIPTS)/finish.tcl $(TOP_PART_GDS) \
  $(TOP_SCRIPTS)/eco_steps.tcl $(TOP_SCRIPTS)/extract.tcl $(TOP_SCRIPTS)/clock_pin_slew.tcl,\
  $(TOP_HOLD_MARGIN) $(TOP_INGEST_HOLD_MARGIN) $(TOP_OUTPUT_HOLD_MARGIN) $(TOP_SLEW_MARGIN) $(TOP_SETUP_ROUNDS) $(TOP_HOLD_KEEP) $(TOP_PORT_SKEW_BOUND) \
  $(TOP_OUTPUT_SETUP_MARGIN) $(TOP_READY_HOLD_MARGIN) $(TOP_CLOCK_PIN_SLEW) $(TOP_INSERTION_BOUND) $(TOP_INSERTION_KEEP) $(TOP_BRANCH_SLEW) $(THREADS)))

.PHONY: top-synth top-floorplan top-scan top-grid top-taps top-place top-cts top-groute top-route top-final top-abstract
.PHONY: top-picture top-clean

top-synth: $(TOP_SYNTH_DIR)/$(TOP).v
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-scan: $(TOP_BUILD)/2_scan.odb
top-grid: $(TOP_BUILD)/3_grid.odb
top-taps: $(TOP_BUILD)/4_taps.odb
top-place: $(TOP_BUILD)/5_place.odb
top-cts: $(TOP_BUILD)/6_cts.odb
top-groute: $(TOP_BUILD)/7_groute.odb
top-route: $(TOP_BUILD)/8_route.odb
top-final: $(TOP_BUILD)/final/$(TOP).odb
top-abstract: $(TOP_BUILD)/abstract/$(TOP).lef
top-picture: $(TOP_BUILD)/$(TOP)_routed.png

# synthesis
$(TOP_SYNTH_DIR)/$(TOP).v: $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_SYNTH_DIR) $(TOP_BUILD)/logs
	/usr/bin/time -v -o $(TOP_BUILD)/logs/synth.time $(call synthesize,$(TOP_SYNTH_SCRIPT),$(TOP_BUILD)/logs/synth.log)

# layout stages: each reads the checkpoint before it and writes its own .odb and .def
# $(call top_stage,SCRIPT,TARGET,STAMP)
define top_stage
$(TOP_BUILD)/$(2).odb: $(TOP_STAMPS)/$(3).sha
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	/usr/bin/time -v -o $(TOP_BUILD)/logs/$(3).time $$(call layout,$(TOP_SCRIPTS)/$(1).tcl,$(TOP_BUILD)/logs/$(3).log)
endef

$(eval $(call top_stage,floorplan,1_floorplan,floorplan))
$(eval $(call top_stage,scan_swap,2_scan,scan))
$(eval $(call top_stage,power_grid,3_grid,grid))
$(eval $(call top_stage,taps,4_taps,taps))
$(eval $(call top_stage,place,5_place,place))
$(eval $(call top_stage,cts,6_cts,cts))
$(eval $(call top_stage,global_route,7_groute,groute))
$(eval $(call top_stage,detailed_route,8_route,route))
$(eval $(call top_stage,finish,final/$(TOP),final))

# The top's views for chip integration, from constraints without the driving cell, one
# corner a session, as for the partition
$(TOP_BUILD)/abstract/$(TOP)_abstract.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP_BUILD)/abstract/$(TOP).lef: $(TOP_STAMPS)/abstract.sha $(TOP_BUILD)/abstract/$(TOP)_abstract.sdc
	@mkdir -p $(TOP_BUILD)/logs
	set -e; for corner in SS FF TT; do \
	  CORNER=$$corner ABSTRACT_SDC=$(TOP_BUILD)/abstract/$(TOP)_abstract.sdc \
	    $(call layout,$(TOP_SCRIPTS)/abstract.tcl,$(TOP_BUILD)/logs/abstract_$$corner.log); \
	done

$(TOP_BUILD)/final/$(TOP).gds $(TOP_BUILD)/final/$(TOP).v $(TOP_BUILD)/final/$(TOP).spef: $(TOP_BUILD)/final/$(TOP).odb ;
$(addprefix $(TOP_BUILD)/abstract/,$(TOP)_SS.lib $(TOP)_FF.lib $(TOP)_TT.lib): $(TOP_BUILD)/abstract/$(TOP).lef ;

$(TOP_BUILD)/$(TOP)_routed.png: $(TOP_BUILD)/final/$(TOP).odb $(TOP_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) $(TOP_SCRIPTS)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1

top-clean:
	rm -rf $(TOP_BUILD)

# Floorplan and scan check of the placed top
.PHONY: top-check top-gate
top-check: $(TOP_BUILD)/5_place.odb
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@rm -f $(TOP_BUILD)/reports/check_floorplan.rpt
	CHECK_REPORT=$(TOP_BUILD)/reports/check_floorplan.rpt \
	  $(call layout,flow/check_floorplan_top.tcl,$(TOP_BUILD)/logs/check_floorplan.log); \
	  status=$$?; cat $(TOP_BUILD)/reports/check_floorplan.rpt || status=1; exit $$status

# Flow gate on the top's last checkpoint
# The gate reads the final checkpoint with clocks propagated, and the router's violation
# report of the routed design.
TOP_LAST_STAGE ?= final/$(TOP)
TOP_CLOCK_TREE ?= 1
TOP_DRC_REPORT ?= $(TOP_BUILD)/reports/final_drc.rpt
PENDING        ?= signoff/pending

top-gate: $(TOP_BUILD)/$(TOP_LAST_STAGE).odb
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@rm -f $(TOP_BUILD)/reports/gate.rpt
	GATE_LEVEL=top GATE_DESIGN=$(TOP) GATE_CHECKPOINT=$< GATE_SPEF=$(TOP_BUILD)/final/$(TOP).spef \
	  GATE_SDC_FUNC=$(TOP_SDC) GATE_SDC_SHIFT=$(TOP_SDC_SHIFT) GATE_CLOCK_TREE=$(TOP_CLOCK_TREE) \
	  GATE_DRC_REPORT=$(TOP_DRC_REPORT) GATE_PENDING=$(PENDING) \
	  GATE_REPORT=$(TOP_BUILD)/reports/gate.rpt \
	  $(call layout,flow/check_flow.tcl,$(TOP_BUILD)/logs/gate.log); \
	  status=$$?; cat $(TOP_BUILD)/reports/gate.rpt || status=1; exit $$status

# The sign-off configuration reads a committed copy of the bump points that the grid stage
# writes; the two must agree.
.PHONY: top-sources-check
top-sources-check: $(TOP_BUILD)/3_grid.odb
	@diff <(tail -n +2 $(TOP_BUILD)/power_sources.toml) <(tail -n +3 signoff/oilbird_ctm_power_sources.toml) \
	  && echo "power sources: signoff/oilbird_ctm_power_sources.toml agrees with the grid stage"

# Targets that sign-off does not measure, one make target a check and level

include tools/checks.mk

CHECKS_BUILD := $(BUILD)/checks

# Inputs: the final layout of each level
CHECK_PART_FLOORPLAN ?= $(PART_BUILD)/1_floorplan.odb
CHECK_PART_DB        ?= $(PART_BUILD)/final/$(PART).odb
CHECK_PART_NETLIST   ?= $(PART_BUILD)/final/$(PART).v
CHECK_PART_SPEF      ?= $(PART_BUILD)/final/$(PART).spef
CHECK_TOP_FLOORPLAN  ?= $(TOP_BUILD)/1_floorplan.odb
CHECK_TOP_DB         ?= $(TOP_BUILD)/final/$(TOP).odb
CHECK_TOP_NETLIST    ?= $(TOP_BUILD)/final/$(TOP).v
CHECK_TOP_SPEF       ?= $(TOP_BUILD)/final/$(TOP).spef

# Constraints of idle power: constraints/<level><tag>_func.sdc, with _flight for the flight revision
CHECK_SDC_TAG ?=

# Limits
UTILIZATION_TOLERANCE ?= 1.0
HOLD_PATTERNS         ?= hold*
HOLD_AREA_LIMIT       ?= 7
SLVT_LIMIT            ?= 32
IDLE_POWER_LIMIT      ?= 15
IDLE_MIN_ANNOTATED    ?= 95

.PHONY: checks part-checks top-checks
.PHONY: part-utilization top-utilization part-hold-area top-hold-area part-slvt top-slvt part-idle-power top-idle-power

checks: part-checks top-checks
part-checks: part-utilization part-hold-area part-slvt part-idle-power
top-checks: top-utilization top-hold-area top-slvt top-idle-power

# $(call show,REPORTS,LOGS): the reports, and the errors of the logs when a run failed
show = cat $(1) || status=1; [ $$status -eq 0 ] || grep -h -i error $(2) | tail -n 3; exit $$status

# Utilization: the starting figure against the target where there is one, the final one for the record
# $(call utilization,LEVEL,FLOORPLAN_DB,FINAL_DB,TARGET)
define utilization
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@rm -f $(CHECKS_BUILD)/$(1)/utilization_*.rpt
	@UTIL_DB=$(2) UTIL_TARGET=$(4) UTIL_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  UTIL_REPORT=$(CHECKS_BUILD)/$(1)/utilization_start.rpt \
	  $(call check_db,checks/utilization.tcl,$(CHECKS_BUILD)/$(1)/utilization_start.log); status=$$?; \
	UTIL_DB=$(3) UTIL_TARGET= UTIL_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  UTIL_REPORT=$(CHECKS_BUILD)/$(1)/utilization_final.rpt \
	  $(call check_db,checks/utilization.tcl,$(CHECKS_BUILD)/$(1)/utilization_final.log) || status=1; \
	$(call show,$(CHECKS_BUILD)/$(1)/utilization_start.rpt $(CHECKS_BUILD)/$(1)/utilization_final.rpt,\
	  $(CHECKS_BUILD)/$(1)/utilization_*.log)
endef

part-utilization:
	$(call utilization,$(PART),$(CHECK_PART_FLOORPLAN),$(CHECK_PART_DB),$(PART_UTILIZATION))

top-utilization:
	$(call utilization,$(TOP),$(CHECK_TOP_FLOORPLAN),$(CHECK_TOP_DB),)

# Hold buffers
# $(call hold_area,LEVEL,DB)
define hold_area
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@rm -f $(CHECKS_BUILD)/$(1)/hold_area.rpt
	@HOLD_DB=$(2) HOLD_PATTERNS='$(HOLD_PATTERNS)' HOLD_LIMIT=$(HOLD_AREA_LIMIT) \
	  HOLD_REPORT=$(CHECKS_BUILD)/$(1)/hold_area.rpt \
	  $(call check_db,checks/hold_buffers.tcl,$(CHECKS_BUILD)/$(1)/hold_area.log); status=$$?; \
	$(call show,$(CHECKS_BUILD)/$(1)/hold_area.rpt,$(CHECKS_BUILD)/$(1)/hold_area.log)
endef

part-hold-area:
	$(call hold_area,$(PART),$(CHECK_PART_DB))

top-hold-area:
	$(call hold_area,$(TOP),$(CHECK_TOP_DB))

# SLVT share
# $(call slvt,LEVEL,DB)
define slvt
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@rm -f $(CHECKS_BUILD)/$(1)/slvt.rpt
	@SLVT_DB=$(2) SLVT_LIMIT=$(SLVT_LIMIT) SLVT_REPORT=$(CHECKS_BUILD)/$(1)/slvt.rpt \
	  $(call check_db,checks/slvt_share.tcl,$(CHECKS_BUILD)/$(1)/slvt.log); status=$$?; \
	$(call show,$(CHECKS_BUILD)/$(1)/slvt.rpt,$(CHECKS_BUILD)/$(1)/slvt.log)
endef

part-slvt:
	$(call slvt,$(PART),$(CHECK_PART_DB))

top-slvt:
	$(call slvt,$(TOP),$(CHECK_TOP_DB))

# Idle power: the workload on the level's netlist in Verilator, then OpenSTA on each window.
# The simulation is redone only when the content of its inputs changes, as in the flow.
ACTIVITY_INPUTS := checks/gate_activity.py tb/tb_oilbird_ctm.sv designs/oilbird_ctm.json $(RTL_FILES) $(MACRO_RTL) \
                   $(wildcard tests/cases/workload/*.hex)

# $(call activity_stamp,LEVEL,NETLISTS)
define activity_stamp
$(CHECKS_BUILD)/$(1)/activity.sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) $(ACTIVITY_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call activity_stamp,$(PART),$(CHECK_PART_NETLIST)))
$(eval $(call activity_stamp,$(TOP),$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)))

$(CHECKS_BUILD)/$(PART)/activity/windows.txt: $(CHECKS_BUILD)/$(PART)/activity.sha
	python3 checks/gate_activity.py --level partition --netlist $(CHECK_PART_NETLIST) --platform $(PLATFORM_DIR) \
	  --out $(@D) --jobs $(THREADS)

# The top runs with every partition as the partition's netlist.
$(CHECKS_BUILD)/$(TOP)/activity/windows.txt: $(CHECKS_BUILD)/$(TOP)/activity.sha
	python3 checks/gate_activity.py --level top --netlist $(CHECK_TOP_NETLIST) --part-netlist $(CHECK_PART_NETLIST) \
	  --platform $(PLATFORM_DIR) --out $(@D) --jobs $(THREADS)

# $(call idle_power,LEVEL,NETLISTS,SCOPE,SPEF,BLOCK_SPEF)
define idle_power
	@rm -f $(CHECKS_BUILD)/$(1)/idle_power.rpt
	@POWER_PLATFORM=$(PLATFORM_DIR) POWER_NETLISTS='$(2)' POWER_TOP=$(1) POWER_SDC=constraints/$(1)$(CHECK_SDC_TAG)_func.sdc \
	  POWER_SPEF=$(4) POWER_BLOCK_SPEF=$(5) POWER_SCOPE=$(3) \
	  POWER_LOAD_SAIF=$(CHECKS_BUILD)/$(1)/activity/load.saif POWER_IDLE_SAIF=$(CHECKS_BUILD)/$(1)/activity/idle.saif \
	  POWER_LIMIT=$(IDLE_POWER_LIMIT) POWER_MIN_ANNOTATED=$(IDLE_MIN_ANNOTATED) \
	  POWER_WORK=$(CHECKS_BUILD)/$(1) POWER_REPORT=$(CHECKS_BUILD)/$(1)/idle_power.rpt \
	  sta -no_splash -threads $(THREADS) -exit checks/idle_power.tcl > $(CHECKS_BUILD)/$(1)/idle_power.log 2>&1; \
	  status=$$?; \
	  $(call show,$(CHECKS_BUILD)/$(1)/activity/windows.txt $(CHECKS_BUILD)/$(1)/idle_power.rpt,\
	    $(CHECKS_BUILD)/$(1)/idle_power.log)
endef

part-idle-power: $(CHECKS_BUILD)/$(PART)/activity/windows.txt
	$(call idle_power,$(PART),$(CHECK_PART_NETLIST),tb_oilbird_ctm/dut/u_part0,$(CHECK_PART_SPEF),)

CHECK_BLOCK_SPEF = $(if $(CHECK_PART_SPEF),$(PART)=$(CHECK_PART_SPEF))

top-idle-power: $(CHECKS_BUILD)/$(TOP)/activity/windows.txt
	$(call idle_power,$(TOP),$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST),tb_oilbird_ctm/dut,$(CHECK_TOP_SPEF),$(CHECK_BLOCK_SPEF))

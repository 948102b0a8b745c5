# Flat timing across the hierarchy and the clock-tree targets on the flat design

# Inputs
FLAT_PART_FINAL    ?= $(BUILD)/ctm_partition/final
FLAT_TOP_FINAL     ?= $(BUILD)/oilbird_ctm/final
FLAT_PART_NETLIST  ?= $(FLAT_PART_FINAL)/ctm_partition.v
FLAT_PART_SPEF     ?= $(FLAT_PART_FINAL)/ctm_partition.spef
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_FINAL)/oilbird_ctm.v
FLAT_TOP_SPEF      ?= $(FLAT_TOP_FINAL)/oilbird_ctm.spef
FLAT_PART_ABSTRACT ?= $(BUILD)/ctm_partition/abstract

# Constraints: constraints/<design><tag>_<mode>.sdc, with _flight for the flight revision
FLAT_SDC_TAG ?=

# Drivers that a SPEF may leave without parasitics, counted for each SPEF read
FLAT_UNANNOTATED_MAX ?= 0

FLAT_CORNERS ?= SS FF
FLAT_MODES   ?= func shift
FLAT_VIEWS   ?= flat partition top
FLAT_OUT     ?= $(BUILD)/checks/flat

# Clock-tree targets (ps)
CLOCK_CORNERS          ?= SS FF TT
CLOCK_MODES            ?= func shift
CLOCK_INSERTION_MAX    ?= 650
CLOCK_SKEW_PARTITION_MAX ?= 60
CLOCK_SKEW_LEVELS_MAX  ?= 120
CLOCK_MACRO_LEAD_MAX   ?= 40
CLOCK_SLEW_MAX         ?= 90
CLOCK_OUT              ?= $(BUILD)/checks/clock

export FLAT_PART_NETLIST FLAT_PART_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_ABSTRACT FLAT_UNANNOTATED_MAX FLAT_SDC_TAG
export CLOCK_INSERTION_MAX CLOCK_SKEW_PARTITION_MAX CLOCK_SKEW_LEVELS_MAX CLOCK_MACRO_LEAD_MAX CLOCK_SLEW_MAX

.PHONY: flat-timing clock-targets

# Every session runs even after one has failed, and the target fails at the end.
flat-timing:
	@rm -rf $(FLAT_OUT)
	@mkdir -p $(FLAT_OUT)/logs
	@status=0; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do for view in $(FLAT_VIEWS); do \
	  session=$${view}_$${mode}_$$corner; \
	  start=$$(date +%s); \
	  CHECK_OUT=$(FLAT_OUT) FLAT_VIEW=$$view FLAT_MODE=$$mode CORNER=$$corner \
	    $(call layout,checks/flat_timing.tcl,$(FLAT_OUT)/logs/$$session.log) || status=1; \
	  echo "$$session $$(( $$(date +%s) - start )) s" >> $(FLAT_OUT)/logs/times.txt; \
	  cat $(FLAT_OUT)/$$session/verdict.txt 2> /dev/null || { echo "FAIL $$session: no verdict, see $(FLAT_OUT)/logs/$$session.log"; status=1; }; \
	done; done; done; \
	python3 checks/flat_summary.py $(FLAT_OUT) "$(FLAT_VIEWS)" "$(FLAT_MODES)" "$(FLAT_CORNERS)" || status=1; \
	exit $$status

clock-targets:
	@rm -rf $(CLOCK_OUT)
	@mkdir -p $(CLOCK_OUT)/logs
	@printf 'mode\tcorner\tclock\tfigure\tps\tlimit_ps\twhere\tverdict\n' > $(CLOCK_OUT)/figures.tsv
	@status=0; \
	for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  session=flat_$${mode}_$$corner; \
	  start=$$(date +%s); \
	  CHECK_OUT=$(CLOCK_OUT) FLAT_VIEW=flat FLAT_MODE=$$mode CORNER=$$corner \
	    $(call layout,checks/clock_targets.tcl,$(CLOCK_OUT)/logs/$$session.log) || status=1; \
	  echo "$$session $$(( $$(date +%s) - start )) s" >> $(CLOCK_OUT)/logs/times.txt; \
	  if [ -s $(CLOCK_OUT)/$$session/figures.tsv ]; then cat $(CLOCK_OUT)/$$session/figures.tsv >> $(CLOCK_OUT)/figures.tsv; \
	  else status=1; fi; \
	  cat $(CLOCK_OUT)/$$session/verdict.txt 2> /dev/null || { echo "FAIL $$session: no verdict, see $(CLOCK_OUT)/logs/$$session.log"; status=1; }; \
	done; done; \
	exit $$status

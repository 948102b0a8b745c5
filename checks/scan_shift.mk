# Scan shift simulation of every chain of each level's netlist

BUILD        ?= build
SCAN_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SCAN_BUILD        := $(BUILD)/checks/scan
SCAN_PART_NETLIST ?= $(BUILD)/ctm_partition/final/ctm_partition.v
SCAN_TOP_NETLIST  ?= $(BUILD)/oilbird_ctm/final/oilbird_ctm.v
SCAN_PART_REPORT  ?= $(BUILD)/ctm_partition/reports/scan_chains.rpt
SCAN_TOP_REPORT   ?= $(BUILD)/oilbird_ctm/reports/scan_chains.rpt

# Longest chain the flush can measure, copies of the netlist run side by side, and the
# cycles that the functional hold runs with scan_en low
SCAN_FLUSH  ?= 2048
SCAN_COPIES ?= 4
SCAN_HOLD   ?= 64
SCAN_TIMEOUT ?= 3600

# $(call scan_chains,NETLIST,MODULE): the width of the module's scan_in, as the netlist declares it
scan_chains = $(shell awk '/^module $(2) /{inside = 1} inside && /input \[[0-9]+:0\] scan_in;/{sub(/.*\[/, ""); sub(/:.*/, ""); print $$0 + 1; exit}' $(1) 2> /dev/null)
SCAN_PART_CHAINS = $(call scan_chains,$(SCAN_PART_NETLIST),ctm_partition)
SCAN_TOP_CHAINS  = $(call scan_chains,$(SCAN_TOP_NETLIST),oilbird_ctm)

SCAN_HARNESS := checks/scan/scan_shift.cpp
SCAN_MACROS  := rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v
SCAN_LIBERTY := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  INVBUF_$(vt)_TT_nldm_220122.lib.gz AO_$(vt)_TT_nldm_211120.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))
SCAN_PHYSICAL_CELLS := $(PLATFORM_DIR)/verilog/stdcell/empty.v

.PHONY: scan-shift-part scan-shift-top
FORCE:

# The cells are modelled from their Liberty functions. The platform's Verilog models pass
# clock and data through the delayed copies of their timing checks, and the simulator then
# lets a flop behind a clock gate take its neighbour's new value, so each such stage drops out
# of a measured chain. They also build about seven times slower.
# Fill, decap and tap cells have no function and come as empty modules in every Vt.
$(SCAN_BUILD)/cells.v: checks/scan_shift.mk checks/scan/liberty_cells.py $(SCAN_LIBERTY) $(SCAN_PHYSICAL_CELLS)
	@mkdir -p $(@D)
	python3 checks/scan/liberty_cells.py -o $@.new $(SCAN_LIBERTY)
	for vt in R L SL; do sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $(SCAN_PHYSICAL_CELLS) || exit 1; done >> $@.new
	mv $@.new $@

# The simulation is rebuilt when the content of its inputs changes, not their dates. The wrapper
# takes the chain count of the netlist, so that it follows a change of the scan ports.
# $(call scan_build,LEVEL,WRAPPER,NETLISTS,CHAINS)
define scan_build
$(SCAN_BUILD)/$(1)/inputs.sha: FORCE $(SCAN_HARNESS) $(2) $(SCAN_BUILD)/cells.v $(SCAN_MACROS) $(3)
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SCAN_BUILD)/$(1)/obj/scan_shift: $(SCAN_BUILD)/$(1)/inputs.sha
	@rm -rf $(SCAN_BUILD)/$(1)/obj
	@[ -n "$(4)" ] || { echo "scan $(1): no scan_in width found in $(firstword $(3))"; exit 1; }
	@echo "scan $(1): building the shift simulation of $(3) with $(4) chains"
	@/usr/bin/time -f '%e s, %M kB' -o $(SCAN_BUILD)/$(1)/build.time \
	  verilator --cc --exe --build -j $(SCAN_THREADS) --prefix Vscan --top-module $(basename $(notdir $(2))) \
	    --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style +define+SCAN_CHAINS=$(4) \
	    -Mdir $(SCAN_BUILD)/$(1)/obj -o scan_shift \
	    $(SCAN_HARNESS) $(2) $(SCAN_BUILD)/cells.v $(SCAN_MACROS) $(3) > $(SCAN_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -n 20 $(SCAN_BUILD)/$(1)/build.log; echo "scan $(1): build failed"; exit 1; }
	@echo "scan $(1): built in $$$$(cat $(SCAN_BUILD)/$(1)/build.time)"
endef

$(eval $(call scan_build,ctm_partition,checks/scan/scan_partition.sv,$(SCAN_PART_NETLIST),$$(SCAN_PART_CHAINS)))
$(eval $(call scan_build,oilbird_ctm,checks/scan/scan_top.sv,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST),$$(SCAN_TOP_CHAINS)))

scan-shift-part: $(SCAN_BUILD)/ctm_partition/obj/scan_shift
	@set -o pipefail; timeout $(SCAN_TIMEOUT) $< --report $(SCAN_PART_REPORT) \
	  --flush $(SCAN_FLUSH) --copies $(SCAN_COPIES) --hold $(SCAN_HOLD) | tee $(SCAN_BUILD)/ctm_partition/scan_shift.rpt

# Top chains 0 to 47 run straight through the partitions' chains, so where the top's report
# leaves them out they take the partition report's lengths.
scan-shift-top: $(SCAN_BUILD)/oilbird_ctm/obj/scan_shift
	@set -o pipefail; timeout $(SCAN_TIMEOUT) $< --report $(SCAN_TOP_REPORT) \
	  --partition-report $(SCAN_PART_REPORT) --partitions 4 --partition-chains $(SCAN_PART_CHAINS) \
	  --flush $(SCAN_FLUSH) --copies $(SCAN_COPIES) --hold $(SCAN_HOLD) | tee $(SCAN_BUILD)/oilbird_ctm/scan_shift.rpt

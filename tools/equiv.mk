# Equivalence of the routed netlists against the RTL

EQ_TOOL     := eqcheck
REF_TOOL    := $(SYNTH_TOOL) ref
EQ_BUDGET_S ?= 1800
EQ_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM

# $(call eq_cell_libs,VTS): slow-corner Liberty of the standard cells, as synthesis reads it
eq_cell_libs = $(foreach vt,$(1),$(addprefix $(EQ_LIB_DIR)/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib))

# $(call eq_job,TEMPLATE,LIBS): the job file on standard output
eq_job = sed -e "s|@LIBERTY@|$$(printf "'%s', " $(2) | sed 's/, $$//')|" -e 's|@THREADS@|$(THREADS)|' \
  -e 's|@BUDGET@|$(EQ_BUDGET_S)|' $(1)

# The checker refuses a path through a symbolic link and inputs in its own folder, so it
# runs in the resolved build folder with every input one level below, in in/.
# $(call eq_run,WORK,TIME_FILE)
eq_run = cd $(1) && /usr/bin/time -v -o $(2) $(EQ_TOOL) --config job.yaml > eqcheck.out 2>&1; \
  status=$$?; grep -h 'Verdict' $(1)/eqcheck.out || tail -n 5 $(1)/eqcheck.out; \
  grep -h -e 'Elapsed' -e 'Maximum resident' $(2); exit $$status

.PHONY: part-equiv top-equiv

# partition: one clock, scan chains stitched, SRAMs compared at their pins
PART_NETLIST ?= $(PART_BUILD)/final/$(PART).v
PART_EQ_LIBS := $(call eq_cell_libs,RVT LVT SLVT) $(EQ_LIB_DIR)/fakeram_256x64.lib

$(PART_BUILD)/5_place.v: $(PART_BUILD)/5_place.odb $(PART_SCRIPTS)/netlist.tcl
	$(call layout,$(PART_SCRIPTS)/netlist.tcl,$(PART_BUILD)/logs/netlist.log)

part-equiv: $(PART_NETLIST) $(SYNTH_DIR)/$(PART).v tools/eqcheck_partition.yaml tools/eqcheck_drop_ports.py
	@set -e; mkdir -p $(PART_BUILD)/logs; work=$$(realpath -m $(PART_BUILD))/eqcheck; rm -rf $$work; mkdir -p $$work/in; \
	$(REF_TOOL) --top $(PART) $(addprefix --lib ,$(PART_EQ_LIBS)) --remove-port scan_out \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v $(PART_RTL) > $$work/ref.log 2>&1 || { tail -n 20 $$work/ref.log; exit 1; }; \
	python3 tools/eqcheck_drop_ports.py $(PART_NETLIST) $$work/in/net.v scan_out; \
	cp -r $(SYNTH_DIR)/stages $$work/in/stages; \
	$(call eq_job,tools/eqcheck_partition.yaml,$(PART_EQ_LIBS)) > $$work/job.yaml; \
	set +e; $(call eq_run,$$work,$(CURDIR)/$(PART_BUILD)/logs/eqcheck.time)

# partition, flight revision: the ECO's netlist against the same frozen RTL
.PHONY: part-flight-equiv
FLIGHT_NETLIST ?= $(FLIGHT_BUILD)/final/$(PART).v

part-flight-equiv: $(FLIGHT_NETLIST) $(SYNTH_DIR)/$(PART).v tools/eqcheck_partition.yaml tools/eqcheck_drop_ports.py
	@set -e; mkdir -p $(FLIGHT_BUILD)/logs; work=$$(realpath -m $(FLIGHT_BUILD))/eqcheck; rm -rf $$work; mkdir -p $$work/in; \
	$(REF_TOOL) --top $(PART) $(addprefix --lib ,$(PART_EQ_LIBS)) --remove-port scan_out \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v $(PART_RTL) > $$work/ref.log 2>&1 || { tail -n 20 $$work/ref.log; exit 1; }; \
	python3 tools/eqcheck_drop_ports.py $(FLIGHT_NETLIST) $$work/in/net.v scan_out; \
	cp -r $(SYNTH_DIR)/stages $$work/in/stages; \
	$(call eq_job,tools/eqcheck_partition.yaml,$(PART_EQ_LIBS)) > $$work/job.yaml; \
	set +e; $(call eq_run,$$work,$(CURDIR)/$(FLIGHT_BUILD)/logs/eqcheck.time)

# top: two clocks, the partitions and regfiles compared at their pins
ifdef TOP_BUILD
TOP_NETLIST ?= $(TOP_BUILD)/final/$(TOP).v
TOP_EQ_LIBS := $(call eq_cell_libs,RVT LVT SLVT) $(EQ_LIB_DIR)/fakeregfile_128x64.lib

$(TOP_BUILD)/5_place.v: $(TOP_BUILD)/5_place.odb $(TOP_SCRIPTS)/netlist.tcl
	$(call layout,$(TOP_SCRIPTS)/netlist.tcl,$(TOP_BUILD)/logs/netlist.log)

# The partition's timing view names its pins for both designs. A box file from the reference
# beside it would shadow that cell, so the reference is read alone. The copies of each clock
# gate that the clock tree stage made are joined first, once their inputs are shown to be the
# same (flow/top/equiv_netlist.tcl): with the copies apart, the search found no answer in
# 30 minutes, while the placed netlist, before the copies, proved in one.
TOP_EQUIV_DB ?= $(TOP_BUILD)/final/$(TOP).odb

top-equiv: $(TOP_EQUIV_DB) $(TOP_SYNTH_DIR)/$(TOP).v $(TOP_PART_LIB) tools/eqcheck_top.yaml tools/eqcheck_drop_ports.py
	@set -e; mkdir -p $(TOP_BUILD)/logs; work=$$(realpath -m $(TOP_BUILD))/eqcheck; rm -rf $$work; mkdir -p $$work/in; \
	$(REF_TOOL) --top $(TOP) $(addprefix --lib ,$(TOP_EQ_LIBS)) --blackbox ctm_partition --remove-port scan_out \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v $(TOP_RTL) > $$work/ref.log 2>&1 || { tail -n 20 $$work/ref.log; exit 1; }; \
	EQUIV_DB=$(TOP_EQUIV_DB) EQUIV_NETLIST=$(TOP_BUILD)/eqcheck_joined.v \
	  $(call layout,$(TOP_SCRIPTS)/equiv_netlist.tcl,$(TOP_BUILD)/logs/equiv_netlist.log) || { tail -n 5 $(TOP_BUILD)/logs/equiv_netlist.log; exit 1; }; \
	python3 tools/eqcheck_drop_ports.py $(TOP_BUILD)/eqcheck_joined.v $$work/in/net.v scan_out; \
	cp -r $(TOP_SYNTH_DIR)/stages $$work/in/stages; \
	cp $(TOP_PART_LIB) $$work/in/ctm_partition.lib; \
	$(call eq_job,tools/eqcheck_top.yaml,$(TOP_EQ_LIBS) in/ctm_partition.lib) > $$work/job.yaml; \
	set +e; $(call eq_run,$$work,$(CURDIR)/$(TOP_BUILD)/logs/eqcheck.time)

# top, flight revision: the ECO's netlist, with each clock gate's copies joined as for the base,
# against the same frozen RTL, and with the flight partition's view as the box
.PHONY: top-flight-equiv
TOP_FLIGHT_EQUIV_DB ?= $(TOP_FLIGHT_BUILD)/final/$(TOP).odb

top-flight-equiv: $(TOP_FLIGHT_EQUIV_DB) $(TOP_SYNTH_DIR)/$(TOP).v $(TOP_FLIGHT_PART_LIB) tools/eqcheck_top.yaml tools/eqcheck_drop_ports.py
	@set -e; mkdir -p $(TOP_FLIGHT_BUILD)/logs; work=$$(realpath -m $(TOP_FLIGHT_BUILD))/eqcheck; rm -rf $$work; mkdir -p $$work/in; \
	$(REF_TOOL) --top $(TOP) $(addprefix --lib ,$(TOP_EQ_LIBS)) --blackbox ctm_partition --remove-port scan_out \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v $(TOP_RTL) > $$work/ref.log 2>&1 || { tail -n 20 $$work/ref.log; exit 1; }; \
	$(TOP_FLIGHT_ENV) EQUIV_DB=$(TOP_FLIGHT_EQUIV_DB) EQUIV_NETLIST=$(TOP_FLIGHT_BUILD)/eqcheck_joined.v \
	  $(call layout,$(TOP_SCRIPTS)/equiv_netlist.tcl,$(TOP_FLIGHT_BUILD)/logs/equiv_netlist.log) || { tail -n 5 $(TOP_FLIGHT_BUILD)/logs/equiv_netlist.log; exit 1; }; \
	python3 tools/eqcheck_drop_ports.py $(TOP_FLIGHT_BUILD)/eqcheck_joined.v $$work/in/net.v scan_out; \
	cp -r $(TOP_SYNTH_DIR)/stages $$work/in/stages; \
	cp $(TOP_FLIGHT_PART_LIB) $$work/in/ctm_partition.lib; \
	$(call eq_job,tools/eqcheck_top.yaml,$(TOP_EQ_LIBS) in/ctm_partition.lib) > $$work/job.yaml; \
	set +e; $(call eq_run,$$work,$(CURDIR)/$(TOP_FLIGHT_BUILD)/logs/eqcheck.time)
endif

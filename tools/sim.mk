# The testbench in the four-state simulator, one run at a time, from the project's root

SIM_TOOL    := poppy
SIM_BUILD   := $(BUILD)/sim
SIM_RUNS    ?= workload modes bypass reset_core reset_ingest reset_min config_change port_stall link_pause malformed status gated_reset
SIM_CELLS   := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call sim_scan,RTL): the scan width that the top's RTL declares, for the reset bench's ports
sim_scan = -D SCAN_CHAINS=$$(( $$(sed -n 's/.*input *wire *\[\([0-9]*\):0\] *scan_in\b.*/\1/p' \
  $(filter %/oilbird_ctm.v,$(1)) | head -n 1) + 1 ))

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(SIM_BUILD)
	@ls $(RTL_FILES) $(MACRO_RTL) > $(SIM_BUILD)/files.f
	@echo $(SIM_CELLS) >> $(SIM_BUILD)/files.f
	@echo tb/tb_oilbird_ctm.sv >> $(SIM_BUILD)/files.f
	@failed=0; for run in $(SIM_RUNS); do \
	  timeout 600 $(SIM_TOOL) sim -f $(SIM_BUILD)/files.f --top tb_oilbird_ctm --seed 1 --threads $(THREADS) +test=$$run \
	    > $(SIM_BUILD)/$$run.log 2>&1; code=$$?; last=$$(tail -n 1 $(SIM_BUILD)/$$run.log); \
	  printf '%-14s %s\n' $$run "$$last"; \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; exit $$failed

# Four-state reset check from power-up, with every register unknown. RESET_XCHECK_RTL can name
# a copy of the RTL.
RESET_XCHECK_RTL   ?= $(RTL_FILES) $(MACRO_RTL)
RESET_XCHECK_BUILD := $(BUILD)/checks/reset

.PHONY: reset-xcheck
reset-xcheck:
	@mkdir -p $(RESET_XCHECK_BUILD)
	@ls $(RESET_XCHECK_RTL) $(SIM_CELLS) tb/reset_xcheck.sv > $(RESET_XCHECK_BUILD)/files.f
	@start=$$(date +%s.%N); \
	timeout 900 $(SIM_TOOL) sim -f $(RESET_XCHECK_BUILD)/files.f $(call sim_scan,$(RESET_XCHECK_RTL)) --top reset_xcheck --seed 1 --threads $(THREADS) \
	  > $(RESET_XCHECK_BUILD)/reset_xcheck.log 2>&1; code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E '^(FAULT|released)' $(RESET_XCHECK_BUILD)/reset_xcheck.log; \
	last=$$(tail -n 1 $(RESET_XCHECK_BUILD)/reset_xcheck.log); \
	printf '%s (exit %d, %.1f s)\n' "$$last" $$code $$seconds; \
	[ $$code -eq 0 ] && [ "$$last" = "RESET XCHECK PASS" ]

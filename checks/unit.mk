# Own unit checks in the simulator: ingest FIFO depth and clock-gate closing

BUILD        ?= build
UNIT_BUILD   := $(BUILD)/unit
UNIT_THREADS ?= 4
UNIT_SEED    ?= 1

FIFO_FAULTS := tests/cases/faults/fifo_consumed_bit0.patch
GATE_FAULTS := tests/cases/faults/scheduler_busy_part0.patch tests/cases/faults/tile_control_busy.patch \
  tests/cases/faults/gate_test_enable.patch tests/cases/faults/gate_clock_inverted.patch

.PHONY: fifo-depth gate-close fifo-depth-fault gate-close-fault

fifo-depth:
	@UNIT_THREADS=$(UNIT_THREADS) UNIT_SEED=$(UNIT_SEED) tb/run_unit.sh fifo_depth rtl $(UNIT_BUILD)/fifo_depth

gate-close:
	@UNIT_THREADS=$(UNIT_THREADS) UNIT_SEED=$(UNIT_SEED) tb/run_unit.sh gate_close rtl $(UNIT_BUILD)/gate_close

# Each fault is applied to its own copy of rtl/, and the check must end on its FAIL verdict there.
# A copy that does not patch, build or finish counts as a fault not caught.
# $(call unit_faults,CHECK,PATCHES)
define unit_faults
	@status=0; for fault in $(2); do \
	  name=$$(basename $$fault .patch); copy=$(UNIT_BUILD)/fault_$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && patch -s -d $$copy -p1 < $$fault \
	    || { echo "$$name: patch does not apply"; status=1; continue; }; \
	  UNIT_THREADS=$(UNIT_THREADS) UNIT_SEED=$(UNIT_SEED) tb/run_unit.sh $(1) $$copy/rtl $$copy/sim > $$copy/check.log 2>&1; code=$$?; \
	  grep -m 3 '^ERROR' $$copy/check.log | sed "s/^/$$name: /"; \
	  tail -n 2 $$copy/check.log | sed "s/^/$$name: /"; \
	  if [ $$code -eq 1 ]; then echo "$$name: caught"; \
	  else echo "$$name: NOT CAUGHT (exit status $$code)"; status=1; fi; \
	done; exit $$status
endef

fifo-depth-fault:
	$(call unit_faults,fifo_depth,$(FIFO_FAULTS))

gate-close-fault:
	$(call unit_faults,gate_close,$(GATE_FAULTS))

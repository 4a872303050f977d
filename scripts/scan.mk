# Scan shift simulation

SCAN_BUILD := $(if $(BUILD_DIR),$(BUILD_DIR),build/hje/base)
# Each revision shifts in a folder of its own, so that both can run at once
SCAN_DIR := $(SCAN_BUILD)/scan
SCAN_NETLIST ?= $(shell if [ $(SCAN_BUILD)/final.v -nt $(SCAN_BUILD)/place.odb ]; \
  then echo $(SCAN_BUILD)/final.v; else echo $(SCAN_BUILD)/place.odb; fi)
SCAN_JOBS ?= 4
SCAN_BROKEN_CHAIN ?= 3

.PHONY: scan-shift test-scan-shift

# Shift a pattern through every chain of the routed or placed netlist
scan-shift: $(SCAN_NETLIST)
	@SCAN_JOBS=$(SCAN_JOBS) scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_DIR)/shift

# Show that the check fails on one chain with a flop's SI tied low, and on no other
test-scan-shift: $(SCAN_NETLIST)
	@rm -rf $(SCAN_DIR)/test
	@mkdir -p $(SCAN_DIR)/test
	@case $(SCAN_NETLIST) in \
	  *.odb) NETLIST_DB=$(SCAN_NETLIST) NETLIST_OUT=$(SCAN_DIR)/test/source.v \
	    openroad -threads 1 -no_init -no_splash -exit scripts/write_netlist.tcl > $(SCAN_DIR)/test/write_netlist.log ;; \
	  *) cp $(SCAN_NETLIST) $(SCAN_DIR)/test/source.v ;; \
	esac
	@python3 tests/scan_shift/break_chain.py $(SCAN_DIR)/test/source.v $(SCAN_DIR)/test/broken.v $(SCAN_BROKEN_CHAIN)
	@{ SCAN_JOBS=$(SCAN_JOBS) scripts/scan_shift.sh $(SCAN_DIR)/test/broken.v $(SCAN_DIR)/test/shift; \
	  echo $$? > $(SCAN_DIR)/test/status; } | tee $(SCAN_DIR)/test/check.log
	@log=$(SCAN_DIR)/test/check.log; chain="chain $(SCAN_BROKEN_CHAIN)"; \
	if [ "$$(cat $(SCAN_DIR)/test/status)" -eq 0 ]; then \
	  echo "test-scan-shift: FAIL the check passed a broken chain"; \
	elif grep '^scan-shift: FAIL' $$log | grep -vqF "$$chain "; then \
	  echo "test-scan-shift: FAIL the check failed another chain too"; \
	elif ! grep -qF "scan-shift: FAIL $$chain simulation" $$log; then \
	  echo "test-scan-shift: FAIL the simulation did not fail $$chain"; \
	elif ! grep -qF "scan-shift: FAIL $$chain trace" $$log; then \
	  echo "test-scan-shift: FAIL the trace did not fail $$chain"; \
	elif ! grep -qE '^scan-shift: [0-9]+ passed, 1 failed$$' $$log; then \
	  echo "test-scan-shift: FAIL the check did not count exactly one failed chain"; \
	else \
	  echo "test-scan-shift: PASS the check failed $$chain alone, in its trace and its simulation"; \
	  echo "test-scan-shift: 1 passed, 0 failed"; exit 0; \
	fi; \
	echo "test-scan-shift: 0 passed, 1 failed"; exit 1

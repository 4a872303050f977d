# Project checks beside sign-off

CHECKS_DIR := build/checks
, := ,
SLVT_INPUT ?= $(if $(BUILD_DIR),$(BUILD_DIR),build/hje/base)/synth.v

.PHONY: four-state check-slvt check-pins test-checks

# Simulate reset from unknown state with Icarus
four-state:
	@scripts/four_state.sh rtl $(CHECKS_DIR)/four_state

# Hold the SLVT share to the specification's limit
check-slvt: $(SLVT_INPUT)
	@scripts/check_slvt.py $(SLVT_INPUT)

# Hold the second revision's pins to the base plan
check-pins:
	@scripts/compare_pins.py doc/hje_base_pins.csv doc/hje_r2_pins.csv

# Run one bad case, which passes only if its check fails with the expected line
# Arguments are the case name, the command and the expected line.
define expect_failure
	@echo "test-checks: running $(1)"
	@if $(2) > $(CHECKS_DIR)/tests/$(1).log 2>&1; then \
	  echo "test-checks: FAIL $(1) (the check passed)"; echo FAIL >> $(CHECKS_DIR)/tests/results; \
	elif grep -qF -- '$(3)' $(CHECKS_DIR)/tests/$(1).log; then \
	  echo "test-checks: PASS $(1) ($(3))"; echo PASS >> $(CHECKS_DIR)/tests/results; \
	else \
	  tail -n 3 $(CHECKS_DIR)/tests/$(1).log; \
	  echo "test-checks: FAIL $(1) (no line '$(3)')"; echo FAIL >> $(CHECKS_DIR)/tests/results; \
	fi
endef

test-checks:
	@rm -rf $(CHECKS_DIR)/tests $(CHECKS_DIR)/bad_reset $(CHECKS_DIR)/load_error_reset
	@mkdir -p $(CHECKS_DIR)/tests $(CHECKS_DIR)/bad_reset $(CHECKS_DIR)/load_error_reset
	@cp -r rtl $(CHECKS_DIR)/bad_reset/
	@patch -s -p1 -d $(CHECKS_DIR)/bad_reset < tests/four_state/bad_reset.patch \
	  || echo "test-checks: bad_reset.patch did not apply"
	@cp -r rtl $(CHECKS_DIR)/load_error_reset/
	@patch -s -p1 -d $(CHECKS_DIR)/load_error_reset < tests/cases/load_error_reset.patch \
	  || echo "test-checks: load_error_reset.patch did not apply"
	$(call expect_failure,four_state_bad_reset,scripts/four_state.sh $(CHECKS_DIR)/bad_reset/rtl $(CHECKS_DIR)/bad_reset,four-state: FAIL quiet s_axi_bvalid)
	@echo "test-checks: running reset_sticky_clean"
	@if scripts/reset_sticky.sh rtl $(CHECKS_DIR)/reset_sticky_clean > $(CHECKS_DIR)/tests/reset_sticky_clean.log 2>&1; then \
	  echo "test-checks: PASS reset_sticky_clean (the sticky-bits bench passes on rtl/)"; echo PASS >> $(CHECKS_DIR)/tests/results; \
	else \
	  tail -n 3 $(CHECKS_DIR)/tests/reset_sticky_clean.log; \
	  echo "test-checks: FAIL reset_sticky_clean (the sticky-bits bench fails on rtl/)"; echo FAIL >> $(CHECKS_DIR)/tests/results; \
	fi
	$(call expect_failure,reset_sticky_load_error,scripts/reset_sticky.sh $(CHECKS_DIR)/load_error_reset/rtl $(CHECKS_DIR)/load_error_reset,BENCH FAIL reset_sticky: STATUS after rst_n reads 00020009)
	$(call expect_failure,slvt_netlist,scripts/check_slvt.py tests/cases/slvt_bad/netlist.v,FAIL slvt_share 40.00% of 10 standard cells)
	$(call expect_failure,slvt_def,scripts/check_slvt.py tests/cases/slvt_bad/netlist.def,FAIL slvt_share 40.00% of 10 standard cells)
	$(call expect_failure,slvt_no_cells,scripts/check_slvt.py tests/cases/slvt_bad/no_cells.v,FAIL no cell instances found)
	$(call expect_failure,slvt_missing,scripts/check_slvt.py tests/cases/slvt_bad/missing.v,is not a readable file)
	$(call expect_failure,pins_east_moved,scripts/compare_pins.py tests/cases/pins_r2/base.csv tests/cases/pins_r2/east_moved.csv,FAIL result_data[0] at (216.096$(,) 4.044))
	$(call expect_failure,pins_north_shifted,scripts/compare_pins.py tests/cases/pins_r2/base.csv tests/cases/pins_r2/north_shifted.csv,FAIL s_axi_awaddr[0] at x 70.644)
	$(call expect_failure,pins_north_left_up,scripts/compare_pins.py tests/cases/pins_r2/base.csv tests/cases/pins_r2/north_left_up.csv,off the north edge at 83.22)
	@passed=$$(grep -c PASS $(CHECKS_DIR)/tests/results); failed=$$(grep -c FAIL $(CHECKS_DIR)/tests/results); \
	  echo "test-checks: $$passed passed, $$failed failed"; [ "$$failed" -eq 0 ]

# Hash join engine

DESIGN ?= hje
REV ?= base
THREADS ?= 8
PERIOD_PS ?= 909
QUEUE_DEPTH ?=

include flow/flow.mk

.PHONY: synth floorplan pdn global-place place ir ci-place ci-checks check-floorplan \
  test-floorplan-check clock global-route route eco eco-hold eco-final recover finish views test-model-check \
  copy-views pin-table hold-census overview scene-trial port-reference spare-report

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
global-place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/place.odb
ir: $(BUILD_DIR)/reports/ir.txt
clock: $(BUILD_DIR)/clock.odb $(BUILD_DIR)/reports/tree_clock.txt
global-route: $(BUILD_DIR)/global_route.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
eco-hold: $(BUILD_DIR)/eco_hold.odb
eco-final: $(BUILD_DIR)/eco_final.odb
recover: $(BUILD_DIR)/recover.odb
finish: $(BUILD_DIR)/final.gds $(BUILD_DIR)/reports/tree_final.txt
hold-census: $(BUILD_DIR)/reports/hold_census.txt
overview: $(BUILD_DIR)/overview.png

# List the spare cells of the final layout, and print their cluster table
spare-report: $(BUILD_DIR)/final.odb
	@$(OPENROAD) -log $(LOG_DIR)/spare_report.log flow/spare_report.tcl | grep -E '^spare_report: '
	@python3 scripts/spare_table.py $(BUILD_DIR)/reports/spares.txt $(BUILD_DIR)/reports/spare_cells.txt

# Write the hand-off views and hold each timing model to the block's own timing
views: $(VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),$(CHECK_DIR)/block_$(corner).txt)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  scripts/check_model.py $(VIEW_DIR)/$(DESIGN)_$$corner.lib $(CHECK_DIR)/block_$$corner.txt \
	    | tee $(CHECK_DIR)/check_$$corner.log || status=1; \
	done; \
	sed 's/^/views: /' $(CHECK_DIR)/clock_pins.txt; \
	ls -l $(VIEW_FILES) | awk '{ printf "views: %10d  %s\n", $$5, $$NF }'; \
	exit $$status

# Show that the model check fails on one changed arc and on an unread line
# Arguments are the case name and the line that the check must print.
define model_case
	@echo "test-model-check: running $(1)"
	@python3 tests/cases/bad_model.py $(1) $(VIEW_DIR)/$(DESIGN)_slow.lib $(CHECK_DIR)/tests/$(1).lib \
	  | sed 's/^/test-model-check: /'
	@if scripts/check_model.py $(CHECK_DIR)/tests/$(1).lib $(CHECK_DIR)/block_slow.txt \
	  > $(CHECK_DIR)/tests/$(1).log; then \
	  echo "test-model-check: FAIL $(1) (the check passed)"; echo FAIL >> $(CHECK_DIR)/tests/results; \
	elif grep -qF -- '$(2)' $(CHECK_DIR)/tests/$(1).log && grep -qE ' passed, 1 failed$$' $(CHECK_DIR)/tests/$(1).log; then \
	  grep -F ' FAIL ' $(CHECK_DIR)/tests/$(1).log | sed 's/^/test-model-check: /'; \
	  echo "test-model-check: PASS $(1)"; echo PASS >> $(CHECK_DIR)/tests/results; \
	else \
	  tail -n 3 $(CHECK_DIR)/tests/$(1).log; \
	  echo "test-model-check: FAIL $(1) (no line '$(2)' as the only failure)"; echo FAIL >> $(CHECK_DIR)/tests/results; \
	fi
endef

test-model-check: $(VIEW_DIR)/$(DESIGN)_slow.lib $(CHECK_DIR)/block_slow.txt
	@rm -rf $(CHECK_DIR)/tests
	@mkdir -p $(CHECK_DIR)/tests
	$(call model_case,changed_arc,FAIL setup probe_valid clk rise rise: model)
	$(call model_case,unread_line,unparsed line: capacitance = )
	@passed=$$(grep -c PASS $(CHECK_DIR)/tests/results); failed=$$(grep -c FAIL $(CHECK_DIR)/tests/results); \
	  echo "test-model-check: $$passed passed, $$failed failed"; [ "$$failed" -eq 0 ]

# Copy the abstract and the timing models into views/REV for committing
copy-views: $(VIEW_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
	@mkdir -p views/$(REV)
	@cp $^ views/$(REV)/
	@echo "copy-views: $(words $^) files to views/$(REV)"

# Trial: the top of the clk tree planned around the macro row
# It reads the placed database and writes tree_trial.odb beside the flow's
# own clock.odb, with its trees at each corner and its hold cells sorted.
.PHONY: tree-trial
tree-trial: $(BUILD_DIR)/place.odb
	@$(RUN) tree_trial $(OPENROAD) -log $(LOG_DIR)/tree_trial.log flow/tree_trial.tcl
	@$(MAKE) --no-print-directory $(BUILD_DIR)/reports/tree_tree_trial.txt
	@CENSUS_DB=$(BUILD_DIR)/tree_trial.odb CENSUS_REPORT=$(BUILD_DIR)/reports/hold_census_tree_trial.txt \
	  $(RUN) hold_census_tree_trial $(OPENROAD) -log $(LOG_DIR)/hold_census_tree_trial.log flow/hold_census.tcl

# Trial: func and shift as separate scenes on the final database
scene-trial: $(BUILD_DIR)/final.odb
	@$(RUN) scene_trial $(OPENROAD) -log $(LOG_DIR)/scene_trial.log flow/scene_trial.tcl

# Probe: the register the port budgets count from, with the constraints read
# before and after the parasitics (PROBE_STAGE route, eco, eco_hold or final)
PROBE_STAGE ?= final
.PHONY: port-reference
port-reference:
	@test -f $(BUILD_DIR)/$(PROBE_STAGE).odb -a -f $(BUILD_DIR)/$(PROBE_STAGE).spef || \
	  { echo "port-reference: no $(PROBE_STAGE).odb and .spef in $(BUILD_DIR)"; exit 1; }
	@mkdir -p $(LOG_DIR)
	@for probe in "before:slow fast" "after:slow fast" "after:slow"; do \
	  ORDER=$${probe%%:*} CORNERS="$${probe#*:}" PROBE_DB=$(BUILD_DIR)/$(PROBE_STAGE).odb \
	    PROBE_SPEF=$(BUILD_DIR)/$(PROBE_STAGE).spef $(OPENROAD) -log $(LOG_DIR)/port_reference.log \
	    flow/port_reference.tcl | grep -E '^port_reference: |Error' || exit 1; \
	done

# CI runs the flow through global placement with its checks
ci-place: ci-checks

# Hold the placed design to the floorplan and scan targets
FLOORPLAN_DB ?= $(BUILD_DIR)/place.odb
check-floorplan: $(FLOORPLAN_DB)
	@CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl | grep -E '^check: |passed'

# Show that the check fails on a pin moved into the band, and on a spare
# gate input taken off its tie
test-floorplan-check: $(BUILD_DIR)/place.odb
	@mkdir -p $(BUILD_DIR)/tests
	@CHECK_SOURCE=$< CHECK_DB=$(BUILD_DIR)/tests/pin_in_band.odb \
	  $(OPENROAD) tests/cases/pin_in_band.tcl | grep -E '^case: '
	@if CHECK_DB=$(BUILD_DIR)/tests/pin_in_band.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/tests/pin_in_band.log; then \
	  echo "test: the check passed a pin in the band"; exit 1; fi
	@grep -E '^check: FAIL' $(BUILD_DIR)/tests/pin_in_band.log
	@grep -q '^check: FAIL r2_band_clear' $(BUILD_DIR)/tests/pin_in_band.log \
	  && echo "test: pin_in_band failed r2_band_clear" || { echo "0 passed, 1 failed"; exit 1; }
	@CHECK_SOURCE=$< CHECK_DB=$(BUILD_DIR)/tests/spare_open_input.odb \
	  $(OPENROAD) tests/cases/spare_open_input.tcl | grep -E '^case: '
	@if CHECK_DB=$(BUILD_DIR)/tests/spare_open_input.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/tests/spare_open_input.log; then \
	  echo "test: the check passed a spare with an open input"; exit 1; fi
	@grep -E '^check: FAIL' $(BUILD_DIR)/tests/spare_open_input.log
	@[ "$$(grep -c '^check: FAIL' $(BUILD_DIR)/tests/spare_open_input.log)" -eq 1 ] \
	  && grep -q '^check: FAIL spares .*spare_c00_nand20/A is open' $(BUILD_DIR)/tests/spare_open_input.log \
	  && echo "2 passed, 0 failed" || { echo "1 passed, 1 failed"; exit 1; }

# Project checks beside sign-off
include scripts/checks.mk
include scripts/scan.mk

# Tests that CI runs
SIGNOFF_CORES ?= 8
CI_STEPS := ci-model ci-function four-state test-checks check-pins ci-place check-floorplan \
  test-floorplan-check scan-shift test-scan-shift check-slvt ci-early

.PHONY: ci signoff check-built-pins $(filter-out ci-place,$(CI_STEPS))

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Test the reference model
ci-model:
	@python3 model/test_model.py

# Check the bench, coverage and mutants on the RTL
ci-function:
	@signoff run signoff/hje.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out build/signoff/ci_function

# Judge constraints and taps on the placed database
ci-early: $(BUILD_DIR)/place.odb
	@signoff run signoff/hje.toml --early $(BUILD_DIR)/place.odb \
	  -j $(SIGNOFF_CORES) --out build/signoff/ci_early

# Rebuild to GDS and the views, run the project's own checks and the whole sign-off
# SIGNOFF_FLAGS=--record adds the run to runs/signoff.csv.
SIGNOFF_FLAGS ?=
# A failing project check does not stop the sign-off run, but fails the target.
signoff: $(BUILD_DIR)/final.gds
	@$(MAKE) --no-print-directory views
	@status=0; \
	$(MAKE) --no-print-directory -k four-state check-floorplan FLOORPLAN_DB=$(BUILD_DIR)/final.odb \
	  check-slvt SLVT_INPUT=$(BUILD_DIR)/final.v scan-shift SCAN_NETLIST=$(BUILD_DIR)/final.v \
	  check-built-pins || { status=1; echo "signoff: a project check failed"; }; \
	signoff run signoff/hje.toml -D rev=$(REV) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# Hold the built layout's pins to the committed plan
# The base layout must match its table exactly, and r2 must keep the base
# plan as compare_pins.py states it.
check-built-pins: $(BUILD_DIR)/final.odb
	@PIN_DB=$< PIN_TABLE=$(BUILD_DIR)/reports/pins.csv $(OPENROAD) scripts/pin_table.tcl | grep -E '^pin_table: '
ifeq ($(REV),base)
	@cmp doc/hje_base_pins.csv $(BUILD_DIR)/reports/pins.csv && echo "check-built-pins: base pins as planned"
else
	@scripts/compare_pins.py doc/hje_base_pins.csv $(BUILD_DIR)/reports/pins.csv
endif

# Write the pin coordinate table of the floorplan
pin-table: $(BUILD_DIR)/floorplan.odb
	@PIN_DB=$< PIN_TABLE=doc/$(DESIGN)_$(REV)_pins.csv $(OPENROAD) scripts/pin_table.tcl | grep -E '^pin_table: '

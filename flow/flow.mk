# Flow stages

BUILD_DIR := build/$(DESIGN)/$(REV)
LOG_DIR := $(BUILD_DIR)/logs
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := constraints/clocks.sdc constraints/engine_ports.sdc \
  constraints/axi_ports.sdc constraints/test_ports.sdc
LIBRARY := flow/common.tcl flow/platform.tcl flow/$(DESIGN)/setup.tcl

export DESIGN REV BUILD_DIR FLOW_HOME QUEUE_DEPTH
export RTL_FILES := $(RTL_FILES)
export PERIOD_PS := $(PERIOD_PS)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
RUN := flow/stage.sh
STAMP := flow/stamp.sh
FORCE:

# Each stage hashes its inputs, and runs again only when a hash changes
$(BUILD_DIR)/synth.hash: FORCE
	@STAMP_SETTINGS="$(QUEUE_DEPTH) $(PERIOD_PS)" $(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/platform.tcl

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash
	@mkdir -p $(LOG_DIR)
	@STAGE_DIR=$(BUILD_DIR) $(RUN) synth yosys -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl
	@grep -E 'cells$$|Chip area' $(BUILD_DIR)/synth_stat.txt

$(BUILD_DIR)/floorplan.hash: FORCE $(BUILD_DIR)/synth.v
	@$(STAMP) $@ $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/scan.tcl flow/spares.tcl \
	  flow/$(DESIGN)/floorplan.tcl $(LIBRARY) $(SDC_FILES)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.hash
	@rm -f $(BUILD_DIR)/reports/cells.txt
	@$(RUN) floorplan $(OPENROAD) -log $(LOG_DIR)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/pdn.hash: FORCE $(BUILD_DIR)/floorplan.odb
	@$(STAMP) $@ $(BUILD_DIR)/floorplan.odb flow/pdn.tcl flow/$(DESIGN)/pdn.tcl $(LIBRARY)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.hash
	@$(RUN) pdn $(OPENROAD) -log $(LOG_DIR)/pdn.log flow/pdn.tcl

$(BUILD_DIR)/global_place.hash: FORCE $(BUILD_DIR)/pdn.odb
	@$(STAMP) $@ $(BUILD_DIR)/pdn.odb flow/global_place.tcl flow/scan.tcl flow/spares.tcl $(LIBRARY) $(SDC_FILES)

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.hash
	@$(RUN) global_place $(OPENROAD) -log $(LOG_DIR)/global_place.log flow/global_place.tcl

$(BUILD_DIR)/place.hash: FORCE $(BUILD_DIR)/global_place.odb
	@$(STAMP) $@ $(BUILD_DIR)/global_place.odb flow/place.tcl flow/$(DESIGN)/reports.tcl \
	  $(LIBRARY) $(SDC_FILES)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.hash
	@$(RUN) place $(OPENROAD) -log $(LOG_DIR)/place.log flow/place.tcl
	@$(PYTHON_EXE) flow/image.py $(BUILD_DIR)/reports/boxes.txt $(BUILD_DIR)/place.png

# Check constraints, macros and supplies after global placement, every time
ci-checks: $(BUILD_DIR)/global_place.odb
	@$(RUN) ci $(OPENROAD) -log $(LOG_DIR)/ci_checks.log flow/ci_checks.tcl

$(BUILD_DIR)/ir.hash: FORCE $(BUILD_DIR)/place.odb
	@$(STAMP) $@ $(BUILD_DIR)/place.odb flow/ir.tcl $(LIBRARY)

$(BUILD_DIR)/reports/ir.txt: $(BUILD_DIR)/ir.hash
	@$(RUN) ir $(OPENROAD) -log $(LOG_DIR)/ir.log flow/ir.tcl

$(BUILD_DIR)/clock.hash: FORCE $(BUILD_DIR)/place.odb
	@$(STAMP) $@ $(BUILD_DIR)/place.odb flow/clock.tcl flow/repair.tcl flow/scan.tcl \
	  flow/scan_restitch.tcl flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/macro_clock.tcl $(LIBRARY) $(SDC_FILES)

$(BUILD_DIR)/clock.odb: $(BUILD_DIR)/clock.hash
	@$(RUN) clock $(OPENROAD) -log $(LOG_DIR)/clock.log flow/clock.tcl

# Report both trees at each corner
$(BUILD_DIR)/reports/tree_%.txt: $(BUILD_DIR)/%.odb flow/tree_report.tcl
	@for corner in slow typical fast; do \
	  CORNER=$$corner REPORT_STAGE=$* $(RUN) tree_$$corner \
	    $(OPENROAD) -log $(LOG_DIR)/tree_$*_$$corner.log flow/tree_report.tcl || exit 1; \
	done
	@cat $(BUILD_DIR)/reports/tree_$*_slow.txt $(BUILD_DIR)/reports/tree_$*_typical.txt \
	  $(BUILD_DIR)/reports/tree_$*_fast.txt > $@

# Sort the hold and delay cells by the endpoints they serve
$(BUILD_DIR)/reports/hold_census.txt: $(BUILD_DIR)/final.odb flow/hold_census.tcl
	@CENSUS_DB=$< CENSUS_REPORT=$@ $(RUN) hold_census \
	  $(OPENROAD) -log $(LOG_DIR)/hold_census.log flow/hold_census.tcl
	@cat $@

$(BUILD_DIR)/global_route.hash: FORCE $(BUILD_DIR)/clock.odb
	@$(STAMP) $@ $(BUILD_DIR)/clock.odb flow/global_route.tcl flow/repair.tcl $(LIBRARY) $(SDC_FILES)

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/global_route.hash
	@$(RUN) global_route $(OPENROAD) -log $(LOG_DIR)/global_route.log flow/global_route.tcl

$(BUILD_DIR)/route.hash: FORCE $(BUILD_DIR)/global_route.odb
	@$(STAMP) $@ $(BUILD_DIR)/global_route.odb flow/route.tcl $(LIBRARY) $(SDC_FILES)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.hash
	@$(RUN) route $(OPENROAD) -log $(LOG_DIR)/route.log flow/route.tcl

$(BUILD_DIR)/route.spef: $(BUILD_DIR)/route.odb flow/extract.tcl
	@REPORT_STAGE=route $(RUN) extract $(OPENROAD) -log $(LOG_DIR)/extract_route.log flow/extract.tcl

$(BUILD_DIR)/eco.hash: FORCE $(BUILD_DIR)/route.spef
	@$(STAMP) $@ $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef flow/eco.tcl \
	  flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/eco_setup.tcl $(LIBRARY) $(SDC_FILES)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.hash
	@$(RUN) eco $(OPENROAD) -log $(LOG_DIR)/eco.log flow/eco.tcl

$(BUILD_DIR)/eco.spef: $(BUILD_DIR)/eco.odb flow/extract.tcl
	@REPORT_STAGE=eco $(RUN) extract $(OPENROAD) -log $(LOG_DIR)/extract_eco.log flow/extract.tcl

$(BUILD_DIR)/eco_hold.hash: FORCE $(BUILD_DIR)/eco.spef
	@$(STAMP) $@ $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.spef flow/eco_hold.tcl flow/scan.tcl flow/$(DESIGN)/eco_setup.tcl $(LIBRARY) $(SDC_FILES)

$(BUILD_DIR)/eco_hold.odb: $(BUILD_DIR)/eco_hold.hash
	@$(RUN) eco_hold $(OPENROAD) -log $(LOG_DIR)/eco_hold.log flow/eco_hold.tcl

$(BUILD_DIR)/eco_hold.spef: $(BUILD_DIR)/eco_hold.odb flow/extract.tcl
	@REPORT_STAGE=eco_hold $(RUN) extract $(OPENROAD) -log $(LOG_DIR)/extract_eco_hold.log flow/extract.tcl

# The SPEF carries its date, so the round hashes the database it was extracted from
$(BUILD_DIR)/eco_final.hash: FORCE $(BUILD_DIR)/eco_hold.spef
	@$(STAMP) $@ $(BUILD_DIR)/eco_hold.odb flow/extract.tcl flow/eco_final.tcl flow/eco_route.tcl \
	  flow/$(DESIGN)/eco_setup.tcl flow/$(DESIGN)/eco_final_setup.tcl $(LIBRARY) $(SDC_FILES)

$(BUILD_DIR)/eco_final.odb: $(BUILD_DIR)/eco_final.hash
	@$(RUN) eco_final $(OPENROAD) -log $(LOG_DIR)/eco_final.log flow/eco_final.tcl

# Power recovery on the closed database: threshold moves need no new route
$(BUILD_DIR)/recover.hash: FORCE $(BUILD_DIR)/eco_final.odb
	@$(STAMP) $@ $(BUILD_DIR)/eco_final.odb flow/recover.tcl $(LIBRARY) $(SDC_FILES)

# One session lists the moves, and each later one makes them less those put
# back, until one puts none back and writes the database
RECOVER_ROUNDS := 1 2 3 4 5 6 7 8 9 10 11 12
$(BUILD_DIR)/recover.odb: $(BUILD_DIR)/recover.hash
	@rm -f $@
	@RECOVER_STEP=select $(RUN) recover_select $(OPENROAD) -log $(LOG_DIR)/recover_select.log flow/recover.tcl
	@for round in $(RECOVER_ROUNDS); do \
	  RECOVER_STEP=apply RECOVER_ROUND=$$round $(RUN) recover_apply \
	    $(OPENROAD) -log $(LOG_DIR)/recover_apply_$$round.log flow/recover.tcl || exit 1; \
	  if [ -f $@ ]; then exit 0; fi; \
	done; echo "recover: cells still put back after $(words $(RECOVER_ROUNDS)) rounds"; exit 1

$(BUILD_DIR)/final.hash: FORCE $(BUILD_DIR)/recover.odb
	@$(STAMP) $@ $(BUILD_DIR)/recover.odb flow/finish.tcl flow/stream.py flow/layout_image.py $(LIBRARY) $(SDC_FILES)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.hash
	@$(RUN) finish $(OPENROAD) -log $(LOG_DIR)/finish.log flow/finish.tcl
	@mkdir -p doc/images
	@cp $(BUILD_DIR)/final.png doc/images/$(DESIGN)_$(REV).png

# Draw the overview picture from the final database
$(BUILD_DIR)/overview.png: $(BUILD_DIR)/final.odb flow/overview.tcl flow/image.py
	@$(RUN) overview $(OPENROAD) -log $(LOG_DIR)/overview.log flow/overview.tcl
	@$(PYTHON_EXE) flow/image.py $(BUILD_DIR)/reports/overview_boxes.txt $@


# Hand-off views
# The views read the finished database and have no rule back to the stages,
# so they never start a stage: run the finish stage first. Each corner's
# timing model is written in a session of its own.
VIEW_DIR := $(BUILD_DIR)/views
CHECK_DIR := $(BUILD_DIR)/model_check
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
FINISHED := $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
VIEW_FILES := $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v \
  $(VIEW_DIR)/$(DESIGN)_supply.v $(VIEW_DIR)/$(DESIGN).spef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)

$(VIEW_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.odb
	@mkdir -p $(VIEW_DIR)
	@cp $(BUILD_DIR)/final.gds $@

$(VIEW_DIR)/$(DESIGN).spef: $(BUILD_DIR)/final.spef
	@mkdir -p $(VIEW_DIR)
	@cp $< $@

$(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN)_supply.v &: $(FINISHED) \
  flow/views_layout.tcl $(LIBRARY)
	@$(RUN) views_layout $(OPENROAD) -log $(LOG_DIR)/views_layout.log flow/views_layout.tcl

$(VIEW_DIR)/$(DESIGN)_%.lib: $(FINISHED) flow/views.tcl $(LIBRARY) $(SDC_FILES)
	@CORNER=$* $(RUN) views_$* $(OPENROAD) -log $(LOG_DIR)/views_$*.log flow/views.tcl

$(VIEW_DIR)/$(DESIGN)_%.sdc: $(FINISHED) flow/views_sdc.tcl $(LIBRARY) $(SDC_FILES)
	@MODE=$* $(RUN) views_$* $(OPENROAD) -log $(LOG_DIR)/views_$*.log flow/views_sdc.tcl

# Time the block's own ports at one corner for the model check
$(CHECK_DIR)/block_%.txt: $(FINISHED) scripts/block_timing.tcl $(LIBRARY) constraints/clocks.sdc
	@CORNER=$* BLOCK_TIMING=$@ $(RUN) block_timing_$* \
	  $(OPENROAD) -log $(LOG_DIR)/block_timing_$*.log scripts/block_timing.tcl

# Release 1.1: the lane test pattern as an ECO on the release 1.0 layout

# release 1.0, rebuilt from a snapshot of its commit by its own Makefile
RELEASE_1_0 = c4e256f
START = $(BUILD)/release_1_0
START_RESULTS = $(abspath $(START)/build)/orfs/results/asap7/turaco_rte/base
START_ODB = $(START_RESULTS)/6_final.odb

# the ECO's own variant of the flow's results
LANE_ECO = lane_eco
LANE_ECO_RESULTS = $(ORFS_WORK)/results/asap7/turaco_rte/$(LANE_ECO)
LANE_ECO_LOGS = $(BUILD)/lane_eco
LANE_ECO_STEPS = flow/eco/patch.tcl flow/eco/spares.tcl flow/eco/place.tcl flow/eco/scan.tcl flow/eco/clock.tcl \
	flow/eco/repair.tcl flow/eco/route.tcl flow/eco/scan_hold.tcl flow/eco/fill.tcl
LANE_ECO_INPUTS = $(START)/start.done flow/eco/lane_eco.tcl flow/eco/lane_eco_shift.tcl $(LANE_ECO_STEPS) \
	eco/lane_test.tcl $(ECO_EDITS) flow/turaco_rte.sdc flow/turaco_rte_shift.sdc flow/read_corner.tcl

# the final layout that every check, view and record reads
FINAL_DONE = $(BUILD)/lane_eco.done
FINAL_ODB = $(LANE_ECO_RESULTS)/6_final.odb
FINAL_DEF = $(LANE_ECO_RESULTS)/6_final.def
FINAL_SPEF = $(LANE_ECO_RESULTS)/6_final.spef
FINAL_NETLIST = $(LANE_ECO_RESULTS)/6_final.v
FINAL_GDS = $(LANE_ECO_RESULTS)/6_final.gds
CTS_ODB = $(START_RESULTS)/4_cts.odb
FINAL_PLACED_DEF = $(START_RESULTS)/3_5_place_dp.def

.PHONY: start lane-eco layout-picture eco-layout-check eco-picture

# snapshot and layout of release 1.0
start: $(START)/start.done
$(START)/start.done:
	@echo "start: release 1.0 ($(RELEASE_1_0)) from a snapshot of its commit"
	@rm -rf $(START) && mkdir -p $(START)/src
	git archive $(RELEASE_1_0) | tar -x -C $(START)/src
	$(MAKE) --no-print-directory -C $(START)/src final BUILD=$(abspath $(START)/build) NUM_CORES=$(NUM_CORES) \
		> $(START)/final.log 2>&1 || (tail -20 $(START)/final.log; exit 1)
	@test -f $(START_ODB)
	@echo "$(RELEASE_1_0)" > $@

$(STAMPS)/lane_eco.sha: $(START)/start.done FORCE
	@mkdir -p $(@D)
	@sha256sum $(LANE_ECO_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the ECO: patch, spares, placement, chains, clocks, repair and routes of the
# touched nets in the functional mode at SS and FF, then shift-mode hold at FF
# and fillers, then the flow's own report, extraction and GDS of its variant
lane-eco: $(BUILD)/lane_eco.done
$(BUILD)/lane_eco.done: $(STAMPS)/lane_eco.sha $(START)/start.done
	@echo "ECO: lane test pattern on release 1.0, log in $(LANE_ECO_LOGS)"
	@rm -rf $(LANE_ECO_RESULTS) $(LANE_ECO_LOGS)
	@mkdir -p $(LANE_ECO_RESULTS) $(LANE_ECO_LOGS)
	ECO_START=$(START_ODB) ECO_OUTPUT=$(LANE_ECO_RESULTS)/6_0_eco.odb ECO_STATE=$(LANE_ECO_LOGS)/state.tcl \
		ECO_PATCH=eco/lane_test.tcl ECO_EDITS=$(ECO_EDITS) DONT_USE_CELLS="$(FLOW_DONT_USE)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(call run_pnr,flow/eco/lane_eco.tcl,$(LANE_ECO_LOGS)/functional.log) || (tail -20 $(LANE_ECO_LOGS)/functional.log; exit 1)
	@grep -E "FLW-04|^worst|^tns" $(LANE_ECO_LOGS)/functional.log
	ECO_INPUT=$(LANE_ECO_RESULTS)/6_0_eco.odb ECO_OUTPUT=$(LANE_ECO_RESULTS)/6_1_fill.odb ECO_STATE=$(LANE_ECO_LOGS)/state.tcl \
		ECO_EDITS=$(ECO_EDITS) DONT_USE_CELLS="$(FLOW_DONT_USE)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(call run_pnr,flow/eco/lane_eco_shift.tcl,$(LANE_ECO_LOGS)/shift.log) || (tail -20 $(LANE_ECO_LOGS)/shift.log; exit 1)
	@grep -E "FLW-04|^worst|^tns" $(LANE_ECO_LOGS)/shift.log
	cp $(START_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(LANE_ECO) do-6_report > $(LANE_ECO_LOGS)/report.log 2>&1 || (tail -20 $(LANE_ECO_LOGS)/report.log; exit 1)
	$(ORFS) FLOW_VARIANT=$(LANE_ECO) do-gds > $(LANE_ECO_LOGS)/gds.log 2>&1 || (tail -20 $(LANE_ECO_LOGS)/gds.log; exit 1)
	@touch $@

# layout picture of the final layout
layout-picture: runs/layout.png
runs/layout.png: $(FINAL_DONE) flow/picture.tcl
	DEF=$(FINAL_DEF) PNG=$(abspath $@) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(call picture,flow/picture.tcl,$(BUILD)/layout_picture)

# floorplan and scan targets on the ECO result: chains, flops, pins, keep-outs,
# with the M7 bands of the release 1.0 placement
eco-layout-check: $(FINAL_DONE)
	$(MAKE) --no-print-directory layout-check CHECKS=$(CHECKS)/eco_layout PLACED_DEF=$(abspath $(FINAL_DEF)) \
		FLOORPLAN_DEF=$(START_RESULTS)/2_1_floorplan.def BANDS_DEF=$(FINAL_PLACED_DEF)
own-checks: eco-layout-check

# the ECO's new cells over the final layout
eco-picture: runs/eco_cells.png
runs/eco_cells.png: $(FINAL_DONE) scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --start-def $(START_RESULTS)/6_final.def --def $(FINAL_DEF) \
		--lef-dir $(PLATFORM_DIR)/lef --png $@ --report $(BUILD)/lane_eco/eco_cells.txt

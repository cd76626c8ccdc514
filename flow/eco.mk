# Release 1.2: the marked lane test pattern as a metal-only ECO on the release 1.1 layout

# Release 1.1, rebuilt from a snapshot of its commit by that snapshot's own
# Makefile, which builds release 1.0 from a snapshot of c4e256f first. The
# snapshot's git commands read this clone's history, so a clone with history is needed.
RELEASE_1_1 = 2a9d8fe
START = $(BUILD)/release_1_1
START_BUILD = $(abspath $(START)/build)
START_11_RESULTS = $(START_BUILD)/orfs/results/asap7/turaco_rte/lane_eco
START_ODB = $(START_11_RESULTS)/6_final.odb
START_DEF = $(START_11_RESULTS)/6_final.def
# release 1.0 inside it: floorplan, placement and clock tree of the block
START_RESULTS = $(START_BUILD)/release_1_0/build/orfs/results/asap7/turaco_rte/base
# the signed-off release 1.1 final DEF (runs lane2 and release2)
START_SHA = eco/release_1_1.sha256

# the ECO's own variant of the flow's results
MARK_ECO = mark_eco
MARK_ECO_RESULTS = $(ORFS_WORK)/results/asap7/turaco_rte/$(MARK_ECO)
MARK_ECO_LOGS = $(BUILD)/mark_eco
MARK_ECO_STEPS = flow/eco/spare_patch.tcl flow/eco/lock.tcl flow/eco/metal_route.tcl flow/eco/unlock.tcl flow/eco/refill.tcl
MARK_ECO_INPUTS = $(START_SHA) flow/eco/mark_eco.tcl $(MARK_ECO_STEPS) eco/mark.tcl $(ECO_EDITS) flow/turaco_rte.sdc

# the final layout that every check, view and record reads
FINAL_DONE = $(BUILD)/mark_eco.done
FINAL_ODB = $(MARK_ECO_RESULTS)/6_final.odb
FINAL_DEF = $(MARK_ECO_RESULTS)/6_final.def
FINAL_SPEF = $(MARK_ECO_RESULTS)/6_final.spef
FINAL_NETLIST = $(MARK_ECO_RESULTS)/6_final.v
FINAL_GDS = $(MARK_ECO_RESULTS)/6_final.gds
CTS_ODB = $(START_RESULTS)/4_cts.odb
FINAL_PLACED_DEF = $(START_RESULTS)/3_5_place_dp.def

.PHONY: start start-check mark-eco layout-picture eco-layout-check m1-mask-check eco-picture

# snapshot and layout of release 1.1 (and 1.0 within it)
start: $(START)/start.done
$(START)/start.done:
	@echo "start: release 1.1 ($(RELEASE_1_1)) from a snapshot of its commit, release 1.0 within it"
	@rm -rf $(START) && mkdir -p $(START)/src
	git archive $(RELEASE_1_1) | tar -x -C $(START)/src
	GIT_DIR=$$(git rev-parse --absolute-git-dir) $(MAKE) --no-print-directory -C $(START)/src lane-eco \
		BUILD=$(START_BUILD) NUM_CORES=$(NUM_CORES) > $(START)/build.log 2>&1 || (tail -20 $(START)/build.log; exit 1)
	@test -f $(START_ODB) && test -f $(START_DEF)
	@echo "$(RELEASE_1_1)" > $@

# the start must be the signed-off 1.1 layout: its final DEF's SHA-256 is committed
start-check: $(START)/start.done
	@cd $(START_11_RESULTS) && sha256sum --check --strict $(abspath $(START_SHA)) \
		|| (echo "start-check: the rebuilt release 1.1 layout differs from the signed-off one"; exit 1)

$(STAMPS)/mark_eco.sha: $(START)/start.done FORCE
	@mkdir -p $(@D)
	@sha256sum $(MARK_ECO_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the ECO: spares taken into the logic, every cell locked, the changed nets
# routed on M2 to M6, timed in the functional mode at SS and FF; then the
# flow's own report, extraction and GDS of its variant
mark-eco: $(FINAL_DONE)
$(FINAL_DONE): $(STAMPS)/mark_eco.sha $(START)/start.done
	@$(MAKE) --no-print-directory start-check
	@echo "ECO: marked lane test pattern on release 1.1, log in $(MARK_ECO_LOGS)"
	@rm -rf $(MARK_ECO_RESULTS) $(MARK_ECO_LOGS)
	@mkdir -p $(MARK_ECO_RESULTS) $(MARK_ECO_LOGS)
	ECO_START=$(START_ODB) ECO_OUTPUT=$(MARK_ECO_RESULTS)/6_1_fill.odb ECO_PATCH=eco/mark.tcl ECO_EDITS=$(ECO_EDITS) \
		DONT_USE_CELLS="$(FLOW_DONT_USE)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(call run_pnr,flow/eco/mark_eco.tcl,$(MARK_ECO_LOGS)/eco.log) || (tail -20 $(MARK_ECO_LOGS)/eco.log; exit 1)
	@grep -E "FLW-0(47|50)|^worst|^tns" $(MARK_ECO_LOGS)/eco.log
	cp $(START_11_RESULTS)/6_1_fill.sdc $(MARK_ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(MARK_ECO) do-6_report > $(MARK_ECO_LOGS)/report.log 2>&1 || (tail -20 $(MARK_ECO_LOGS)/report.log; exit 1)
	$(ORFS) FLOW_VARIANT=$(MARK_ECO) do-gds > $(MARK_ECO_LOGS)/gds.log 2>&1 || (tail -20 $(MARK_ECO_LOGS)/gds.log; exit 1)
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

# M1 mask of the metal-only change: no M1 wire changed, and every new or
# removed V1 via has its M1 enclosure inside the cell pin below it
m1-mask-check: $(FINAL_DONE)
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/m1_mask_check.py --start-def $(START_DEF) --def $(FINAL_DEF) \
		--lef-dir $(PLATFORM_DIR)/lef --report $(CHECKS)/m1_mask.txt
own-checks: m1-mask-check

# the spares used and the nets changed, over the final layout
eco-picture: runs/eco_spares.png
runs/eco_spares.png: $(FINAL_DONE) scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --start-def $(START_DEF) --def $(FINAL_DEF) \
		--lef-dir $(PLATFORM_DIR)/lef --png $@ --report $(BUILD)/mark_eco/eco_spares.txt

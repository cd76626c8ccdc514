# Turaco-RTE flow targets, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD ?= build
# the part's RTL files, in name order
RTL_FILES ?= $(sort $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
LEVEL_CONFIG = flow/$(LEVEL).mk

include tools/flow.mk

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(LEVEL).v
ORFS_WORK = $(abspath $(BUILD)/orfs)
RESULTS = $(ORFS_WORK)/results/asap7/$(LEVEL)/base
LOGS = $(ORFS_WORK)/logs/asap7/$(LEVEL)/base
STAMPS = $(BUILD)/stamps

# Flops without a scan twin, asynchronous flops, latches, and the platform's own
# bars; given on the command line because the platform sets the variable itself.
# Scan flops stay free, so that repair can size them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(LEVEL_CONFIG)) WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(NUM_CORES) TURACO_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ORFS_TOOLS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
PLACED_DEF = $(RESULTS)/3_5_place_dp.def
CTS_DEF = $(RESULTS)/4_1_cts.def
ROUTE_STAGES = 5_2_route 5_3_fillcell
# a value of the part's settings, for the steps that this make runs itself
# $(call level_setting,NAME)
level_setting = $(or $(shell sed -n 's/^export $(1) = //p' $(LEVEL_CONFIG)),$(error $(LEVEL_CONFIG) has no $(1)))

# the final layout: the flow's own (base), or the ECO stage's on it (eco), as
# the part's settings say
FINAL_VARIANT = $(call level_setting,FINAL_VARIANT)
FINAL_RESULTS = $(ORFS_WORK)/results/asap7/$(LEVEL)/$(FINAL_VARIANT)
FINAL_DONE = $(BUILD)/$(if $(filter eco,$(FINAL_VARIANT)),eco,final).done
FINAL_DEF = $(FINAL_RESULTS)/6_final.def
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
FINAL_SPEF = $(FINAL_RESULTS)/6_final.spef
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
FINAL_GDS = $(FINAL_RESULTS)/6_final.gds

SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl flow/turaco_rte.sdc
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) flow/common.mk $(LEVEL_CONFIG) flow/turaco_rte.sdc flow/pins.tcl flow/scan_swap.tcl \
	flow/macro_place.tcl flow/macro_channels.tcl flow/m7_bands.tcl flow/pdn.tcl flow/gate_place.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.sha flow/pre_place.tcl flow/lane_regions.tcl flow/combiner_regions.tcl flow/scan_stitch.tcl flow/post_resize.tcl flow/port_loads.tcl flow/repair_setup.tcl flow/spares.tcl
CTS_INPUTS = $(STAMPS)/place.sha flow/pre_cts.tcl flow/lane_outputs.tcl flow/clock_prepare.tcl \
	flow/post_cts.tcl flow/macro_clocks.tcl flow/macro_drivers.tcl flow/adc_capture.tcl flow/repair_cts.tcl flow/report_clocks.tcl
GRT_INPUTS = $(STAMPS)/cts.sha
ROUTE_INPUTS = $(STAMPS)/grt.sha flow/report_m7.tcl
FINAL_INPUTS = $(STAMPS)/route.sha
ECO_INPUTS = $(STAMPS)/final.sha flow/eco_repair.tcl
ECO_RESULTS = $(ORFS_WORK)/results/asap7/$(LEVEL)/eco

.PHONY: synth floorplan place cts grt route final eco early picture FORCE

# stamps: rewritten only when the inputs' content changes, so that make's dates
# follow content and not file times
$(STAMPS)/synth.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	@mkdir -p $(@D)
	@sha256sum $(FLOORPLAN_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(STAMPS)/place.sha: $(BUILD)/floorplan.done FORCE
	@mkdir -p $(@D)
	@sha256sum $(PLACE_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/cts.sha: $(BUILD)/place.done FORCE
	@sha256sum $(CTS_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(STAMPS)/grt.sha: $(BUILD)/cts.done FORCE
	@sha256sum $(GRT_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(STAMPS)/route.sha: $(BUILD)/grt.done FORCE
	@sha256sum $(ROUTE_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(STAMPS)/eco.sha: $(BUILD)/final.done FORCE
	@sha256sum $(ECO_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(STAMPS)/final.sha: $(BUILD)/route.done FORCE
	@sha256sum $(FINAL_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@echo "synthesis: $(words $(RTL_FILES)) RTL files"
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-04[0-6]" $(SYNTH_DIR)/synth.log || true

# floorplan: outline, pins, scan flops, macros, taps, grid
floorplan: $(BUILD)/floorplan.done
$(BUILD)/floorplan.done: $(STAMPS)/floorplan.sha $(SYNTH_NETLIST)
	@echo "floorplan: from $(SYNTH_NETLIST)"
	@rm -f $(foreach s,1_synth $(FLOORPLAN_STAGES) $(PLACE_STAGES) 2_floorplan 3_place,$(RESULTS)/$(s).odb $(RESULTS)/$(s).sdc)
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp flow/turaco_rte.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) $(RESULTS)/2_floorplan.odb
	@for s in $(FLOORPLAN_STAGES); do $(call write_def,$(RESULTS)/$$s.odb,$(RESULTS)/$$s.def); done
	@touch $@

# placement: lane regions, first placement and chains, timing-driven placement, repair
place: $(BUILD)/place.done
$(BUILD)/place.done: $(STAMPS)/place.sha $(BUILD)/floorplan.done
	@echo "placement: through global placement and repair"
	@rm -f $(foreach s,$(PLACE_STAGES) 3_place,$(RESULTS)/$(s).odb $(RESULTS)/$(s).sdc)
	$(ORFS) $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc
	@for s in $(PLACE_STAGES); do $(call write_def,$(RESULTS)/$$s.odb,$(RESULTS)/$$s.def); done
	ODB=$(RESULTS)/3_5_place_dp.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(call run_pnr,flow/report_place.tcl,$(BUILD)/place_timing.txt) || (tail -20 $(BUILD)/place_timing.txt; exit 1)
	@grep -E "^(wns|tns|worst)|utilization" $(BUILD)/place_timing.txt
	@touch $@

# placement picture
picture: runs/placement.png
runs/placement.png: $(BUILD)/place.done flow/picture.tcl
	DEF=$(PLACED_DEF) PNG=$(abspath $@) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(call picture,flow/picture.tcl,$(BUILD)/picture)

# constraints and taps on the placed design
early: $(BUILD)/place.done
	$(SIGNOFF_EXE) run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# clock trees: macro pins set aside, trees, macro pins hung on, repair at both corners
cts: $(BUILD)/cts.done
$(BUILD)/cts.done: $(STAMPS)/cts.sha $(BUILD)/place.done
	@echo "clock tree: trees, macro clocks, repair"
	@rm -f $(RESULTS)/4_*
	$(ORFS) do-cts
	$(call write_def,$(RESULTS)/4_1_cts.odb,$(CTS_DEF))
	@for corner in slow fast; do \
		ODB=$(RESULTS)/4_cts.odb CORNER=$$corner PARASITICS=placement PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(call run_pnr,flow/report_clocks.tcl,$(BUILD)/cts_clocks_$$corner.txt) || (tail -20 $(BUILD)/cts_clocks_$$corner.txt; exit 1); \
		grep -E "^(clock|lane|port|wns|tns|worst)" $(BUILD)/cts_clocks_$$corner.txt; done
	@touch $@

# global route: judged here before detailed routing
grt: $(BUILD)/grt.done
$(BUILD)/grt.done: $(STAMPS)/grt.sha $(BUILD)/cts.done
	@echo "global route: routes, repair, antennas"
	@rm -f $(RESULTS)/5_*
	$(ORFS) do-5_1_grt
	$(call write_def,$(RESULTS)/5_1_grt.odb,$(RESULTS)/5_1_grt.def)
	@$(call grt_summary,$(LOGS)/5_1_grt.log)
	@touch $@

# detailed route and filler cells
route: $(BUILD)/route.done
$(BUILD)/route.done: $(STAMPS)/route.sha $(BUILD)/grt.done
	@echo "detailed route: wires, antennas, filler cells"
	@rm -f $(foreach s,$(ROUTE_STAGES) 5_route,$(RESULTS)/$(s).odb) $(RESULTS)/5_route.sdc
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@for s in $(ROUTE_STAGES); do $(call write_def,$(RESULTS)/$$s.odb,$(RESULTS)/$$s.def); done
	@$(call drt_summary,$(LOGS)/5_2_route.log)
	ODB=$(RESULTS)/5_route.odb $(call run_pnr,flow/report_m7.tcl,$(BUILD)/route_m7.txt) || (tail -5 $(BUILD)/route_m7.txt; exit 1)
	@grep "^m7:" $(BUILD)/route_m7.txt
	@touch $@

# final database, extraction report, DEF and GDS
final: $(BUILD)/final.done
$(BUILD)/final.done: $(STAMPS)/final.sha $(BUILD)/route.done
	@echo "final: database, report, GDS"
	@rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds
	@touch $@

# ECO on the routed design: repairs of the last violations, routes for the
# nets that they change, then report and GDS as a variant of its own
eco: $(BUILD)/eco.done
$(BUILD)/eco.done: $(STAMPS)/eco.sha $(BUILD)/final.done
	@echo "ECO: last violations on the routed design"
	@rm -rf $(ECO_RESULTS)
	@mkdir -p $(ECO_RESULTS)
	ECO_INPUT=$(RESULTS)/6_final.odb ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb ECO_DRC=$(BUILD)/eco_drc.rpt \
		ECO_SLEW_MARGIN_PERCENT=$(call level_setting,ECO_SLEW_MARGIN_PERCENT) \
		DONT_USE_CELLS="$(FLOW_DONT_USE)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(call run_pnr,flow/eco_repair.tcl,$(BUILD)/eco.log) || (tail -20 $(BUILD)/eco.log; exit 1)
	@grep -E "FLW-0220|^worst|^tns" $(BUILD)/eco.log
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	@touch $@

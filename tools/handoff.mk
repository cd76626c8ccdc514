# Tool commands for the hand-off views

# each level's own folder, its views named after the level
HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_STAMPS = $(HANDOFF)/stamps
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
FINAL_GDS ?= $(RESULTS)/6_final.gds
# the stage that writes the final layout
FINAL_DONE ?= $(BUILD)/final.done
MODE_SDC_func = flow/turaco_rte.sdc
MODE_SDC_shift = flow/turaco_rte_shift.sdc
# The timing views' constraints: the functional SDC without its port drivers.
MODEL_SDC = $(HANDOFF)/work/$(LEVEL)_model.sdc

HANDOFF_VIEWS = $(HANDOFF)/$(LEVEL).gds $(HANDOFF)/$(LEVEL).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(LEVEL)_$(corner).lib) \
	$(HANDOFF)/$(LEVEL).v $(HANDOFF)/$(LEVEL).spef \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(LEVEL)_$(mode).sdc) $(HANDOFF)/lane_skew.rst \
	$(HANDOFF)/latency.rst
# The final layout's own timing at the converter-lane ports, which the views'
# arcs are held to.
PORT_TIMING = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/work/port_timing_$(corner).txt)

.PHONY: handoff-level

# stamps: rewritten only when the inputs' content changes, kept with the views
# $(call handoff_stamp,FILES)
handoff_stamp = sha256sum $(1) > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(HANDOFF_STAMPS)/layout.sha: $(FINAL_DONE) FORCE
	@mkdir -p $(@D)
	@$(call handoff_stamp,$(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_SPEF) $(FINAL_NETLIST))
$(HANDOFF_STAMPS)/lef.sha: $(HANDOFF_STAMPS)/layout.sha FORCE
	@$(call handoff_stamp,$< flow/write_abstract.tcl)
$(HANDOFF_STAMPS)/timing.sha: $(HANDOFF_STAMPS)/layout.sha FORCE
	@$(call handoff_stamp,$< flow/read_corner.tcl flow/write_timing_view.tcl $(MODE_SDC_func))
$(HANDOFF_STAMPS)/port_timing.sha: $(HANDOFF_STAMPS)/layout.sha FORCE
	@$(call handoff_stamp,$< flow/read_corner.tcl flow/report_port_timing.tcl $(MODE_SDC_func))
$(HANDOFF_STAMPS)/sdc.sha: $(HANDOFF_STAMPS)/layout.sha FORCE
	@$(call handoff_stamp,$< flow/read_corner.tcl flow/write_mode_sdc.tcl $(MODE_SDC_func) $(MODE_SDC_shift))
$(HANDOFF_STAMPS)/latency.sha: $(HANDOFF_STAMPS)/layout.sha FORCE
	@$(call handoff_stamp,$< flow/read_corner.tcl flow/write_sdf.tcl $(MODE_SDC_func) tb/latency_tb.sv \
		$(MACRO_MODELS) $(DESIGN_FILES) scripts/cell_models.py scripts/latency_report.py tools/latency_run.sh tools/latency.mk)
$(HANDOFF_STAMPS)/lanes.sha: $(HANDOFF_STAMPS)/layout.sha FORCE
	@$(call handoff_stamp,$< scripts/clock_check.tcl scripts/lane_report.py $(MODE_SDC_func) $(MODE_SDC_shift))

# one part's views from its final layout, then their check
handoff-level: $(HANDOFF_VIEWS) $(PORT_TIMING)
	@echo "handoff: checking the views, report in $(HANDOFF)/views_check.txt"
	@$(PYTHON) scripts/check_views.py --level $(LEVEL) --dir $(HANDOFF) --def $(FINAL_DEF) --config $(LEVEL_CONFIG) \
		--gds $(FINAL_GDS) --spef $(FINAL_SPEF) --netlist $(FINAL_NETLIST) \
		--model-sdc $(MODEL_SDC) --functional-sdc $(MODE_SDC_func) \
		--lane-figures $(CHECKS)/final/clock_SS_func.txt $(CHECKS)/final/clock_FF_func.txt \
		--port-timing $(PORT_TIMING) \
		> $(HANDOFF)/views_check.txt 2>&1; status=$$?; grep -E "FAIL|cannot run|^views:" $(HANDOFF)/views_check.txt; \
		[ $$status -eq 0 ]

# copies of the layout's own files
$(HANDOFF)/$(LEVEL).gds: $(HANDOFF_STAMPS)/layout.sha
	@mkdir -p $(@D)
	cp $(FINAL_GDS) $@
$(HANDOFF)/$(LEVEL).v: $(HANDOFF_STAMPS)/layout.sha
	@mkdir -p $(@D)
	cp $(FINAL_NETLIST) $@
$(HANDOFF)/$(LEVEL).spef: $(HANDOFF_STAMPS)/layout.sha
	@mkdir -p $(@D)
	cp $(FINAL_SPEF) $@

# abstract
$(HANDOFF)/$(LEVEL).lef: $(HANDOFF_STAMPS)/lef.sha
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: abstract from $(FINAL_ODB)"
	@rm -f $@
	@ODB=$(FINAL_ODB) LEF=$(abspath $@) \
		$(CHECK_PNR) flow/write_abstract.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 || (tail -5 $(HANDOFF_LOGS)/lef.log; exit 1)

# timing views, each corner in a session of its own
$(MODEL_SDC): $(HANDOFF_STAMPS)/timing.sha
	@mkdir -p $(@D)
	grep -v "^ *set_driving_cell" $(MODE_SDC_func) > $@
$(HANDOFF)/$(LEVEL)_%.lib: $(HANDOFF_STAMPS)/timing.sha $(MODEL_SDC)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: timing view at $*"
	@rm -f $@
	@PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SDC=$(MODEL_SDC) CORNER=$* LIB=$(abspath $@) \
		$(CHECK_PNR) flow/write_timing_view.tcl > $(HANDOFF_LOGS)/lib_$*.log 2>&1 || (tail -5 $(HANDOFF_LOGS)/lib_$*.log; exit 1)

# port timing of the final layout, each corner in a session of its own
$(HANDOFF)/work/port_timing_%.txt: $(HANDOFF_STAMPS)/port_timing.sha $(MODEL_SDC)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: port timing of the final layout at $*"
	@rm -f $@
	@PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SDC=$(MODEL_SDC) CORNER=$* OUT=$(abspath $@) \
		$(CHECK_PNR) flow/report_port_timing.tcl > $(HANDOFF_LOGS)/port_timing_$*.log 2>&1 \
		|| (rm -f $@; tail -5 $(HANDOFF_LOGS)/port_timing_$*.log; exit 1)

# constraints of each mode, written at SS against the built tree
$(HANDOFF)/$(LEVEL)_%.sdc: $(HANDOFF_STAMPS)/sdc.sha
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: $* constraints"
	@rm -f $@
	@PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SDC=$(MODE_SDC_$*) CORNER=SS OUT=$(abspath $@) \
		$(CHECK_PNR) flow/write_mode_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || (tail -5 $(HANDOFF_LOGS)/sdc_$*.log; exit 1)

# per-lane skew report at SS and FF
$(HANDOFF)/lane_skew.rst: $(HANDOFF_STAMPS)/lanes.sha
	@mkdir -p $(@D)
	@rm -f $(CHECKS)/final/lane_skew.rst
	$(MAKE) --no-print-directory clock-check-final
	cp $(CHECKS)/final/lane_skew.rst $@

# measured latency, pin to pin on the final layout at SS and FF
$(HANDOFF)/latency.rst: $(HANDOFF_STAMPS)/latency.sha
	@mkdir -p $(@D)
	@rm -f $(LATENCY)/latency.rst
	$(MAKE) --no-print-directory latency
	cp $(LATENCY)/latency.rst $@

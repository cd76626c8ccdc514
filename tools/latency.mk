# Tool commands for the pin-to-pin latency on the final layout

# Timed gate-level simulation of the level's final netlist with each corner's
# SDF, swept over the adc_fclk phase; the zero-delay RTL of the level runs the
# same bench. The bench takes the level's part from the design description's
# defines.
LATENCY = $(CHECKS)/latency
LATENCY_CORNERS = SS FF
LATENCY_PHASES ?= 48
LATENCY_JOBS ?= 4
LATENCY_SDF = $(foreach corner,$(LATENCY_CORNERS),$(LATENCY)/sdf/$(LEVEL)_$(corner).sdf)
LATENCY_REPORT = $(PYTHON) scripts/latency_report.py --level $(LEVEL) --phases $(LATENCY_PHASES) --runs $(LATENCY)/runs \
	--corners $(LATENCY_CORNERS) --out $(LATENCY)/latency.rst --inputs $(FINAL_NETLIST) $(LATENCY_SDF)
LATENCY_ENVIRONMENT = SIMULATOR=$(SIMULATOR) LEVEL=$(LEVEL) FINAL_NETLIST=$(FINAL_NETLIST) MACRO_MODELS="$(MACRO_MODELS)" \
	DESIGN_FILES="$(DESIGN_FILES) $(CELL_MODELS)" BENCH_DEFINES="$(BENCH_DEFINES)"

.PHONY: latency latency-rtl latency-report

# RVT, LVT and SLVT cell models, outside the repository
$(LATENCY)/models/cells.v: scripts/cell_models.py $(FINAL_NETLIST)
	@echo "latency: cell models for $(FINAL_NETLIST)"
	@$(PYTHON) scripts/cell_models.py $(PLATFORM_DIR) $@ --netlist $(FINAL_NETLIST)

# one corner a session
$(LATENCY)/sdf/$(LEVEL)_%.sdf: flow/write_sdf.tcl flow/read_corner.tcl flow/turaco_rte.sdc $(FINAL_ODB) $(FINAL_SPEF)
	@mkdir -p $(@D)
	@echo "latency: $(LEVEL) SDF at $*, log in $(@D)/write_$*.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SDC=flow/turaco_rte.sdc \
		SDF=$@.part $(CHECK_PNR) flow/write_sdf.tcl > $(@D)/write_$*.log 2>&1 \
		|| (tail -5 $(@D)/write_$*.log; rm -f $@.part; exit 1)
	@grep "^write-sdf" $(@D)/write_$*.log | tail -1
	@mv $@.part $@

# $(call latency_sweep,CORNERS)
define latency_sweep
	@rm -rf $(LATENCY)/runs && mkdir -p $(LATENCY)/runs
	@$(PYTHON) scripts/latency_report.py --phases $(LATENCY_PHASES) --jobs $(1) > $(LATENCY)/runs/jobs.txt
	@echo "latency: $(LEVEL)$(if $(BENCH_DEFINES), with $(BENCH_DEFINES)), $$(wc -l < $(LATENCY)/runs/jobs.txt) simulations, $(LATENCY_JOBS) at a time"
	@$(LATENCY_ENVIRONMENT) xargs -P $(LATENCY_JOBS) -L 1 bash tools/latency_run.sh $(LATENCY) < $(LATENCY)/runs/jobs.txt
endef

latency: $(LATENCY)/models/cells.v $(LATENCY_SDF)
	$(call latency_sweep,RTL $(LATENCY_CORNERS))
	$(LATENCY_REPORT)

# the RTL phase alone, which needs no layout: its report judges the RTL runs
latency-rtl:
	$(call latency_sweep,RTL)
	$(PYTHON) scripts/latency_report.py --level $(LEVEL) --phases $(LATENCY_PHASES) --runs $(LATENCY)/runs \
		--corners --out $(LATENCY)/latency_rtl.rst

# read every log again, without simulating
latency-report:
	$(LATENCY_REPORT)

# Tool commands for the project's own checks

CHECKS = $(BUILD)/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_THREADS ?= 4
CHECK_PNR = $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS)
SIMULATOR ?= poppy
EQUIVALENCE_EXE ?= eqcheck
PYTHON_EXE ?= /opt/eda/bin/python

# databases
FLOORPLAN_DEF ?= $(RESULTS)/2_1_floorplan.def
PLACED_ODB ?= $(RESULTS)/3_place.odb
CTS_ODB ?= $(RESULTS)/4_cts.odb
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_DEF ?= $(RESULTS)/6_final.def
FINAL_SPEF ?= $(RESULTS)/6_final.spef
FINAL_NETLIST ?= $(RESULTS)/6_final.v
# placed DEF of the final layout's own flow run, which holds its M7 bands
FINAL_PLACED_DEF ?= $(PLACED_DEF)

MACRO_MODELS = $(sort $(wildcard tb/macros/*.v))
# the level's RTL files and bench defines, from its design description
DESIGN_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
BENCH_DEFINES = $(shell $(PYTHON) -c "import json; defines = json.load(open('$(DESIGN_JSON)'))['bench'].get('defines', {}); \
	print(' '.join(f'-D{name}={value}' for name, value in sorted(defines.items())))")
# scatterers of the level's bench: the description's define, or the benches' own default of 4
BENCH_N_SCAT = $(LEVEL_N_SCAT)

.PHONY: layout-check equivalence clock-check-cts clock-check-final final-layout-check scan-flush fourstate macro-paths \
	own-checks

# floorplan and scan targets on the placed design (CI)
layout-check:
	@mkdir -p $(CHECKS)
	@echo "layout-check: $(LEVEL), $(PLACED_DEF), log in $(CHECKS)/layout_check.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) CONFIG=$(LEVEL_CONFIG) SYNTH_NETLIST=$(SYNTH_NETLIST) \
		FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) BANDS_DEF=$(BANDS_DEF) \
		$(CHECK_PNR) scripts/layout_check.tcl > $(CHECKS)/layout_check.log 2>&1; \
		status=$$?; grep "^layout-check" $(CHECKS)/layout_check.log; \
		[ $$status -eq 0 ] || (tail -5 $(CHECKS)/layout_check.log; exit 1)

# placed netlist against the RTL (CI)
# eqcheck refuses a path through a symbolic link and inputs in its own folder:
# it runs in the real folder, with the inputs one folder below.
EQUIVALENCE_DIR = $(shell mkdir -p $(CHECKS)/equivalence && cd $(CHECKS)/equivalence && pwd -P)
EQUIVALENCE_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)) \
	$(foreach m,fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
CHECKS_COMMA = ,
CHECKS_EMPTY =
CHECKS_SPACE = $(CHECKS_EMPTY) $(CHECKS_EMPTY)

equivalence:
	@test -f $(PLACED_ODB) || (echo "equivalence: missing input $(PLACED_ODB)"; exit 1)
	@test -n "$(EQUIVALENCE_DIR)" && rm -rf $(EQUIVALENCE_DIR)/in && mkdir -p $(EQUIVALENCE_DIR)/in
	@echo "equivalence: $(LEVEL), netlist of $(PLACED_ODB)"
	@echo "read_db $(abspath $(PLACED_ODB)); write_verilog $(EQUIVALENCE_DIR)/in/placed_scan.v" > $(EQUIVALENCE_DIR)/netlist.tcl
	@$(CHECK_PNR) $(EQUIVALENCE_DIR)/netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1 || (tail -5 $(EQUIVALENCE_DIR)/netlist.log; exit 1)
	$(PYTHON) scripts/remove_scan_outputs.py --top $(LEVEL) $(EQUIVALENCE_DIR)/in/placed_scan.v $(EQUIVALENCE_DIR)/in/placed.v
	@echo "equivalence: synthesis again, for its stages"
	@mkdir -p $(EQUIVALENCE_DIR)/synth
	@TOP=$(LEVEL) STAGES_DIR=$(EQUIVALENCE_DIR)/in/stages OUT_DIR=$(EQUIVALENCE_DIR)/synth RTL_FILES="$(RTL_FILES)" \
		NUM_CORES=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) $(SYNTH_EXE) tools/synth_stages.tcl \
		> $(EQUIVALENCE_DIR)/synth/synth.log 2>&1 || (tail -5 $(EQUIVALENCE_DIR)/synth/synth.log; exit 1)
	@cmp -s $(EQUIVALENCE_DIR)/synth/$(LEVEL).v $(SYNTH_NETLIST) \
		|| (echo "equivalence: the stages' netlist differs from $(SYNTH_NETLIST)"; exit 1)
	@echo "equivalence: reference from $(words $(RTL_FILES)) RTL files"
	@$(SYNTH_EXE) ref --top $(LEVEL) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) \
		> $(EQUIVALENCE_DIR)/ref.log 2>&1 || (tail -5 $(EQUIVALENCE_DIR)/ref.log; exit 1)
	@sed -e "s|@LIBERTY@|$(subst $(CHECKS_SPACE),$(CHECKS_COMMA) ,$(strip $(EQUIVALENCE_LIBS)))|" -e "s|@TOP@|$(LEVEL)|" \
		tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	@echo "equivalence: proving, log in $(EQUIVALENCE_DIR)/eqcheck.out"
	@cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -E "Verdict|PASS|pass line" eqcheck.out | cut -c1-400; echo "equivalence: exit $$status"; \
		[ $$status -eq 0 ]

# clock trees and converter lanes, at SS and FF, in both modes
# $(call clock_check,STAGE,ODB,SPEF)
define clock_check
	@mkdir -p $(CHECKS)/$(1)
	@echo "clock-check: $(LEVEL), $(2), logs in $(CHECKS)/$(1)"
	@failed=0; for corner in SS FF; do for mode in func shift; do \
		sdc=flow/turaco_rte.sdc; [ $$mode = shift ] && sdc=flow/turaco_rte_shift.sdc; \
		PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(LEVEL) ODB=$(2) SPEF=$(3) SDC=$$sdc CORNER=$$corner MODE=$$mode \
			OUT=$(CHECKS)/$(1)/clock_$${corner}_$$mode.txt \
			$(CHECK_PNR) scripts/clock_check.tcl > $(CHECKS)/$(1)/clock_$${corner}_$$mode.log 2>&1 || failed=1; \
		grep "^clock-check" $(CHECKS)/$(1)/clock_$${corner}_$$mode.log | grep -v ": reading\|sinks$$\|lanes\?$$"; \
	done; done; \
	$(PYTHON) scripts/lane_report.py --level $(LEVEL) --stage "$(notdir $(2))" --out $(CHECKS)/$(1)/lane_skew.rst \
		$(CHECKS)/$(1)/clock_SS_func.txt $(CHECKS)/$(1)/clock_FF_func.txt || failed=1; \
	[ $$failed -eq 0 ]
endef

clock-check-cts:
	$(call clock_check,cts,$(CTS_ODB),)

clock-check-final:
	$(call clock_check,final,$(FINAL_ODB),$(FINAL_SPEF))

# SLVT share and M7 tracks on the final layout
final-layout-check:
	@mkdir -p $(CHECKS)/final
	$(PYTHON_EXE) scripts/final_layout_check.py --level $(LEVEL) --def $(FINAL_DEF) --placed-def $(FINAL_PLACED_DEF) \
		--platform $(PLATFORM_DIR) --out $(CHECKS)/final/final_layout.txt

# scan shift through every chain of the final netlist
# The bench takes the level's part from the design description's defines.
scan-flush:
	@mkdir -p $(CHECKS)/scan_flush
	$(PYTHON) scripts/scan_flush.py --top $(LEVEL) --netlist $(FINAL_NETLIST) --platform $(PLATFORM_DIR) \
		--macros $(MACRO_MODELS) --bench tb/scan_flush_tb.sv --work $(CHECKS)/scan_flush \
		--simulate "$(SIMULATOR) sim --top scan_flush_tb -nospecify --threads $(CHECK_THREADS) --timescale 1ns/1ps $(BENCH_DEFINES)"

# control outputs after reset, four-state, on the RTL
fourstate:
	@mkdir -p $(CHECKS)
	@echo "fourstate: $(LEVEL) RTL and tb/fourstate_tb.sv$(if $(BENCH_DEFINES), with $(BENCH_DEFINES)), log in $(CHECKS)/fourstate.log"
	@$(SIMULATOR) sim --top fourstate_tb --seed 1 $(BENCH_DEFINES) $(DESIGN_FILES) $(CELL_MODELS) $(MACRO_MODELS) \
		tb/fourstate_tb.sv > $(CHECKS)/fourstate.log 2>&1; status=$$?; grep "^fourstate" $(CHECKS)/fourstate.log; \
		[ $$status -eq 0 ] && grep -q "^fourstate: PASS" $(CHECKS)/fourstate.log \
		&& { grep -q "^fourstate: N_SCAT $(BENCH_N_SCAT)," $(CHECKS)/fourstate.log \
			|| { echo "fourstate: the bench did not run $(BENCH_N_SCAT) scatterers, the size of $(LEVEL)"; exit 1; }; }

# core_clk sink table: each sink's arrival and tree branch at the tree stage
# (the flow's clock wire estimate), after global route and on the final layout,
# at SS and FF, with a summary of each
GRT_ODB ?= $(RESULTS)/5_1_grt.odb
CLOCK_TABLE_STAGES = cts:$(CTS_ODB):placement:M5 grt:$(GRT_ODB):global_routing: final:$(FINAL_ODB):$(FINAL_SPEF):
.PHONY: clock-table
clock-table:
	@mkdir -p $(CHECKS)/clock_table
	@echo "clock-table: $(LEVEL), stages $(foreach stage,$(CLOCK_TABLE_STAGES),$(firstword $(subst :, ,$(stage)))), in $(CHECKS)/clock_table"
	@failed=0; for stage in $(CLOCK_TABLE_STAGES); do for corner in SS FF; do \
		IFS=: read name odb parasitics layer <<< "$$stage"; \
		PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(LEVEL) ODB=$$odb SDC=flow/turaco_rte.sdc CORNER=$$corner \
			PARASITICS=$$parasitics CLOCK_WIRE_LAYER=$$layer OUT=$(CHECKS)/clock_table/$${name}_$$corner.tsv \
			$(CHECK_PNR) scripts/clock_table.tcl > $(CHECKS)/clock_table/$${name}_$$corner.log 2>&1 \
			&& $(PYTHON) scripts/clock_table.py $(CHECKS)/clock_table/$${name}_$$corner.tsv \
				> $(CHECKS)/clock_table/$${name}_$$corner.txt \
			|| { failed=1; tail -3 $(CHECKS)/clock_table/$${name}_$$corner.log; }; \
		echo "clock-table $$name $$corner: $$(head -1 $(CHECKS)/clock_table/$${name}_$$corner.txt)"; \
	done; done; [ $$failed -eq 0 ]

# every own check after the final layout
own-checks: fourstate clock-check-cts clock-check-final clock-table final-layout-check scan-flush latency

# macro input and read paths and the memory clock gates' enable checks, at SS
# and FF, on the level's final layout; at turaco_rte also on the release 1.2
# layout, which has no gates
# layouts as NAME:ODB:SPEF:GATES
ifeq ($(LEVEL),turaco_rte)
MACRO_PATH_LAYOUTS = $(LEVEL):$(FINAL_ODB):$(FINAL_SPEF):13 \
	release_1_2:$(START_RESULTS)/6_final.odb:$(START_RESULTS)/6_final.spef:0
MACRO_PATH_INPUTS = $(START)/start.done
else
MACRO_PATH_LAYOUTS = $(LEVEL):$(FINAL_ODB):$(FINAL_SPEF):13
MACRO_PATH_INPUTS =
endif

macro-paths: $(MACRO_PATH_INPUTS)
	@mkdir -p $(CHECKS)/macro_paths
	@echo "macro-paths: $(LEVEL), layouts $(foreach layout,$(MACRO_PATH_LAYOUTS),$(firstword $(subst :, ,$(layout)))), logs in $(CHECKS)/macro_paths"
	@failed=0; for corner in SS FF; do for layout in $(MACRO_PATH_LAYOUTS); do \
		IFS=: read name odb spef gates <<< "$$layout"; \
		PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(LEVEL) ODB=$$odb SPEF=$$spef SDC=flow/turaco_rte.sdc CORNER=$$corner \
			GATES=$$gates OUT=$(CHECKS)/macro_paths/$${name}_$$corner.txt \
			$(CHECK_PNR) scripts/macro_paths.tcl > $(CHECKS)/macro_paths/$${name}_$$corner.log 2>&1 || failed=1; \
		grep "^macro-paths" $(CHECKS)/macro_paths/$${name}_$$corner.log | grep -v ": reading\|: parasitics"; \
	done; done; [ $$failed -eq 0 ]
own-checks: macro-paths

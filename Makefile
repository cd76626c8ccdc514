# Turaco-RTE build and checks

SHELL := /bin/bash
PYTHON ?= python3
NUM_CORES ?= 8
SIGNOFF_EXE ?= signoff

# parts: turaco_rte (four scatterers) builds in build/, the derivative in a
# folder of its own below it
LEVEL ?= turaco_rte
LEVELS = turaco_rte turaco_rte6
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
BUILD ?= $(if $(filter turaco_rte,$(LEVEL)),build,build/$(LEVEL))
CONFIG = signoff/$(LEVEL).toml
DESIGN_JSON = $(if $(filter turaco_rte,$(LEVEL)),design.json,designs/$(LEVEL).json)
# scatterers of each part, which checks hold their benches to
LEVEL_N_SCAT = $(if $(filter turaco_rte6,$(LEVEL)),6,4)

include flow/flow.mk
include flow/release.mk
include tools/checks.mk
include tools/handoff.mk
include tools/units.mk
include tools/latency.mk

.PHONY: all test ci model-test vectors vectors-check unit bench coverage mutants function-checks gatesim \
	signoff clean

all: place

# reference model and vectors
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

VECTOR_SETS = tb/vectors tb/vectors6

# both parts' sets from the model's generator, from empty folders, so that a
# removed case shows
vectors:
	rm -rf $(VECTOR_SETS)
	$(PYTHON) model/gen_vectors.py --out tb/vectors
	$(PYTHON) model/gen_vectors.py --n-scat 6 --out tb/vectors6

# generated vectors must equal the committed ones, at both sizes
vectors-check: vectors
	git diff --exit-code --stat -- $(VECTOR_SETS)
	@untracked=$$(git ls-files --others -- $(VECTOR_SETS)); \
		[ -z "$$untracked" ] || (echo "vectors-check: not committed: $$untracked"; exit 1)
	@echo "vectors-check: both sets equal the generator's"

# unit benches
UNIT_DIR = $(BUILD)/unit
VERILATE = verilator --binary --timing -j 4 -Wno-fatal -Wno-ZERODLY --timescale 1ns/1ps
# clock gate cell model
CELL_MODELS = tests/models/ICGx8DC_ASAP7_75t_R.v
DATAPATH_FILES = $(CELL_MODELS) rtl/clock_gate.sv rtl/capture_buffer.sv rtl/tap_engine.sv rtl/antenna_combiner.sv \
	rtl/ram_1r1w_128x64.sv tb/macros/fakeregfile_128x64.v tb/unit/datapath_tb.sv
MOTION_FILES = $(CELL_MODELS) rtl/clock_gate.sv rtl/sine_rom.sv rtl/pipelined_multiplier.sv rtl/ram_1rw_256x64.sv \
	rtl/ram_1rw_256x32.sv rtl/ram_1r1w_64x64.sv rtl/trajectory_stepper.sv rtl/oscillator_sweep.sv \
	rtl/phasor_unit.sv rtl/motion_engine.sv tb/macros/fakeram_256x64.v tb/macros/fakeram7_256x32.v \
	tb/macros/fakeregfile_64x64.v tb/unit/motion_tb.sv
BUFFER_FILES = rtl/sync_2ff.sv rtl/reset_sync.sv rtl/adc_lane.sv rtl/elastic_buffer.sv tb/unit/elastic_buffer_tb.sv
REGPORT_FILES = rtl/sync_2ff.sv rtl/reset_sync.sv rtl/reg_port.sv rtl/csr.sv tb/unit/reg_port_tb.sv

# $(call unit_bench,NAME,TOP,FILES,PARAMETERS,PLUSARGS)
define unit_bench
	@echo "unit bench $(1)"
	@mkdir -p $(UNIT_DIR)/$(1)
	$(VERILATE) --top-module $(2) $(4) --Mdir $(UNIT_DIR)/$(1) -o $(1) $(3) > $(UNIT_DIR)/$(1).build.log 2>&1 \
		|| (tail -20 $(UNIT_DIR)/$(1).build.log; exit 1)
	$(UNIT_DIR)/$(1)/$(1) $(5) > $(UNIT_DIR)/$(1).log 2>&1; grep -E "PASS|FAIL" $(UNIT_DIR)/$(1).log | tail -3
	@grep -q PASS $(UNIT_DIR)/$(1).log && ! grep -qE "FAIL|%Error" $(UNIT_DIR)/$(1).log
endef

# a built unit bench run again with other plusargs: case 3's delays in the
# RTL's delivery cycle (N_SCAT + 4), where the slot counts of the
# specification's second table hold
# $(call unit_rerun,NAME,RUN,PLUSARGS)
define unit_rerun
	@echo "unit bench $(1), run $(2)"
	$(UNIT_DIR)/$(1)/$(1) $(3) > $(UNIT_DIR)/$(2).log 2>&1; grep -E "PASS|FAIL" $(UNIT_DIR)/$(2).log | tail -3
	@grep -q PASS $(UNIT_DIR)/$(2).log && ! grep -qE "FAIL|%Error" $(UNIT_DIR)/$(2).log
endef

unit:
	$(call unit_bench,datapath6,datapath_tb,$(DATAPATH_FILES),-GN_SCAT=6,+verilator+rand+reset+2)
	$(call unit_bench,datapath4,datapath_tb,$(DATAPATH_FILES),-GN_SCAT=4,+verilator+rand+reset+2)
	$(call unit_rerun,datapath6,delivery6,+verilator+rand+reset+2 +case3_delay_cycle=10)
	$(call unit_rerun,datapath4,delivery4,+verilator+rand+reset+2 +case3_delay_cycle=8)
	$(call unit_bench,motion6,motion_tb,$(MOTION_FILES),-GN_SCAT=6,+seed=1)
	$(call unit_bench,motion4,motion_tb,$(MOTION_FILES),-GN_SCAT=4,+seed=2)
	$(call unit_bench,buffer,elastic_buffer_tb,$(BUFFER_FILES),,)
	$(call unit_bench,regport,reg_port_tb,$(REGPORT_FILES),,)

# memory clock gates
.PHONY: gate-test gate-test-late duty

GATE_DIR = $(BUILD)/checks/gates
GATE_TEST_FILES = $(CELL_MODELS) rtl/ram_1rw_256x64.sv rtl/ram_1rw_256x32.sv rtl/ram_1r1w_128x64.sv \
	tb/macros/fakeram_256x64.v tb/macros/fakeram7_256x32.v tb/macros/fakeregfile_128x64.v \
	tests/gates/memory_clock_gate_tb.sv

# $(call gate_bench,NAME,CLOCK_GATE_FILE)
define gate_bench
	@echo "gate test $(1): $(2), log in $(GATE_DIR)/$(1).log"
	@rm -rf $(GATE_DIR)/$(1) && mkdir -p $(GATE_DIR)/$(1)
	@$(VERILATE) --top-module memory_clock_gate_tb --Mdir $(GATE_DIR)/$(1) -o $(1) $(2) $(GATE_TEST_FILES) \
		> $(GATE_DIR)/$(1).build.log 2>&1 || (tail -20 $(GATE_DIR)/$(1).build.log; exit 1)
	@$(GATE_DIR)/$(1)/$(1) +seed=1 > $(GATE_DIR)/$(1).log 2>&1; echo "exit $$?" >> $(GATE_DIR)/$(1).log
	@grep -E "^(ram_|read data|capture:|pulse misses|glitch misses|data misses|GATE TEST|exit)" $(GATE_DIR)/$(1).log
endef

# gate test, three wrappers
gate-test:
	$(call gate_bench,gate,rtl/clock_gate.sv)
	@grep -qx "GATE TEST PASS" $(GATE_DIR)/gate.log && grep -qx "exit 0" $(GATE_DIR)/gate.log

# bad gate, enable one cycle late: passes only when the test runs through and reports pulse misses
gate-test-late:
	$(call gate_bench,gate_late,tests/cases/clock_gate_late.sv)
	@grep -qx "exit 0" $(GATE_DIR)/gate_late.log && grep -qx "GATE TEST FAIL" $(GATE_DIR)/gate_late.log \
		&& grep -qE "^pulse misses: [1-9]" $(GATE_DIR)/gate_late.log \
		|| (echo "gate-test-late: the late enable was not reported"; exit 1)
	@echo "gate-test-late: the late enable was caught"

# macro clock-pin duty, 2.0 and 1.2 RTL
DUTY_WORK ?= $(BUILD)/checks/duty/work
duty:
	@mkdir -p $(BUILD)/checks/duty
	$(PYTHON) scripts/macro_duty.py --work $(DUTY_WORK) --report $(BUILD)/checks/duty/duty.txt

# sign-off checks on the sources
bench:
	$(SIGNOFF_EXE) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

coverage:
	$(SIGNOFF_EXE) run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

mutants:
	$(SIGNOFF_EXE) run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

# coverage and mutants in one run, as CI takes them
function-checks:
	$(SIGNOFF_EXE) run $(CONFIG) --only coverage,mutants --out $(BUILD)/signoff/function

gatesim: $(SYNTH_NETLIST)
	$(SIGNOFF_EXE) run $(CONFIG) --only gatesim --out $(BUILD)/signoff/gatesim

# everything, from a clean checkout, for both parts
.PHONY: signoff-level
signoff:
	$(MAKE) --no-print-directory LEVEL=turaco_rte BUILD=$(BUILD) signoff-level
	$(MAKE) --no-print-directory LEVEL=turaco_rte6 BUILD=$(BUILD)/turaco_rte6 signoff-level

# hand-off views of both parts, after make signoff
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory LEVEL=turaco_rte BUILD=$(BUILD) handoff-level
	$(MAKE) --no-print-directory LEVEL=turaco_rte6 BUILD=$(BUILD)/turaco_rte6 handoff-level

# one part: each is held to its release's layout; turaco_rte also needs the
# release 1.2 layout from its snapshot, which the frozen checks compare with
ifeq ($(LEVEL),turaco_rte)
signoff-level: start-check
endif
signoff-level: release-check $(FINAL_DONE) $(SYNTH_NETLIST)
	$(SIGNOFF_EXE) run $(CONFIG) --out $(BUILD)/signoff/$(LEVEL)
	$(MAKE) --no-print-directory own-checks

# the landing's checks
test: model-test vectors-check unit bench gate-test

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*

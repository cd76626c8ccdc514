# Releases that the parts are held to: 1.2, which turaco_rte's frozen checks
# compare with, and 3.3, whose layouts the flow must rebuild byte for byte

# Release 1.2, rebuilt from a snapshot of its commit by that snapshot's own
# Makefile, which builds release 1.1 and release 1.0 from their snapshots first.
# The snapshots' git commands read this clone's history, so a clone with history
# is needed.
RELEASE_1_2 = cbe8af6
START = $(BUILD)/release_1_2
START_BUILD = $(abspath $(START)/build)
START_RESULTS = $(START_BUILD)/orfs/results/asap7/turaco_rte/mark_eco
START_DEF = $(START_RESULTS)/6_final.def
# the release 1.2 final DEF (runs mark3 and release3)
START_SHA = flow/release_1_2.sha256

.PHONY: start start-check release-check layout-picture

# the final DEF that each part is held to: release 3.3's, written by sha256sum
# from the final DEFs of runs rte33d and rte6g. The hashes of earlier layouts
# stay beside them, for their release commits: release 2.0's turaco_rte
# (flow/release_2_0.sha256, held at commits 2cd1176 to c413780) and
# turaco_rte6 of releases 3.0 and 3.2 (flow/release_3_0_turaco_rte6.sha256
# and flow/release_3_2_turaco_rte6.sha256, held at 6195785 and c413780).
RELEASE_SHA_turaco_rte = flow/release_3_3_turaco_rte.sha256
RELEASE_SHA_turaco_rte6 = flow/release_3_3_turaco_rte6.sha256
RELEASE_SHA = $(RELEASE_SHA_$(LEVEL))
RELEASE_NAME_turaco_rte = release 3.3
RELEASE_NAME_turaco_rte6 = release 3.3

# snapshot and layout of release 1.2 (1.1 and 1.0 within it)
start: $(START)/start.done
$(START)/start.done:
	@echo "start: release 1.2 ($(RELEASE_1_2)) from a snapshot of its commit, 1.1 and 1.0 within it"
	@rm -rf $(START) && mkdir -p $(START)/src
	git archive $(RELEASE_1_2) | tar -x -C $(START)/src
	GIT_DIR=$$(git rev-parse --absolute-git-dir) $(MAKE) --no-print-directory -C $(START)/src mark-eco \
		BUILD=$(START_BUILD) NUM_CORES=$(NUM_CORES) > $(START)/build.log 2>&1 || (tail -20 $(START)/build.log; exit 1)
	@test -f $(START_DEF)
	@echo "$(RELEASE_1_2)" > $@

# the start must be the released 1.2 layout: its final DEF's SHA-256 is committed
start-check: $(START)/start.done
	@cd $(START_RESULTS) && sha256sum --check --strict $(abspath $(START_SHA)) \
		|| (echo "start-check: the rebuilt release 1.2 layout differs from the released one"; exit 1)

# each part from the shared flow must be its release's layout byte for byte
release-check: $(FINAL_DONE)
	@test -n "$(RELEASE_SHA)" && test -f "$(RELEASE_SHA)" \
		|| (echo "release-check: no release hash for $(LEVEL)"; exit 1)
	@cd $(FINAL_RESULTS) && sha256sum --check --strict $(abspath $(RELEASE_SHA)) \
		|| (echo "release-check: $(LEVEL)'s final DEF differs from $(RELEASE_NAME_$(LEVEL))'s"; exit 1)

# layout picture of the final layout, a yellow ring round each memory clock gate
# One a level: turaco_rte's has no level in its name, the derivative's carries it.
LAYOUT_PNG ?= runs/layout$(if $(filter turaco_rte,$(LEVEL)),,_$(LEVEL)).png
layout-picture: $(LAYOUT_PNG)
$(LAYOUT_PNG): $(FINAL_DONE) flow/picture.tcl scripts/mark_gates.py
	@mkdir -p $(CHECKS)
	DEF=$(FINAL_DEF) PNG=$(abspath $@) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(call picture,flow/picture.tcl,$(CHECKS)/layout_picture_$(LEVEL))
	$(PYTHON_EXE) scripts/mark_gates.py --def $(FINAL_DEF) --png $@

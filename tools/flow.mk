# Tool commands for the flow

# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
# $(call synthesize,OUT_DIR,RTL_FILES)
synthesize = NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) $(SYNTH_EXE) $(SYNTH_SCRIPT) $(1) $(2)

# place and route: OpenROAD-flow-scripts with laypnr as its OpenROAD
PNR_EXE ?= /usr/local/bin/laypnr
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=/bin/false

# a script in a place-and-route session
# $(call run_pnr,SCRIPT,LOG)
run_pnr = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(1) > $(2) 2>&1

# DEF from a database: the place-and-route tool reads its own .odb
# $(call write_def,ODB,DEF)
write_def = echo "read_db $(1); write_def $(2)" > $(2).tcl && $(PNR_EXE) -exit -no_init $(2).tcl > $(2).log 2>&1

# pictures: the open OpenROAD draws, the place-and-route tool does not
PICTURE_EXE ?= openroad
# $(call picture,SCRIPT,LOG_STEM)
picture = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit $(1) > $(2).log 2>&1

SIGNOFF_EXE ?= signoff

# Tool commands for the flow

# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
# $(call synthesize,OUT_DIR,RTL_FILES)
synthesize = TOP=$(LEVEL) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) $(SYNTH_EXE) $(SYNTH_SCRIPT) $(1) $(2)

# place and route: OpenROAD-flow-scripts with laypnr as its OpenROAD
PNR_EXE ?= /usr/local/bin/laypnr
# The tree builder's own bounds on skew and clock pin slew, from the part's
# settings (it spends skew on timing unless -max_skew bounds it).
CTS_MAX_SKEW_PS = $(call level_setting,CTS_MAX_SKEW_PS)
CTS_MAX_SLEW_PS = $(call level_setting,CTS_MAX_SLEW_PS)
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW_PS) -max_slew $(CTS_MAX_SLEW_PS)
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=/bin/false CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"

# summaries of the router's logs: overflow and wire length; markers left
# $(call grt_summary,LOG) and $(call drt_summary,LOG)
grt_summary = grep -E "GRT-9010|GRT-9011|GRT-0018" $(1) | tail -5
drt_summary = grep -E "DRT-0199|DRT-9910" $(1) | tail -1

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

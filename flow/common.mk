# Turaco-RTE flow settings shared by both parts

export PLATFORM = asap7
export FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# libraries
# The slow corner sets sizes and timing; the fast corner is loaded for hold.
# SLVT is left out until a stage shows that timing needs it.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# macros
MACROS = fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
# The register-file macros have no layout in the kit.
export GDS_ALLOW_EMPTY = fake.*

# netlist and constraints
export SDC_FILE = $(FLOW_DIR)turaco_rte.sdc
export SYNTH_NETLIST_FILES = $(TURACO_NETLIST)
export VERILOG_FILES = $(TURACO_NETLIST)

# pins, by the team's order
export FOOTPRINT_TCL = $(FLOW_DIR)pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# scan flops replace plain flops before any placement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl

# macros by query, channels kept for hold buffers
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)macro_channels.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# top's M7 bands, then the grid around them
export PRE_PDN_TCL = $(FLOW_DIR)m7_bands.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl

# memory clock gates at their macros' clock pins, fixed before any placement
export POST_PDN_TCL = $(FLOW_DIR)gate_place.tcl

# lane flops at their pins and combiner registers over their lanes, then chains
# stitched on a first placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)pre_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl

# placement
# Timing-driven from the start: wide buses across the block set the period.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Every port gets a buffer (the flow's default), as sign-off asks of each port
# that switches.

# repair after placement: slew and load (the flow's own), input port loads
# behind their buffers, then setup
export POST_RESIZE_TCL = $(FLOW_DIR)post_resize.tcl

# spare cells at their anchors on the global placement, legalised with the rest
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)spares.tcl

# clock trees
# Wire values and macro pins set aside before the tree, macro pins hung on the
# register tree after it, then the SDC again and repair.
export PRE_CTS_TCL = $(FLOW_DIR)pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)post_cts.tcl
export TURACO_SDC = $(SDC_FILE)
# Port delays count from the built tree, so repair waits for the SDC's second
# reading in the POST_CTS_TCL hook.
export SKIP_CTS_REPAIR_TIMING = 1

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7


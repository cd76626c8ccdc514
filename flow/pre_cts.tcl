# Steps before the clock tree

source $::env(FLOW_DIR)lane_outputs.tcl
source $::env(FLOW_DIR)clock_prepare.tcl

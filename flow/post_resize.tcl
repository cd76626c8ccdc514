# Steps after the placement's repair

source $::env(FLOW_DIR)port_loads.tcl
source $::env(FLOW_DIR)repair_setup.tcl

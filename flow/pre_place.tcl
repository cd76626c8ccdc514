# Steps before the first global placement

source $::env(FLOW_DIR)lane_regions.tcl
source $::env(FLOW_DIR)combiner_regions.tcl

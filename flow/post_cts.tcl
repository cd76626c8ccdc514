# Steps after the clock tree

source $::env(FLOW_DIR)macro_clocks.tcl
source $::env(FLOW_DIR)adc_capture.tcl
source $::env(FLOW_DIR)repair_cts.tcl

# Timing repair on the clock tree

# port budgets against the built tree
# The SDC's at_mean_arrival gives each port delay a reference pin once the tree
# stands; the flow does not keep SDC_FILE at this stage.
set ::clock_tree_built 1
read_sdc $::env(TURACO_SDC)
estimate_parasitics -placement

# setup and hold at both corners, then legal places
repair_timing_helper
detailed_placement
check_placement -verbose

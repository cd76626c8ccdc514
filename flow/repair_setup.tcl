# Setup repair on the placement

# The tree is not built, so clocks are ideal: only setup is repaired here, and
# hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(REPAIR_TNS_PERCENT)

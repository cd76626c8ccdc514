# Constraints of one mode, as built

source [file join [file dirname [info script]] read_corner.tcl]

read_db $::env(ODB)
read_spef $::env(SPEF)

# mode constraints against the built tree
# Port budgets count from the mean arrival of the port registers' clock, which
# the written file gives as a reference pin.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(OUT)

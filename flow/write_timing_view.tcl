# Timing view of one corner

# One corner a session: with several loaded, the fast view takes the slow
# corner's figures.
source [file join [file dirname [info script]] read_corner.tcl]

read_db $::env(ODB)
read_spef $::env(SPEF)

# functional constraints, clocks as built
# The SDC has no port drivers. The model would count the clock port's driver
# into every arc, and the top drives the ports with its own cells.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# library and cell named after the level: turaco_rte_SS and turaco_rte, or
# turaco_rte6_SS and turaco_rte6
set level [[ord::get_db_block] getName]
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(LIB)

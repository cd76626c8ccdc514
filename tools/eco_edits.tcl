# Incremental placement and routing for the ECO steps, in the place-and-route tool's own commands

# Opens the session of incremental edits; the first call precedes the edits.
proc edits_open {} {
    follow_edits
}

# Places the cells that changed and routes the changed nets globally. Fillers
# give way where a new cell needs room, unless they are fixed or kept.
proc edits_place {} {
    return [follow_edits]
}

# Also routes the changed nets in detail and extracts for timing.
proc edits_route {} {
    return [follow_edits -detailed -route_args "-droute_end_iter 64"]
}

# Counts opens, dead ends and rings of the wiring.
proc wiring_faults {} {
    return [check_wiring]
}

# Extracts parasitics and times the design with them at once.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Shift-mode hold on the new scan links

# In shift mode each new or spare flop drives the next flop's scan input
# directly. Hold there is repaired at FF, on those nets only; every other net
# and every start cell stays locked.
set scan_nets {}
foreach name $::eco_scan_net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 480 "ECO: scan net $name is gone" }
    lappend scan_nets $net
}
foreach net [$block getNets] {
    if {![$net isSpecial]} { $net setDoNotTouch 1 }
}
foreach net $scan_nets { $net setDoNotTouch 0 }

estimate_parasitics -global_routing
set loads {}
foreach net $scan_nets {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend loads [get_pins "[[$iterm getInst] getName]/SI"] }
    }
}
report_checks -path_delay min -to $loads -group_path_count 5 -format end
repair_timing -hold -hold_margin 5 -verbose
report_checks -path_delay min -to $loads -group_path_count 5 -format end
set result [edits_route]
utl::info FLW 481 "ECO: shift-mode hold repaired on [llength $scan_nets] scan nets, $result"
global_route -end_incremental

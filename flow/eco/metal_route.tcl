# Routing of the changed nets on M2 to M6

# A reconnected pin is reached by V1 and M2; the change keeps to M2..M6 so that
# M1, V6 and M7 upward stay as in release 1.1 (the layers of the frozen check).
set_net_routing -layers M2-M6 [dict keys $::spare_nets]
set result [edits_route]
utl::info FLW 502 "ECO: routed [dict size $::spare_nets] nets on M2 to M6, $result"
global_route -end_incremental
set faults [wiring_faults]
if {$faults} { utl::error FLW 503 "ECO: $faults wiring faults after routing" }

# Detailed routing of the changed nets, fillers and checks

set result [edits_route]
utl::info FLW 460 "ECO: routed, $result"
global_route -end_incremental

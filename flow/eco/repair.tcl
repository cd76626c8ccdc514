# Repair of the nets that the ECO touched

# Only nets on a new cell may be buffered; every other net and every start cell
# is kept from repair. The new cells may be resized.
set touched [dict create]
foreach inst [concat $::eco_cells $::eco_spares] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
# Clock leaves keep their tree; the flops hang on them as sinks only. The spare
# cells' tie nets stay as they are: they carry no timing, and repair would buffer
# every tied pin.
foreach net [dict values $touched] {
    if {[string match clknet_* [$net getName]] || [string match eco_n_spare_*_low [$net getName]]} { dict unset touched [$net getName] }
}
set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    incr kept
}
utl::info FLW 450 "ECO: [dict size $touched] nets open to repair, $kept kept"

# Timing as the router's wires give it; setup aimed at zero on the touched
# paths, hold 5 ps past zero as in the flow's own ECO step.
estimate_parasitics -global_routing
repair_design -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin 5 -verbose
set result [edits_place]
utl::info FLW 451 "ECO: repaired, $result"

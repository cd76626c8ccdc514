# Locks of a metal-only change

# Every cell stays where it is, in its size: placement firm where it was placed,
# and no repair may touch a cell or a net. The unlock step gives each cell its
# own status back.
set ::eco_start_status [dict create]
foreach inst [$block getInsts] {
    dict set ::eco_start_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {![$net isSpecial]} { $net setDoNotTouch 1 }
}
utl::info FLW 501 "ECO: [dict size $::eco_start_status] cells locked in place and size"

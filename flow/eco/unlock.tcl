# Cells back to their own status

# The locks of the lock step come off, so the final layout's cells carry the
# placement status and repair rights of the release 1.1 layout.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_start_status $name]} continue
    $inst setPlacementStatus [dict get $::eco_start_status $name]
    $inst setDoNotTouch 0
}
foreach net [$block getNets] { $net setDoNotTouch 0 }
utl::info FLW 509 "ECO: [dict size $::eco_start_status] cells back to their own placement status"

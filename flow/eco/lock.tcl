# Locks of a metal-only change

# Every cell stays where it is, in its size: placement firm where it was placed,
# and no repair may touch a cell or a net.
set locked 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
    $inst setDoNotTouch 1
    incr locked
}
foreach net [$block getNets] {
    if {![$net isSpecial]} { $net setDoNotTouch 1 }
}
utl::info FLW 501 "ECO: $locked cells locked in place and size"

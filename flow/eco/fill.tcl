# Start cells unlocked, fillers and checks

# The start cells go back to their own placement status and repair rights.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_start_status $name]} continue
    $inst setPlacementStatus [dict get $::eco_start_status $name]
    $inst setDoNotTouch 0
}
foreach net [$block getNets] { $net setDoNotTouch 0 }

# The start layout's fillers come back wherever no new cell stands.
set taken [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $::eco_start_status [$inst getName]]} continue
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set left_out 0
foreach filler $::eco_start_fillers {
    lassign $filler name master x y orient status
    if {[$block findInst $name] ne "NULL"} continue
    set width [[$db findMaster $master] getWidth]
    set clear 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} { set clear 0; break }
        }
    }
    if {!$clear} { incr left_out; continue }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
utl::info FLW 463 "ECO: $restored start fillers back, $left_out left out under new cells"

# fillers for the sites left open around the new cells
set fillers {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} { lappend fillers [$master getName] }
    }
}
filler_placement -prefix ECO_FILLER_ $fillers
check_placement
global_connect
set faults [wiring_faults]
if {$faults} { utl::error FLW 462 "ECO: $faults wiring faults" }
utl::info FLW 461 "ECO: no wiring fault"

# Fillers back, every one

# The incremental session takes the fillers out when it opens. No cell moved or
# came in, so each start filler and decap returns by name, cell, place and
# orientation; one that cannot is an error.
set restored 0
foreach filler $::eco_start_fillers {
    lassign $filler name master x y orient status
    if {[$block findInst $name] ne "NULL"} continue
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { utl::error FLW 504 "ECO: filler $name cannot come back" }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
set count 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { incr count }
}
if {$count != [llength $::eco_start_fillers]} {
    utl::error FLW 505 "ECO: $count fillers and decaps, the start had [llength $::eco_start_fillers]"
}
utl::info FLW 506 "ECO: $restored start fillers and decaps back, $count in all as at the start"
check_placement
global_connect

# M7 bands reserved for the top

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [expr {round($::env(M7_BAND_PITCH_UM) * $dbu)}]
set width [expr {round($::env(M7_BAND_WIDTH_UM) * $dbu)}]

# block M7 in every band, die edge to die edge
# The last band ends at the die's east edge and the rest follow westwards at the
# pitch; a band cut by the west edge keeps its part inside the die.
set reserved 0
for {set x [expr {[$die xMax] - $width}]} {$x + $width > [$die xMin]} {incr x -$pitch} {
    set x0 [expr {max($x, [$die xMin])}]
    odb::dbObstruction_create $block $m7 $x0 [$die yMin] [expr {$x + $width}] [$die yMax]
    incr reserved [expr {$x + $width - $x0}]
}

# a third of the tracks at least
set share [expr {double($reserved) / ([$die xMax] - [$die xMin])}]
utl::info FLW 140 [format "M7 bands hold %.1f%% of the block's width" [expr {100 * $share}]]
if {$share < 1.0 / 3 - 0.005} {
    utl::error FLW 141 [format "M7 bands hold %.1f%%, under a third" [expr {100 * $share}]]
}

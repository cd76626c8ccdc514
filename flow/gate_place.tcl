# Memory clock gates at their macros' clock pins

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# gates and the macro clock pins that each drives
# The pin channels carry soft blockages, which global placement keeps clear, so
# each gate is placed here, fixed, on the free site nearest its macro's clock
# pins. Its wire to the pins then stays within a few um and its load is the
# macro pin alone.
set gates {}
foreach inst [$block getInsts] {
    if {[string match *u_clock_gate.u_cell [$inst getName]]} { lappend gates $inst }
}
if {[llength $gates] != 13} { utl::error FLW 190 "expected 13 memory clock gates, found [llength $gates]" }

# occupied boxes: fixed cells (tap cells) and the gates placed so far
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
    }
    return 0
}

foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set output [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$output getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend pins $iterm }
    }
    if {![llength $pins]} { utl::error FLW 191 "[$gate getName] drives no macro clock pin" }
    set xs {}
    set ys {}
    foreach pin $pins {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]

    # nearest free site by the cell's centre, in any row segment that holds it
    set best ""
    set best_distance 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $pin_y) > 20 * $dbu} continue
        set step [$row getSpacing]
        set site_x [expr {[$box xMin] + max(0, ($pin_x - $width / 2 - [$box xMin]) / $step) * $step}]
        for {set shift 0} {$shift < 400} {incr shift} {
            set found 0
            foreach candidate [list [expr {$site_x + $shift * $step}] [expr {$site_x - $shift * $step}]] {
                if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
                set y [$box yMin]
                if {[overlaps $candidate $y [expr {$candidate + $width}] [expr {$y + $height}] $taken]} continue
                set distance [expr {abs($candidate + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $candidate $y [$row getOrient]]
                    set best_distance $distance
                }
                set found 1
                break
            }
            if {$found} break
        }
    }
    if {$best eq ""} { utl::error FLW 192 "no free site near the clock pins of [$gate getName]" }
    lassign $best x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus LOCKED
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    utl::info FLW 193 [format "%s: at (%.3f, %.3f), %.2f um from its macro clock pins" [$gate getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best_distance) / $dbu}]]
}

# Own clock drivers for the memory clock gates and ungated macros

# Each memory clock gate pair, each lone gate and each ungated macro gets a
# buffer of its own. A gate's buffer stands beside the tree buffer whose net it
# taps, so that net carries one small input pin and no long wire, and the
# buffer drives the wire to the gates. The tap is chosen for each from its own
# arrival: the net at the input of the nearest leaf driver or the nets above
# it (MACRO_DRIVER_LEVELS), and one of the buffer cells (MACRO_DRIVER_CELLS),
# whichever brings the macro clock pins nearest the registers' mean arrival at
# the tree stage. On run rte6e the gates hung straight on shared nets one
# level up (MACRO_GATE_LEVELS_UP = 1): 5.6 fF pins and up to 228 um of wire on
# nets with 13 and 15 loads made the registers below those nets up to 37 ps
# late (tree stage: registers 248.0 to 280.3 ps before the gates, 248.1 to
# 317.8 ps after; SS, placement estimate).

# cells and levels to try
set driver_cells $::env(MACRO_DRIVER_CELLS)
set driver_levels $::env(MACRO_DRIVER_LEVELS)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# latest arrival at a pin of its active rising edge from core_clk, in ps
proc late_arrival {pin_name} {
    set pin [get_pins $pin_name]
    set best ""
    foreach vertex [$pin vertices] {
        set iterator [$vertex path_iterator rise max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            set start [$path start_path]
            if {$start eq "NULL" || $start eq ""} continue
            if {[get_full_name [$start pin]] ne "core_clk"} continue
            set latency [expr {([$path arrival] - [$start arrival]) * 1e12}]
            if {$best eq "" || $latency > $best} { set best $latency }
        }
        $iterator finish
    }
    if {$best eq ""} { utl::error FLW 201 "$pin_name has no core_clk arrival" }
    return $best
}

# mean late arrival at the registers' clock pins, gates and macros apart
proc register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock"] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match SDFH* $cell]} continue
        set sum [expr {$sum + [late_arrival [get_full_name $pin]]}]
        incr count
    }
    if {$count < 1000} { utl::error FLW 202 "core_clk reaches $count rising-edge registers" }
    return [expr {$sum / $count}]
}

# the sinks to drive, {name x y {iterms} {timed pin names} at_sink}
# Gates closer than MACRO_DRIVER_GROUP_UM (the two gates of a macro pair) share
# one driver, which halves the pins on the tapped nets. An ungated macro's
# driver stands at its clock pins, since they load it with 25 fF each; a gate's
# driver stands at the tap.
set group_distance [expr {$::env(MACRO_DRIVER_GROUP_UM) * $dbu}]
set groups {}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::memory_clock_gates] {
    set box [$gate getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set timed {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend timed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] name gx gy iterms group_timed
        if {abs($gx - $x) + abs($gy - $y) <= $group_distance} {
            lset groups $i [list "$name+[$gate getName]" [expr {($gx + $x) / 2}] [expr {($gy + $y) / 2}] \
                [concat $iterms [list [$gate findITerm CLK]]] [concat $group_timed $timed] 0]
            set joined 1
            break
        }
    }
    if {!$joined} { lappend groups [list [$gate getName] $x $y [list [$gate findITerm CLK]] $timed 0] }
}
set special $groups
set by_macro [dict create]
foreach iterm $::macro_clock_pins { dict lappend by_macro [$iterm getInst] $iterm }
dict for {macro pins} $by_macro {
    set box [[lindex $pins 0] getBBox]
    lappend special [list [$macro getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        $pins [lmap pin $pins { string cat [$macro getName] / [[$pin getMTerm] getName] }] 1]
}

# connect the sinks of one entry to a net, gates let go for the rewiring only
proc hang {entry net} {
    foreach iterm [lindex $entry 3] {
        set inst [$iterm getInst]
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
        $inst setDoNotTouch $touch
    }
}

# a driver of one cell from a tap net to an entry's own net, at a place
proc place_driver {block index cell net output x y} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL" || $master eq ""} { utl::error FLW 205 "no cell $cell" }
    set driver [odb::dbInst_create $block $master "macro_driver_$index"]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $output
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    return $driver
}

# candidate taps of an entry: {level net x y} for the leaf's input net and those above it
proc taps {entry leaves levels} {
    lassign $entry name x y iterms timed at_sink
    lassign [nearest_leaf $leaves $x $y] nearest best
    set found {}
    set net [[leaf_input $nearest] getNet]
    for {set level 0} {$level <= [tcl::mathfunc::max {*}$levels]} {incr level} {
        set tap_driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set tap_driver [$iterm getInst] } }
        if {$level in $levels && $tap_driver ne ""} {
            lassign [expr {$at_sink ? [list $x $y] : [$tap_driver getLocation]}] place_x place_y
            lappend found [list $level $net $place_x $place_y]
        }
        set buffer [tree_buffer $net]
        if {$buffer eq ""} break
        set net [[leaf_input $buffer] getNet]
    }
    if {![llength $found]} { utl::error FLW 204 "$name: no tree net at levels $levels above [$nearest getName]" }
    list $nearest $found
}

# Two passes: the first hangs each entry with the tree as built, the second
# tries each again with all the others hung, against the registers' new mean.
set outputs {}
for {set index 0} {$index < [llength $special]} {incr index} {
    set output [odb::dbNet_create $block "macro_driver_net_$index"]
    $output setSigType CLOCK
    hang [lindex $special $index] $output
    lappend outputs $output
}
set drivers [lrepeat [llength $special] ""]
foreach pass {1 2} {
    estimate_parasitics -placement
    set target [register_mean]
    utl::info FLW 203 [format "pass %d: registers' mean core_clk arrival %.1f ps, the aim for the macro clock pins" $pass $target]
    for {set index 0} {$index < [llength $special]} {incr index} {
        set entry [lindex $special $index]
        set output [lindex $outputs $index]
        if {[lindex $drivers $index] ne ""} { odb::dbInst_destroy [lindex $drivers $index] }
        lassign [taps $entry $leaves $driver_levels] nearest candidates
        set choice ""
        foreach candidate $candidates {
            lassign $candidate level net place_x place_y
            foreach cell $driver_cells {
                set driver [place_driver $block $index $cell $net $output $place_x $place_y]
                estimate_parasitics -placement
                set arrival [tcl::mathfunc::max {*}[lmap pin [lindex $entry 4] { late_arrival $pin }]]
                set miss [expr {abs($arrival - $target)}]
                if {$choice eq "" || $miss < [lindex $choice 0]} { set choice [list $miss $level $net $cell $arrival $place_x $place_y] }
                odb::dbInst_destroy $driver
            }
        }
        lassign $choice miss level net cell arrival place_x place_y
        lset drivers $index [place_driver $block $index $cell $net $output $place_x $place_y]
        utl::info FLW 208 [format "pass %d: %s: own %s on %s, %d levels above the input of %s, at (%.1f, %.1f): %.1f ps" \
            $pass [lindex $entry 0] $cell [$net getName] $level [$nearest getName] [expr {double($place_x) / $dbu}] \
            [expr {double($place_y) / $dbu}] $arrival]
    }
}
estimate_parasitics -placement
utl::info FLW 209 [format "registers' mean core_clk arrival %.1f ps with the macros hung" [register_mean]]

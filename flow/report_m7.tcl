# M7 use in the top's bands

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# bands: the M7 obstructions of the floorplan
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} { lappend bands [list [$box xMin] [$box xMax]] }
}
if {![llength $bands]} { utl::error FLW 210 "no M7 bands in [file tail $::env(ODB)]" }

# Return the length of a segment that lies in a band, in database units.
proc in_bands {x0 x1} {
    set length 0
    foreach band $::bands {
        lassign $band band_x0 band_x1
        set length [expr {$length + max(0, min($x1, $band_x1) - max($x0, $band_x0))}]
    }
    return $length
}

# M7 shapes of signal and supply nets
set inside 0
set signal_length 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
            incr signal_length [expr {max([$shape getDX], [$shape getDY])}]
            if {[in_bands [$shape xMin] [$shape xMax]] > 0} { incr inside }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            if {[in_bands [$box xMin] [$box xMax]] > 0} { incr inside }
        }
    }
}
puts [format "m7: %d bands, %.1f um of signal wire on M7, %d shapes inside the bands" \
    [llength $bands] [expr {double($signal_length) / $dbu}] $inside]
if {$inside} { utl::error FLW 211 "$inside M7 shapes lie in the top's bands" }

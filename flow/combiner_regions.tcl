# Regions for the antenna combiners' registers

# Each combiner's registers stand between the tap engines and its own DAC lane:
# a region as wide as the lane's pins, a gap north of the lane region (where the
# lane's port buffers and forwarded-clock path stay), and tall enough for the
# registers at the part's density. The sums follow their registers.
# Left to the placer, the combiners sat 96 to 127 um from their lanes, where
# their 252 input bits were shortest (derivative, run rte6a).
if {!$::env(COMBINER_REGIONS)} { return }

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap [expr {round($::env(COMBINER_REGION_GAP_UM) * $dbu)}]
set density $::env(COMBINER_REGION_DENSITY)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# instances of a unit, by the end of their names
proc in_unit {unit name} {
    set at [string first $unit $name]
    expr {$at == 0 || ($at > 0 && [string index $name [expr {$at - 1}]] eq ".")}
}

foreach lane {0 1 2} {
    set lane_region [$block findRegion lane_dac$lane]
    if {$lane_region eq "NULL"} { utl::error FLW 165 "no region for DAC lane $lane: place the lane regions first" }
    set box [lindex [$lane_region getBoundaries] 0]

    # the combiner's registers
    set unit "g_combiner\\\[$lane\\\].u_antenna_combiner."
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^SDF[HL]} [[$inst getMaster] getName]] && [in_unit $unit [$inst getName]]} { lappend flops $inst }
    }
    if {![llength $flops]} { utl::error FLW 166 "antenna combiner $lane has no registers" }

    set area 0
    foreach inst $flops { set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}] }
    set x0 [$box xMin]
    set x1 [$box xMax]
    set rows [expr {int(ceil($area / $density / ($x1 - $x0) / $row_height))}]
    set y0 [expr {[$box yMax] + $gap}]
    set y1 [expr {$y0 + $rows * $row_height}]
    set region [odb::dbRegion_create $block combiner_$lane]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType INCLUSIVE
    foreach inst $flops { $region addInst $inst }
    utl::info FLW 167 [format "antenna combiner %d: %d registers in %.1f x %.1f um over its lane" $lane [llength $flops] \
        [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
}

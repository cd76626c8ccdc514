# Regions for converter lane flops

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the flops that a port reaches through buffers and inverters.
proc port_flops {term} {
    set found {}
    set nets [list [$term getNet]]
    for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^SDF[HL]} $master]} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV)} $master]} {
                    foreach other [$inst getITerms] {
                        if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

# one region per lane, over its pins at the south edge
# A lane is the set of ports named after it; each region spans the lane's pins and
# 2 um beyond, and is tall enough for its flops at half density.
set lanes {adc {adc_i* adc_q* adc_fclk} dac0 {dac0_* dac_fclk?0?} dac1 {dac1_* dac_fclk?1?} dac2 {dac2_* dac_fclk?2?}}
foreach {lane patterns} $lanes {
    set flops {}
    set x0 [$core xMax]
    set x1 [$core xMin]
    foreach term [$block getBTerms] {
        set matched 0
        foreach pattern $patterns { if {[string match $pattern [$term getName]]} { set matched 1 } }
        if {!$matched} continue
        set box [$term getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        if {[$term getName] ne "adc_fclk"} { lappend flops {*}[port_flops $term] }
    }
    set flops [lsort -unique $flops]
    if {![llength $flops]} { utl::error FLW 160 "lane $lane reaches no flop from its pins" }
    set x0 [expr {max([$core xMin], $x0 - 2 * $dbu)}]
    set x1 [expr {min([$core xMax], $x1 + 2 * $dbu)}]
    set area 0
    foreach inst $flops { set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}] }
    set rows [expr {max(2, int(ceil(2.0 * $area / ($x1 - $x0) / $row_height)))}]
    set y0 [$core yMin]
    set y1 [expr {$y0 + $rows * $row_height}]
    set region [odb::dbRegion_create $block lane_$lane]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType INCLUSIVE
    foreach inst $flops { $region addInst $inst }
    utl::info FLW 161 [format "lane %s: %d flops in %.1f x %.2f um at its pins" $lane [llength $flops] \
        [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
}

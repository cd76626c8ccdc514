# Spare cells

# Groups of spare gates and a spare scan flop, about 1% of the cell area, for
# later metal-only changes. Every input is tied low; the flop joins a clock leaf
# and a chain in the next steps, with D tied. Most groups stand by the DAC lanes,
# the antenna combiners and the csr, the rest on a grid over the core.
set spare_group {
    inverter0 INVx1_ASAP7_75t_R
    inverter1 INVx1_ASAP7_75t_R
    buffer0 BUFx2_ASAP7_75t_R
    buffer1 BUFx2_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_R
    nand1 NAND2x1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor0 NOR2x1_ASAP7_75t_R
    nor1 NOR2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    ao22_0 AO22x1_ASAP7_75t_R
    ao22_1 AO22x1_ASAP7_75t_R
}
set ::eco_spare_flops {}
set ::eco_spares {}
set dbu [$block getDbUnitsPerMicron]

# centre of the instances whose names start with a prefix
proc eco_centre {prefix} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {![string equal -length [string length $prefix] $prefix [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { utl::error FLW 410 "ECO: no instance starts with $prefix" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# places: four along each DAC lane, two by each combiner, three by the csr
set anchors {}
for {set lane 0} {$lane < 3} {incr lane} {
    set xs {}
    foreach inst [$block getInsts] {
        if {[string first "g_dac\\\[$lane\\\].u_dac_lane.dac_" [$inst getName]] == 0} { lappend xs [lindex [$inst getLocation] 0] }
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    lassign [eco_centre "g_dac\\\[$lane\\\].u_dac_lane.dac_"] x y
    for {set k 0} {$k < 4} {incr k} {
        lappend anchors [expr {$low + ($high - $low) * (2 * $k + 1) / 8}] [expr {$y + 2 * $dbu}]
    }
    lassign [eco_centre "g_combiner\\\[$lane\\\].u_antenna_combiner."] x y
    lappend anchors [expr {$x - 4 * $dbu}] $y [expr {$x + 4 * $dbu}] $y
}
lassign [eco_centre "u_csr."] x y
lappend anchors [expr {$x - 5 * $dbu}] $y $x $y [expr {$x + 5 * $dbu}] $y

# the grid: points clear of the macros by 3 um
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros [$inst getBBox] }
}
for {set row 1} {$row < 7} {incr row} {
    for {set column 1} {$column < 7} {incr column} {
        set x [expr {[$core xMin] + ([$core xMax] - [$core xMin]) * $column / 7}]
        set y [expr {[$core yMin] + ([$core yMax] - [$core yMin]) * $row / 7}]
        set clear 1
        foreach box $macros {
            if {$x > [$box xMin] - 3 * $dbu && $x < [$box xMax] + 3 * $dbu && $y > [$box yMin] - 3 * $dbu && $y < [$box yMax] + 3 * $dbu} { set clear 0 }
        }
        if {$clear} { lappend anchors $x $y }
    }
}

# groups
set group 0
set area 0
foreach {x y} $anchors {
    set tie [odb::dbInst_create $block [eco_master TIELOx1_ASAP7_75t_R] spare_${group}_tie]
    [$tie findITerm L] connect [eco_net new:spare_${group}_low]
    set members [list $tie]
    foreach {name master} $spare_group {
        set inst [odb::dbInst_create $block [eco_master $master] spare_${group}_$name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect [eco_net new:spare_${group}_low] }
        }
        lappend members $inst
    }
    set flop [odb::dbInst_create $block [eco_master SDFHx1_ASAP7_75t_R] spare_${group}_flop]
    [$flop findITerm D] connect [eco_net new:spare_${group}_low]
    lappend members $flop
    lappend ::eco_spare_flops $flop
    foreach inst $members {
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        lappend ::eco_spares $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    incr group
}

# share of the cell area
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
utl::info FLW 411 [format "ECO: %d spare groups, %d cells, %.1f um2, %.2f%% of %.0f um2 of cells" \
    $group [llength $::eco_spares] $area [expr {100.0 * $area / $cell_area}] $cell_area]

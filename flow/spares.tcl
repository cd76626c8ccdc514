# Spare cells

# Groups of spare gates and a spare scan flop, about 1% of the cell area, for
# later metal-only changes: the groups, kinds and regions of release 1.1. Every
# input is tied low. Each group starts at its anchor on the global placement, and
# detailed placement puts its cells on the free sites nearest it. The flop is a
# core_clk sink for the tree and joins a chain, with D tied.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 400 "spares: no cell $name" }
    return $master
}

# instances of a unit, by the end of their names
# A wrapper puts its own instance name in front, so the unit's path may start
# the name or follow a hierarchy dot.
proc in_unit {unit name} {
    set at [string first $unit $name]
    expr {$at == 0 || ($at > 0 && [string index $name [expr {$at - 1}]] eq ".")}
}

# centre of a unit's instances
proc spare_centre {prefix} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![in_unit $prefix [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { utl::error FLW 401 "spares: no instance of $prefix" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# anchors: four along each DAC lane, two by each combiner, three by the csr
set anchors {}
for {set lane 0} {$lane < 3} {incr lane} {
    set xs {}
    foreach inst [$block getInsts] {
        if {[in_unit "g_dac\\\[$lane\\\].u_dac_lane.dac_" [$inst getName]]} { lappend xs [lindex [$inst getLocation] 0] }
    }
    if {![llength $xs]} { utl::error FLW 402 "spares: DAC lane $lane has no output flops" }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    lassign [spare_centre "g_dac\\\[$lane\\\].u_dac_lane.dac_"] x y
    for {set k 0} {$k < 4} {incr k} {
        lappend anchors [expr {$low + ($high - $low) * (2 * $k + 1) / 8}] [expr {$y + 2 * $dbu}]
    }
    lassign [spare_centre "g_combiner\\\[$lane\\\].u_antenna_combiner."] x y
    lappend anchors [expr {$x - 4 * $dbu}] $y [expr {$x + 4 * $dbu}] $y
}
lassign [spare_centre "u_csr."] x y
lappend anchors [expr {$x - 5 * $dbu}] $y $x $y [expr {$x + 5 * $dbu}] $y

# the grid: points clear of the macros by 3 um
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set divisions $::env(SPARE_GRID_DIVISIONS)
for {set row 1} {$row < $divisions} {incr row} {
    for {set column 1} {$column < $divisions} {incr column} {
        set x [expr {[$core xMin] + ([$core xMax] - [$core xMin]) * $column / $divisions}]
        set y [expr {[$core yMin] + ([$core yMax] - [$core yMin]) * $row / $divisions}]
        set clear 1
        foreach box $macros {
            if {$x > [$box xMin] - 3 * $dbu && $x < [$box xMax] + 3 * $dbu && $y > [$box yMin] - 3 * $dbu && $y < [$box yMax] + 3 * $dbu} { set clear 0 }
        }
        if {$clear} { lappend anchors $x $y }
    }
}

# groups
# The gates and tie cells are kept from repair, which would otherwise see
# cells with no load. The flop stays free, so that hold repair can buffer its
# chain wires.
set core_clock [[$block findBTerm core_clk] getNet]
set spare_flops {}
set group 0
set count 0
set area 0
foreach {x y} $anchors {
    set low [odb::dbNet_create $block spare_${group}_low]
    set tie [odb::dbInst_create $block [spare_master TIELOx1_ASAP7_75t_R] spare_${group}_tie]
    [$tie findITerm L] connect $low
    set members [list $tie]
    foreach {name master} $spare_group {
        set inst [odb::dbInst_create $block [spare_master $master] spare_${group}_$name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        lappend members $inst
    }
    set flop [odb::dbInst_create $block [spare_master SDFHx1_ASAP7_75t_R] spare_${group}_flop]
    [$flop findITerm D] connect $low
    [$flop findITerm CLK] connect $core_clock
    lappend spare_flops $flop
    lappend members $flop
    foreach inst $members {
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        if {$inst ne $flop} { $inst setDoNotTouch 1 }
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr count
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
utl::info FLW 403 [format "spares: %d groups, %d cells, %.1f um2, %.2f%% of %.0f um2 of cells" \
    $group $count $area [expr {100.0 * $area / $cell_area}] $cell_area]

# chains through the spare flops
# Each spare flop goes into a core_clk chain just ahead of the nearest
# rising-edge flop on the ungated core_clk net and takes that flop's scan
# enable. The flop ahead of the insertion is never a synchroniser's first stage,
# so no first stage is parted from its second, and the falling-edge flops still
# lead.
proc spare_scan_driver {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[llength [$net getBTerms]]} { return "" }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {^SDF} $master]} { return $driver }
        if {![regexp {^(BUF|INV)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set candidates {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] ne $core_clock} continue
    set scan_in [[$inst findITerm SI] getNet]
    if {$scan_in eq "NULL"} continue
    set ahead [spare_scan_driver $scan_in]
    if {$ahead eq "" || [string match *stage1* [$ahead getName]]} continue
    lappend candidates [list $inst {*}[$inst getLocation]]
}
utl::info FLW 404 "spares: [llength $candidates] chain places"

set used [dict create]
foreach flop $spare_flops {
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 1e12
    foreach entry $candidates {
        lassign $entry next nx ny
        if {[dict exists $used [$next getName]]} continue
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$distance < $best_distance} { set best $next; set best_distance $distance }
    }
    if {$best eq ""} { utl::error FLW 405 "spares: no chain place left for [$flop getName]" }
    dict set used [$best getName] 1

    # scan_in of the next flop moves to the spare flop, whose output feeds it
    set scan_in [$best findITerm SI]
    set net [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    $scan_in connect [$output getNet]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
}
utl::info FLW 406 "spares: [llength $spare_flops] spare flops stitched into core_clk chains"

# Scan chains through the new and spare flops

# Each new flop goes into a core_clk chain just ahead of the nearest rising-edge
# flop on an ungated core_clk leaf, and takes that flop's scan enable. The flop
# ahead of the insertion is never a synchroniser's first stage, so no first
# stage is parted from its second, and the falling-edge flops still lead.
proc eco_scan_driver {net} {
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
    if {![dict exists $::eco_start_status [$inst getName]]} continue
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_*_core_clk [$clock getName]]} continue
    set scan_in [[$inst findITerm SI] getNet]
    if {$scan_in eq "NULL"} continue
    set ahead [eco_scan_driver $scan_in]
    if {$ahead eq "" || [string match *stage1* [$ahead getName]]} continue
    lappend candidates [list $inst {*}[$inst getLocation]]
}
utl::info FLW 440 "ECO: [llength $candidates] chain places"

set used [dict create]
set ::eco_scan_nets {}
set ::eco_scan_next [dict create]
foreach inst [concat $::eco_flops $::eco_spare_flops] {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e12
    foreach entry $candidates {
        lassign $entry next nx ny
        if {[dict exists $used [$next getName]]} continue
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$distance < $best_distance} { set best $next; set best_distance $distance }
    }
    if {$best eq ""} { utl::error FLW 441 "ECO: no chain place left for [$inst getName]" }
    dict set used [$best getName] 1
    dict set ::eco_scan_next [$inst getName] $best

    # scan_in of the next flop moves to the new flop, whose output feeds it
    # The next flop is locked against repair; it lets go for the rewiring only.
    $best setDoNotTouch 0
    set scan_in [$best findITerm SI]
    set net [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "[$inst getName]_scan"] }
    $scan_in connect [$output getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    $best setDoNotTouch 1
    lappend ::eco_scan_nets [$output getNet]
}
utl::info FLW 442 "ECO: [llength $::eco_scan_nets] flops stitched into core_clk chains"

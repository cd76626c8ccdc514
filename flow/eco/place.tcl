# Placement of the new cells

# Each patch cell starts at the centre of the placed cells that it connects to,
# start cells first and then, over three more rounds, the patch cells placed so
# far. Nets of over 40 pins (resets, clocks) do not pull.
set ::eco_start_status [dict create]
foreach inst [$block getInsts] { dict set ::eco_start_status [$inst getName] [$inst getPlacementStatus] }
foreach inst $::eco_cells { dict unset ::eco_start_status [$inst getName] }
foreach inst $::eco_spares { dict unset ::eco_start_status [$inst getName] }

set located [dict create]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $::eco_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $::eco_start_status $name]} {
                    lassign [$neighbour getLocation] x y
                } elseif {[dict exists $located $name]} {
                    lassign [dict get $located $name] x y
                } else continue
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        dict set located [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}
# Cells named by the patch stand by the centre of a unit.
foreach entry $::eco_near {
    lassign $entry pattern prefix
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string equal -length [string length $prefix] $prefix [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { utl::error FLW 424 "ECO: no start cell starts with $prefix" }
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    foreach inst $::eco_cells {
        if {[string equal -length [string length $pattern] $pattern [$inst getName]]} { dict set located [$inst getName] $centre }
    }
}

# A cell that now drives a pin of the start layout stands at that pin's cell,
# so that the select adds a gate and no wire to a path that had slack for one.
foreach drive $::eco_drives {
    lassign $drive inst_name pin spec
    set load [eco_start_inst $inst_name]
    foreach iterm [[eco_net $spec] getITerms] {
        if {[$iterm isOutputSignal]} { dict set located [[$iterm getInst] getName] [$load getLocation] }
    }
}
foreach inst $::eco_cells {
    if {![dict exists $located [$inst getName]]} { utl::error FLW 420 "ECO: [$inst getName] connects to no placed cell" }
    lassign [dict get $located [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# the reset pins, each on the nearest net of the core reset tree
foreach iterm $::eco_reset_pins {
    lassign [[$iterm getInst] getLocation] x y
    $iterm connect [eco_reset_near $x $y]
}
utl::info FLW 421 "ECO: [llength $::eco_reset_pins] reset pins on the nearest reset nets"

# Every start cell but the fillers is locked and kept from repair, so that the
# legaliser and the repairs move, resize and remove none of them.
set locked 0
foreach inst [$block getInsts] {
    if {![dict exists $::eco_start_status [$inst getName]]} continue
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
    $inst setDoNotTouch 1
    incr locked
}
utl::info FLW 422 "ECO: $locked start cells locked"

# legal places: fillers give way only where a new cell stands
set result [edits_place]
utl::info FLW 423 "ECO: placed, $result"

# Netlist patch

set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_cells {}
set ::eco_flops {}
set ::eco_nets [dict create]
set ::eco_drives {}

proc eco_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 400 "ECO: no cell $name" }
    return $master
}

proc eco_start_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 401 "ECO: no instance $name in the start layout" }
    return $inst
}

# Nets of the core reset tree, active high, from the synchroniser's last stage
# through buffers only, each with its driver's place.
proc eco_reset_nets {} {
    set root [[[eco_start_inst {u_core_reset.release_sync.stage2$_DFF_P_}] findITerm QN] getNet]
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend found [list $net {*}[[$iterm getInst] getLocation]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend queue $out }
        }
    }
    return $found
}
set ::eco_reset [eco_reset_nets]
utl::info FLW 402 "ECO: core reset reaches [llength $::eco_reset] nets through buffers"

# the reset net whose driver lies nearest to a point
proc eco_reset_near {x y} {
    set best ""
    set best_distance 1e12
    foreach entry $::eco_reset {
        lassign $entry net nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    return $best
}

# A net by its name in the patch: start:INST/PIN is the net on a pin of the
# start layout, new:NAME a net of the patch, reset the core reset (placed later).
proc eco_net {spec} {
    if {[regexp {^start:(.*)/([A-Z0-9]+)$} $spec -> inst_name pin]} {
        set iterm [[eco_start_inst $inst_name] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 403 "ECO: $spec has no net" }
        return [$iterm getNet]
    }
    if {[regexp {^new:(.*)$} $spec -> name]} {
        if {![dict exists $::eco_nets $name]} {
            set net [odb::dbNet_create $::block "eco_n_$name"]
            if {$net eq "NULL"} { utl::error FLW 404 "ECO: net eco_n_$name exists" }
            dict set ::eco_nets $name $net
        }
        return [dict get $::eco_nets $name]
    }
    if {$spec eq "reset"} { return reset }
    utl::error FLW 405 "ECO: net $spec unknown"
}

# a new cell and its connections
proc patch_cell {name master connections} {
    set inst [odb::dbInst_create $::block [eco_master $master] $name]
    if {$inst eq "NULL"} { utl::error FLW 406 "ECO: cell $name exists" }
    foreach {pin spec} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { utl::error FLW 407 "ECO: $master has no pin $pin" }
        set net [eco_net $spec]
        if {$net eq "reset"} { lappend ::eco_reset_pins $iterm; continue }
        $iterm connect $net
    }
    lappend ::eco_cells $inst
    return $inst
}

# a new register: a scan flop whose clock, scan input and enable come later
proc patch_flop {name connections} {
    set inst [patch_cell $name SDFHx1_ASAP7_75t_L $connections]
    lappend ::eco_flops $inst
    return $inst
}

# a pin of the start layout moved to a net of the patch, once every cell is in
proc patch_drive {inst_name pin spec} {
    lappend ::eco_drives [list $inst_name $pin $spec]
}

proc eco_apply_drives {} {
    foreach drive $::eco_drives {
        lassign $drive inst_name pin spec
        set iterm [[eco_start_inst $inst_name] findITerm $pin]
        $iterm disconnect
        $iterm connect [eco_net $spec]
    }
    utl::info FLW 408 "ECO: [llength $::eco_cells] cells, [llength $::eco_flops] of them registers, [llength $::eco_drives] pins of the start layout driven anew"
}

# cells of the patch, by name prefix, that stand by the centre of the start
# cells of another name prefix, not by the centre of their nets
set ::eco_near {}
proc patch_near {cells prefix} {
    lappend ::eco_near [list $cells $prefix]
}

set ::eco_reset_pins {}
source $::env(ECO_PATCH)
eco_apply_drives

# Metal-only patch: spare cells taken into the logic, pins moved

# Only connections change. A spare's inputs leave its tie net; its output must
# be free before. Every net that gains or loses a pin is recorded for routing.
set block [ord::get_db_block]
set db [ord::get_db]
set ::spare_used {}
set ::spare_nets [dict create]
set ::spare_new_nets [dict create]
set ::spare_rewired 0

proc spare_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 490 "ECO: no instance $name in the start layout" }
    return $inst
}

proc spare_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::spare_nets [$net getName] $net }
}

# start:INST/PIN is the net on a pin of the start layout, new:NAME a net of the patch
proc spare_net {spec} {
    if {[regexp {^start:(.*)/([A-Z0-9]+)$} $spec -> inst_name pin]} {
        set iterm [[spare_inst $inst_name] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 491 "ECO: $spec has no net" }
        return [$iterm getNet]
    }
    if {[regexp {^new:(.*)$} $spec -> name]} {
        if {![dict exists $::spare_new_nets $name]} {
            set net [odb::dbNet_create $::block "eco_m_$name"]
            if {$net eq "NULL"} { utl::error FLW 492 "ECO: net eco_m_$name exists" }
            dict set ::spare_new_nets $name $net
        }
        return [dict get $::spare_new_nets $name]
    }
    utl::error FLW 493 "ECO: net $spec unknown"
}

proc spare_connect {iterm net} {
    spare_touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    spare_touch $net
}

# a spare cell of a group and its new connections
proc spare_cell {group name connections} {
    set inst [spare_inst spare_${group}_$name]
    if {[lsearch -exact $::spare_used $inst] >= 0} { utl::error FLW 494 "ECO: spare_${group}_$name used twice" }
    # resolve every net before the first pin moves, so start:PIN names the 1.1 net
    set targets {}
    foreach {pin spec} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { utl::error FLW 495 "ECO: spare_${group}_$name has no pin $pin" }
        set old [$iterm getNet]
        if {[$iterm isInputSignal] && ($old eq "NULL" || ![string match eco_n_spare_*_low [$old getName]])} {
            utl::error FLW 496 "ECO: spare_${group}_$name/$pin is not tied"
        }
        if {[$iterm isOutputSignal] && $old ne "NULL" && ![string match *_flop [$inst getName]]} {
            utl::error FLW 497 "ECO: spare_${group}_$name/$pin already drives [$old getName]"
        }
        lappend targets $iterm [spare_net $spec]
    }
    foreach {iterm net} $targets { spare_connect $iterm $net }
    lappend ::spare_used $inst
    return $inst
}

# a pin of the start layout moved to a net of the patch
proc spare_rewire {inst_name pin spec} {
    set iterm [[spare_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 498 "ECO: $inst_name has no pin $pin" }
    spare_connect $iterm [spare_net $spec]
    incr ::spare_rewired
}

source $::env(ECO_PATCH)

# every input of a used spare is connected anew: none is left on its tie net
foreach inst $::spare_used {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match eco_n_spare_*_low [$net getName]] && [[$iterm getMTerm] getName] ni {SI SE}} {
            utl::error FLW 499 "ECO: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
        }
    }
}
utl::info FLW 500 "ECO: [llength $::spare_used] spare cells used, $::spare_rewired pins of the start layout moved, [dict size $::spare_nets] nets changed"

# SRAM clock pins and memory clock gates onto the register tree

set block [ord::get_db_block]

# leaf nets of core_clk's register tree
# A leaf net reaches flop clock pins from the port through buffers and inverters
# alone, with the clock upright; gated branches are left out.
set leaves {}
set frontier [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net inverted
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDFH} $master] && !$inverted && $driver ne ""} {
            dict set leaves $driver 1
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set output ""
            foreach it [$inst getITerms] { if {[$it isOutputSignal]} { set output $it } }
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            lappend frontier [list [$output getNet] [expr {[string match *INV* $master] ? !$inverted : $inverted}]]
        }
    }
}
set leaves [dict keys $leaves]
if {![llength $leaves]} { utl::error FLW 181 "core_clk has no leaf buffers: build the tree first" }

# nearest leaf driver to a point
proc nearest_leaf {leaves x y} {
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    list $nearest $best
}

# input pin of a leaf driver
proc leaf_input {leaf} {
    foreach it [$leaf getITerms] {
        if {[$it getNet] eq "NULL" || [[$it getMTerm] getSigType] ne "SIGNAL"} continue
        if {![$it isOutputSignal]} { return $it }
    }
    utl::error FLW 184 "leaf driver [$leaf getName] has no input"
}

# buffer that drives a net, or none
proc tree_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
    }
    return ""
}

# The part's settings give each macro and gate its own driver, placed by arrival
# (MACRO_CLOCK_DRIVERS = own), or hang them on the tree's nets (shared).
if {$::env(MACRO_CLOCK_DRIVERS) eq "own"} {
    source $::env(FLOW_DIR)macro_drivers.tcl
} elseif {$::env(MACRO_CLOCK_DRIVERS) ne "shared"} {
    utl::error FLW 187 "MACRO_CLOCK_DRIVERS is $::env(MACRO_CLOCK_DRIVERS), neither own nor shared"
} else {
    # one copy of the nearest leaf driver per macro, at the macro's clock pins
    # The copy shares the leaf driver's input net, so the macro is clocked with the
    # registers beside it, and the leaf's own load stays as the tree built it.
    # Copies at the leaf drove up to 83 um of wire and clocked the far trajectory
    # macros 70 ps after the registers (SS).
    set by_macro [dict create]
    foreach iterm $::macro_clock_pins { dict lappend by_macro [$iterm getInst] $iterm }
    set index 0
    dict for {macro pins} $by_macro {
        set box [[lindex $pins 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [nearest_leaf $leaves $x $y] nearest best
        set input ""
        set output ""
        foreach it [$nearest getITerms] {
            if {[$it getNet] eq "NULL" || [[$it getMTerm] getSigType] ne "SIGNAL"} continue
            if {[$it isOutputSignal]} { set output [$it getMTerm] } else { set input $it }
        }
        set copy [odb::dbInst_create $block [$nearest getMaster] "macro_clock_$index"]
        set net [odb::dbNet_create $block "macro_clock_net_$index"]
        $net setSigType CLOCK
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        [$copy findITerm [$output getName]] connect $net
        foreach pin $pins { $pin connect $net }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        utl::info FLW 182 [format "%s: clock from a copy of %s, %.1f um away" [$macro getName] [$nearest getName] \
            [expr {double($best) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
        incr index
    }

    # each memory clock gate on the input net of its nearest leaf driver
    # The gate stands at its macro's clock pin and takes the leaf buffer's place in
    # the tree, so that its delay replaces the buffer's and the macro is clocked
    # with the registers beside it. The part's settings may hang the gates some
    # buffer levels higher (MACRO_GATE_LEVELS_UP), where the gate's delay and the
    # wire to it outweigh the leaf buffer's delay.
    set levels_up $::env(MACRO_GATE_LEVELS_UP)
    foreach gate $::memory_clock_gates {
        set box [$gate getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [nearest_leaf $leaves $x $y] nearest best
        set net [[leaf_input $nearest] getNet]
        set climbed 0
        while {$climbed < $levels_up && [set buffer [tree_buffer $net]] ne ""} {
            set net [[leaf_input $buffer] getNet]
            incr climbed
        }
        if {$climbed < $levels_up} {
            utl::error FLW 186 "[$gate getName]: the tree has $climbed buffer levels above [$nearest getName], not $levels_up"
        }
        $gate setDoNotTouch 0
        [$gate findITerm CLK] connect $net
        $gate setDoNotTouch 1
        utl::info FLW 185 [format "%s: clock from %s, %d levels above the input of %s, %.1f um away" [$gate getName] \
            [$net getName] $levels_up [$nearest getName] [expr {double($best) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
    }
}

# Scan chain stitching by location

set block [ord::get_db_block]

# first global placement
# The pins are fixed at the floorplan, so the flow skips this step; the chains
# need the flops' places.
set placed 0
foreach inst [$block getInsts] { if {[$inst isPlaced]} { incr placed } }
if {$placed < [llength [$block getInsts]] / 2} {
    global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Follow a clock net back to its port; returns {port inverted}.
proc clock_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] { return [list [$term getName] $inverted] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return {} }
        set net [$iterm getNet]
    }
    return {}
}

# Follow a data net back through buffers and inverters to its driving flop or port.
proc data_source {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} { return $inst }
        if {![regexp {^(BUF|INV)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# scan flops by domain, with their edge
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])} $master -> edge]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![llength $source]} { utl::error FLW 170 "scan flop [$inst getName] has no clock from a port" }
    lassign $source port inverted
    set falling [expr {($edge eq "L") != $inverted}]
    dict set domain $inst [list $port $falling]
    lappend flops $inst
}

# synchroniser first stages and their second stages
# A first stage takes its data straight from another domain's flop or from rst_n.
# Its second stage follows it in the chain, so that no chain ends on it and its
# output feeds only that stage.
set follower [dict create]
set led {}
foreach inst $flops {
    set source [data_source [[$inst findITerm D] getNet]]
    if {$source eq ""} continue
    set foreign 0
    if {$source eq "rst_n"} {
        set foreign 1
    } elseif {[dict exists $domain $source] && [lindex [dict get $domain $source] 0] ne [lindex [dict get $domain $inst] 0]} {
        set foreign 1
    }
    if {!$foreign} continue
    set readers {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        set reader [$iterm getInst]
        if {$reader eq $inst || [$iterm isOutputSignal]} continue
        set reader_master [[$reader getMaster] getName]
        if {[regexp {^(BUF|INV)} $reader_master]} {
            foreach load [[[$reader findITerm Y] getNet] getITerms] {
                if {![$load isOutputSignal]} { lappend readers [list [$load getInst] [[$load getMTerm] getName]] }
            }
        } else {
            lappend readers [list $reader [[$iterm getMTerm] getName]]
        }
    }
    # Qualified data, such as words behind a gated clock, feed logic and are no
    # synchroniser stage.
    if {[llength $readers] != 1 || [lindex $readers 0 1] ne "D"} continue
    set next [lindex $readers 0 0]
    if {![dict exists $domain $next]} { utl::error FLW 171 "first stage [$inst getName] feeds [$next getName], which is no scan flop" }
    dict set follower $inst $next
    lappend led $next
}
utl::info FLW 172 "[dict size $follower] synchroniser first stages kept ahead of their second stages"

# Order one chain: falling-edge flops first, then a snake from the west edge
# eastwards along the lower half and back along the upper half.
proc snake {insts} {
    set points [lmap inst $insts { lassign [$inst getLocation] x y; list $inst $x $y }]
    set points [lsort -integer -index 2 $points]
    set half [expr {[llength $points] / 2}]
    set lower [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $points $half end]]
    lmap point [concat $lower $upper] { lindex $point 0 }
}

set chains {core_clk {0 1 2 3 4 5} adc_fclk {6} reg_clk {7}}
foreach {clock indexes} $chains {
    set falling {}
    set rising {}
    foreach inst $flops {
        if {$inst in $led} continue
        lassign [dict get $domain $inst] port edge
        if {$port ne $clock} continue
        if {$edge} { lappend falling $inst } else { lappend rising $inst }
    }

    # split the rising flops into bands from south to north, one a chain
    set count [llength $indexes]
    set total [expr {[llength $falling] + [llength $rising]}]
    set by_height [lmap inst $rising { lassign [$inst getLocation] x y; list $inst $y }]
    set by_height [lmap entry [lsort -integer -index 1 $by_height] { lindex $entry 0 }]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {($total * ($chain + 1)) / $count - ($chain == 0 ? 0 : ($total * $chain) / $count)}]
        set head [expr {$chain == 0 ? $falling : {}}]
        set body_size [expr {$size - [llength $head]}]
        set body [snake [lrange $by_height $start [expr {$start + $body_size - 1}]]]
        set start [expr {$start + $body_size}]

        # second stages follow their first stages
        set order {}
        foreach inst [concat [snake $head] $body] {
            lappend order $inst
            while {[dict exists $follower $inst]} {
                set inst [dict get $follower $inst]
                lappend order $inst
            }
        }
        if {[dict exists $follower [lindex $order end]]} {
            utl::error FLW 173 "chain ends on a synchroniser's first stage"
        }

        # stitch scan_in, the flops and scan_out
        set index [lindex $indexes $chain]
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set net [$scan_in getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_${index}_[$inst getName]"]
            }
            set net [$output getNet]
        }
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
        utl::info FLW 174 "chain $index on $clock: [llength $order] flops, [llength $head] falling-edge first"
    }
}

# every scan flop on a chain
foreach inst $flops {
    if {[[$inst findITerm SI] getNet] eq "NULL"} { utl::error FLW 175 "scan flop [$inst getName] is on no chain" }
}

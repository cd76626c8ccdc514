# DAC lane output paths built alike

set block [ord::get_db_block]
set db [ord::get_db]

# Return the instance that drives a net, or "".
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

# Cells of every lane output, data and forwarded clock alike
# LVT flop, inverter and port buffer of fixed sizes: the forwarded clock's
# path from the divider then matches each data bit's. The divider's clock-to-pin
# time was about 250 ps at SS with SDFLx1, INVx1 and BUFx2, and dac_fclk
# insertion up to 483 ps; with these cells it is about 130 ps, and insertion
# stays within the 420 ps limit.
set flop_size x2
set inverter_master [$db findMaster INVx3_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
set scan_master [$db findMaster BUFx2_ASAP7_75t_R]

set paths 0
foreach term [$block getBTerms] {
    if {![regexp {^dac(\d_[iq]\[\d+\]|_fclk\[\d\])$} [$term getName]]} continue
    set port_net [$term getNet]
    set port_buffer [net_driver $port_net]

    # buffers and inverters between the flop and the port buffer
    # Placement repair may have put buffers or inverter pairs there. The chain
    # keeps one inverter, the first from the flop; loads on the chain's other
    # nets move to the flop's output or the inverter's output, by polarity.
    set chain {}
    set driver [net_driver [[$port_buffer findITerm A] getNet]]
    while {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        set chain [linsert $chain 0 $driver]
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    set flop $driver
    if {![regexp {^SDF([HL])x\d_ASAP7_75t_\w$} [[$flop getMaster] getName] -> edge]} {
        utl::error FLW 190 "[$term getName] is driven by [$flop getName] through [llength $chain] cells, no scan flop"
    }
    set flop_net [[$flop findITerm QN] getNet]
    set inverter ""
    foreach cell $chain { if {$inverter eq "" && [regexp {^INV} [[$cell getMaster] getName]]} { set inverter $cell } }
    if {$inverter eq ""} { utl::error FLW 192 "[$term getName]: no inverter between the flop and the port" }
    set inverter_net [[$inverter findITerm Y] getNet]
    set inverted 0
    foreach cell $chain {
        if {$cell eq $inverter} {
            set inverted 1
            continue
        }
        if {[regexp {^INV} [[$cell getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set net [[$cell findITerm Y] getNet]
        set target [expr {$inverted ? $inverter_net : $flop_net}]
        odb::dbInst_destroy $cell
        foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $target }
        odb::dbNet_destroy $net
    }
    if {!$inverted} { utl::error FLW 193 "[$term getName]: the chain from the flop does not invert" }

    # scan path and other loads behind their own buffer
    # The flop's output net then holds the inverter alone and stays fixed, while
    # hold repair may still pad the scan path.
    set others {}
    foreach iterm [$flop_net getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getInst] ne $inverter} { lappend others $iterm }
    }
    set name [string map {[ _ ] {}} [$term getName]]
    if {[llength $others]} {
        set scan_net [odb::dbNet_create $block "${name}_scan"]
        set scan_buffer [odb::dbInst_create $block $scan_master "${name}_scan_buffer"]
        [$scan_buffer findITerm A] connect $flop_net
        [$scan_buffer findITerm Y] connect $scan_net
        foreach iterm $others { $iterm disconnect; $iterm connect $scan_net }
        $scan_buffer setLocation {*}[$flop getLocation]
        $scan_buffer setPlacementStatus PLACED
    }

    $flop swapMaster [$db findMaster SDF${edge}${flop_size}_ASAP7_75t_L]
    $inverter swapMaster $inverter_master
    $port_buffer swapMaster $buffer_master

    # Repair must neither pad nor resize these paths: with both corners loaded
    # it takes the slow corner's divider latency at the fast corner too, and
    # sees hold misses at the DAC pins that a one-corner analysis does not.
    foreach object [list $inverter $port_buffer $flop_net $inverter_net $port_net] { $object setDoNotTouch 1 }
    incr paths
}

detailed_placement
utl::info FLW 191 "built $paths DAC lane output paths alike"

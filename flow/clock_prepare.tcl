# Clock tree preparation

# clock wire estimate
# The platform prices clock wires at 51 ohm/um, but the tree routes on M5 and
# up, at 19 ohm/um; the stock value sizes and balances the tree for wires that
# it will not have.
set_wire_rc -clock -layer M5

# SRAM clock pins and memory clock gates off the tree
# The tree builder gives macros a tree of their own, clocked apart from the
# registers, and would hang each memory clock gate as a sink below a leaf, so
# that the gate's delay came after the tree's. The pins go back onto the
# register tree once it is built: an ungated macro through a copy of its nearest
# leaf buffer, a gate in place of that buffer.
set block [ord::get_db_block]
set core_clock [[$block findBTerm core_clk] getNet]
set ::macro_clock_pins {}
set ::memory_clock_gates {}
foreach iterm [$core_clock getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend ::macro_clock_pins $iterm
    } elseif {[string match *u_clock_gate.u_cell [$inst getName]]} {
        lappend ::memory_clock_gates $inst
    }
}
foreach iterm $::macro_clock_pins { $iterm disconnect }
# The gates are kept from repair; they let go for the rewiring only.
foreach gate $::memory_clock_gates {
    $gate setDoNotTouch 0
    [$gate findITerm CLK] disconnect
    $gate setDoNotTouch 1
}
if {[llength $::memory_clock_gates] != 13} {
    utl::error FLW 183 "expected 13 memory clock gates on core_clk, found [llength $::memory_clock_gates]"
}
utl::info FLW 180 "took [llength $::macro_clock_pins] macro clock pins and [llength $::memory_clock_gates] memory clock gates off core_clk for the tree"

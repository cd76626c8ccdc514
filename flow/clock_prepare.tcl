# Clock tree preparation

# clock wire estimate
# The platform prices clock wires at 51 ohm/um, but the tree routes on M5 and
# up, at 19 ohm/um; the stock value sizes and balances the tree for wires that
# it will not have.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, clocked apart from the
# registers. The pins go back onto the register tree once it is built.
set block [ord::get_db_block]
set core_clock [[$block findBTerm core_clk] getNet]
set ::macro_clock_pins {}
foreach iterm [$core_clock getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend ::macro_clock_pins $iterm
}
foreach iterm $::macro_clock_pins { $iterm disconnect }
utl::info FLW 180 "took [llength $::macro_clock_pins] macro clock pins off core_clk for the tree"

# Clock pins of the new and spare flops

# Each flop takes the ungated core_clk leaf of the flop that follows it on its
# chain, its nearest chain neighbour, so that the scan path between the two has
# no skew to cover. No buffer is added to the tree.
set ::eco_leaf_loads [dict create]
foreach inst [concat $::eco_flops $::eco_spare_flops] {
    set leaf [[[dict get $::eco_scan_next [$inst getName]] findITerm CLK] getNet]
    if {![string match clknet_leaf_*_core_clk [$leaf getName]]} { utl::error FLW 430 "ECO: [$inst getName] would hang on [$leaf getName]" }
    [$inst findITerm CLK] connect $leaf
    dict incr ::eco_leaf_loads [$leaf getName]
}
set most [tcl::mathfunc::max {*}[dict values $::eco_leaf_loads]]
utl::info FLW 431 "ECO: [llength [concat $::eco_flops $::eco_spare_flops]] flops on [dict size $::eco_leaf_loads] core_clk leaves, at most $most on one leaf"

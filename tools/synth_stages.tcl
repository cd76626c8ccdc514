# Synthesis again, with its inner stages for equivalence

# The stages guide eqcheck and change nothing in the netlist. Make compares
# this run's netlist with the flow's.
rename synthesize gatesyn_synthesize
proc synthesize {args} {
    gatesyn_synthesize {*}$args -stages $::env(STAGES_DIR)
}

set argv [concat [list $::env(OUT_DIR)] $::env(RTL_FILES)]
source tools/synth.tcl
